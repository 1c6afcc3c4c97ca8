VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO small_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20.0 BY 10.0 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.0 1.0 0.2 1.024 ;
    END
  END clk
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.0 2.0 0.2 2.024 ;
    END
  END data_in
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 19.8 2.0 20.0 2.024 ;
    END
  END data_out
END small_block
END LIBRARY
