VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO l2_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 360 BY 150 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0 60 360 60.288 ;
    END
  END VDD
  OBS
    LAYER M6 ;
      RECT 0 26.0 360 124.0 ;
    LAYER M5 ;
      RECT 0 0 360 150 ;
  END
END l2_slice
END LIBRARY
