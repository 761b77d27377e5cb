# =============================================================================
# utilization_l.def  Small L outline with a utilization worked out by hand
# =============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_l ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 6000 ) ( 3000 6000 ) ( 3000 3000 ) ( 6000 3000 ) ( 6000 0 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 91 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 5130 N DO 35 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 540 540 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 1890 540 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 3240 540 ) N ;
    - flop_3 SDFHx1_ASAP7_75t_L + PLACED ( 540 5130 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 4590 540 ) N ;
    - buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 1890 5130 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 4860 540 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + FIXED ( 2160 5130 ) N ;
    - fill_0 FILLER_ASAP7_75t_L + PLACED ( 4968 540 ) N ;
    - fill_1 FILLER_ASAP7_75t_L + PLACED ( 5076 540 ) N ;
    - fill_2 FILLER_ASAP7_75t_L + PLACED ( 2268 5130 ) N ;
END COMPONENTS
END DESIGN
