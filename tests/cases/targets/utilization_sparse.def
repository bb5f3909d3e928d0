VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sparse_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12096 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 184 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 184 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 184 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 184 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - inverter_0 INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - inverter_1 INVx1_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
    - register_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1620 ) N ;
END COMPONENTS
END DESIGN
