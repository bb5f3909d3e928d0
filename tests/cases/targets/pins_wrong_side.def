VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pins_wrong_side ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 98000 ) ( 60000 98000 ) ( 60000 49000 ) ( 120000 49000 ) ( 120000 0 ) ;
COMPONENTS 0 ;
END COMPONENTS
PINS 6 ;
    - seg_valid + NET seg_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( 0 0 ) ( 24 84 )
        + FIXED ( 70000 48916 ) N ;
    - seg_data[0] + NET seg_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 0 ) ( 84 24 )
        + FIXED ( 59916 60000 ) N ;
    - ev_valid + NET ev_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( 0 0 ) ( 24 84 )
        + FIXED ( 30000 0 ) N ;
    - s_axi_awvalid + NET s_axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( 0 0 ) ( 24 84 )
        + FIXED ( 40000 0 ) N ;
    - tx_ready + NET tx_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 0 ) ( 84 24 )
        + FIXED ( 0 20000 ) N ;
    - tx_valid + NET tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( 0 0 ) ( 24 84 )
        + FIXED ( 10000 0 ) N ;
END PINS
NETS 6 ;
    - seg_valid ( PIN seg_valid ) + USE SIGNAL ;
    - seg_data[0] ( PIN seg_data[0] ) + USE SIGNAL ;
    - ev_valid ( PIN ev_valid ) + USE SIGNAL ;
    - s_axi_awvalid ( PIN s_axi_awvalid ) + USE SIGNAL ;
    - tx_ready ( PIN tx_ready ) + USE SIGNAL ;
    - tx_valid ( PIN tx_valid ) + USE SIGNAL ;
END NETS
END DESIGN
