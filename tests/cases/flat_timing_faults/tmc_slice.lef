# Abstract of the miniature slice of the flat timing fault case
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tmc_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.98 9.5 5.004 10 ;
    END
  END clk
  PIN in_event_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.388 9.5 2.412 10 ;
    END
  END in_event_first
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.572 9.5 7.596 10 ;
    END
  END res_valid
END tmc_slice

END LIBRARY
