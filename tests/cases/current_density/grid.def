VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - via5_6_two + RECT Metal5 ( -1000 -1000 ) ( 1000 1000 ) + RECT TopVia1 ( -630 -210 ) ( -210 210 )
      + RECT TopVia1 ( 210 -210 ) ( 630 210 ) + RECT TopMetal1 ( -1100 -1000 ) ( 1100 1000 ) ;
END VIAS
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER TopMetal1 ( -1100 -50000 ) ( 1100 50000 ) + FIXED ( 50000 50000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 0 50000 ) ( 100000 50000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 50000 0 ) ( 50000 100000 )
      NEW Metal5 0 + SHAPE STRIPE ( 50000 50000 ) via5_6_two ;
END SPECIALNETS
END DESIGN
