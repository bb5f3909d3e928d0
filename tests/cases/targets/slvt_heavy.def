VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12096 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 184 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 184 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - inverter_0 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - inverter_1 INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - inverter_2 INVx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 4320 1350 ) FS ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1350 ) FS ;
END COMPONENTS
END DESIGN
