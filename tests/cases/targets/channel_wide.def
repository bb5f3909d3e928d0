VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN channel_wide ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 98000 ) ( 60000 98000 ) ( 60000 49000 ) ( 120000 49000 ) ( 120000 0 ) ;
ROW ROW_0 asap7sc7p5t 17820 1080 N DO 1560 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 17820 70200 N DO 700 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_part_0 fakeram_256x64 + FIXED ( 0 0 ) N ;
    - u_part_1 fakeram_256x64 + FIXED ( 0 56000 ) N ;
    - u_part_2 fakeram_256x64 + FIXED ( 103280 0 ) N ;
END COMPONENTS
END DESIGN
