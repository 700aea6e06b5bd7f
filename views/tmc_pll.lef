# PLL abstract, drawn from the clocking specification of the TMC core
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tmc_pll
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN tmc_pll 0 0 ;
  SIZE 36.000 BY 28.000 ;
  SYMMETRY X Y ;

  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 16.548 27.520 16.572 28.000 ;
    END
  END ref_clk

  PIN reset_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 17.508 27.520 17.532 28.000 ;
    END
  END reset_n

  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 18.468 27.520 18.492 28.000 ;
    END
  END clk_out

  PIN lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.428 27.520 19.452 28.000 ;
    END
  END lock

  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 5.872 0.000 6.416 28.000 ;
        RECT 14.064 0.000 14.608 28.000 ;
        RECT 25.328 0.000 25.872 28.000 ;
        RECT 33.520 0.000 34.064 28.000 ;
    END
  END VDDA

  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 1.776 0.000 2.320 28.000 ;
        RECT 9.968 0.000 10.512 28.000 ;
        RECT 21.232 0.000 21.776 28.000 ;
        RECT 29.424 0.000 29.968 28.000 ;
    END
  END VSS

  OBS
    LAYER M1 ;
      RECT 0.000 0.000 36.000 28.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 36.000 28.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 36.000 28.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 36.000 26.000 ;
      RECT 0.000 26.000 16.080 28.000 ;
      RECT 19.920 26.000 36.000 28.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 36.000 26.000 ;
      RECT 0.000 26.000 16.080 28.000 ;
      RECT 19.920 26.000 36.000 28.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 36.000 26.000 ;
      RECT 0.000 26.000 16.080 28.000 ;
      RECT 19.920 26.000 36.000 28.000 ;
  END
END tmc_pll

END LIBRARY
