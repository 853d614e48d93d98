VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -50000 ) ( 1100 50000 )
        + FIXED ( 100000 50000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -100 -360 ) ( 100 360 )
        + FIXED ( 60000 99640 ) N ;
    - data_in[0] + NET data_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 40000 99640 ) N ;
    - data_in[1] + NET data_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 42400 99640 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 150000 360 ) N ;
END PINS
COMPONENTS 5 ;
    - _1_ sg13g2_xor2_1 + PLACED ( 40320 94500 ) FS ;
    - _2_ sg13g2_dfrbpq_1 + PLACED ( 60480 94500 ) FS ;
    - _3_ sg13g2_buf_1 + PLACED ( 149760 3780 ) FS ;
    - _4_ sg13g2_tiehi + PLACED ( 66240 94500 ) FS ;
    - u_part small_part + FIXED ( 20000 20000 ) N ;
END COMPONENTS
NETS 7 ;
    - clk ( PIN clk ) ( _2_ CLK ) + USE SIGNAL ;
    - data_in[0] ( PIN data_in[0] ) ( _1_ A ) + USE SIGNAL
      + ROUTED Metal4 ( 40000 99640 ) ( * 96000 )
      NEW Metal3 ( 40000 96000 ) ( 40800 * ) ;
    - data_in[1] ( PIN data_in[1] ) ( _1_ B ) ( u_part in ) + USE SIGNAL ;
    - data_out ( PIN data_out ) ( _3_ X ) + USE SIGNAL ;
    - sum\[0\] ( _1_ X ) ( _2_ D ) + USE SIGNAL ;
    - net1 ( _2_ Q ) ( _3_ A ) + USE SIGNAL ;
    - net2 ( _4_ L_HI ) ( _2_ RESET_B ) + USE SIGNAL ;
END NETS
END DESIGN
