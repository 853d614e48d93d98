VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
PINS 2 ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 10000 19640 ) N ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 30000 19640 ) N ;
END PINS
COMPONENTS 2 ;
    - _1_ sg13g2_buf_1 + PLACED ( 10080 15120 ) N ;
    - _2_ sg13g2_antennanp + PLACED ( 8640 15120 ) N ;
END COMPONENTS
NETS 2 ;
    - in ( PIN in ) ( _2_ A ) ( _1_ A ) + USE SIGNAL ;
    - out ( PIN out ) ( _1_ X ) + USE SIGNAL ;
END NETS
END DESIGN
