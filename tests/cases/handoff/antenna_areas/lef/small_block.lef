VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO small_block
  FOREIGN small_block 0 0 ;
  CLASS BLOCK ;
  SIZE 200 BY 100 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0 LAYER Metal5 ;
    ANTENNAGATEAREA 0.2418 LAYER Metal5 ;
    PORT
      LAYER Metal5 ;
        RECT  59.9 99.28 60.1 100 ;
    END
  END clk
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  39.9 99.28 40.1 100 ;
    END
  END data_in[0]
  PIN data_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 LAYER Metal4 ;
    ANTENNAGATEAREA 0.4433 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  42.3 99.28 42.5 100 ;
    END
  END data_in[1]
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal4 ;
    ANTENNAGATEAREA 0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  149.9 0 150.1 0.72 ;
    END
  END data_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  98.9 0 101.1 100 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 200 100 ;
  END
END small_block
END LIBRARY
