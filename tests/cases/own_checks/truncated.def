# =============================================================================
# truncated.def  DEF cut off inside its COMPONENTS section
# =============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN truncated ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 6000 ) ( 3000 6000 ) ( 3000 3000 ) ( 6000 3000 ) ( 6000 0 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 91 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 540 540 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_SL + PLACED ( 1890 540 ) N ;
