# =============================================================================
# deparser.lef  Deparser in the notch of the PTI and a row site
# =============================================================================
# The deparser fills the northeast quarter of the PTI's bounding box
# (Specification, section 9.1). The site only gives the test top its rows.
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
  SIZE 129.600 BY 104.760 ;
  OBS
    LAYER OVERLAP ;
      RECT 0 0 129.600 104.760 ;
    LAYER M1 ;
      RECT 0 0 129.600 104.760 ;
    LAYER M2 ;
      RECT 0 0 129.600 104.760 ;
    LAYER M3 ;
      RECT 0 0 129.600 104.760 ;
    LAYER M4 ;
      RECT 0 0 129.600 104.760 ;
    LAYER M5 ;
      RECT 0 0 129.600 104.760 ;
    LAYER M6 ;
      RECT 0 0 129.600 104.760 ;
    LAYER M7 ;
      RECT 0 0 129.600 104.760 ;
    LAYER M8 ;
      RECT 0 0 129.600 104.760 ;
    LAYER M9 ;
      RECT 0 0 129.600 104.760 ;
  END
END deparser

END LIBRARY
