VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tmc_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 20 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.988 19.4 10.012 20 ;
    END
  END clk
  OBS
    LAYER M1 ;
      RECT 0 0 20 20 ;
    LAYER M5 ;
      RECT 9.9 0 9.95 20 ;
  END
END tmc_slice

MACRO tmc_pll
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 8 BY 6 ;
  SYMMETRY X Y ;
  PIN clk_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.988 5.5 4.012 6 ;
    END
  END clk_out
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 1 0.5 1.544 5 ;
    END
  END VDDA
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 5 0.5 5.544 5 ;
    END
  END VSS
END tmc_pll

END LIBRARY
