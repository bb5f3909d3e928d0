VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_no_tree ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12096 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 184 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 184 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - register_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - register_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( register_0 CLK ) ( register_1 CLK ) + USE CLOCK ;
    - d ( PIN d ) ( register_0 D ) + USE SIGNAL ;
    - link ( register_0 QN ) ( register_1 D ) + USE SIGNAL ;
    - q ( PIN q ) ( register_1 QN ) + USE SIGNAL ;
END NETS
END DESIGN
