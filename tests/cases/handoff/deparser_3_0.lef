# =============================================================================
# deparser_3_0.lef  Deparser in the notch of release 3.0
# =============================================================================
# The deparser fills the northeast quarter of release 3.0's bounding box
# (Specification, section 19). The site only gives the test top its rows.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

SITE notch_site
  CLASS CORE ;
  SYMMETRY Y ;
  SIZE 0.054 BY 0.270 ;
END notch_site

MACRO deparser
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 118.800 BY 100.980 ;
  OBS
    LAYER OVERLAP ;
      RECT 0 0 118.800 100.980 ;
    LAYER M1 ;
      RECT 0 0 118.800 100.980 ;
    LAYER M2 ;
      RECT 0 0 118.800 100.980 ;
    LAYER M3 ;
      RECT 0 0 118.800 100.980 ;
    LAYER M4 ;
      RECT 0 0 118.800 100.980 ;
    LAYER M5 ;
      RECT 0 0 118.800 100.980 ;
    LAYER M6 ;
      RECT 0 0 118.800 100.980 ;
    LAYER M7 ;
      RECT 0 0 118.800 100.980 ;
    LAYER M8 ;
      RECT 0 0 118.800 100.980 ;
    LAYER M9 ;
      RECT 0 0 118.800 100.980 ;
  END
END deparser

END LIBRARY
