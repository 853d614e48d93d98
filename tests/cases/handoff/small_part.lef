VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO small_part
  FOREIGN small_part 0 0 ;
  CLASS BLOCK ;
  SIZE 40 BY 20 ;
  PIN in
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 LAYER Metal4 ;
    ANTENNAGATEAREA 0.1807 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  9.9 19.28 10.1 20 ;
    END
  END in
  PIN out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal4 ;
    ANTENNAGATEAREA 0 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  29.9 19.28 30.1 20 ;
    END
  END out
  OBS
    LAYER Metal1 ;
     RECT  0 0 40 20 ;
  END
END small_part
END LIBRARY
