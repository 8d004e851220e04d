VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO l2_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 360 BY 146 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 179.988 0 180.012 0.5 ;
    END
  END clk
END l2_slice
END LIBRARY
