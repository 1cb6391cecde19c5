# Louvar-SCH PLL abstract
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO louvar_pll
  CLASS BLOCK ;
  FOREIGN louvar_pll 0 0 ;
  ORIGIN 0 0 ;
  SIZE 50.000 BY 40.000 ;
  SYMMETRY X Y ;
  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 49.760 3.840 50.000 3.864 ;
    END
  END ref_clk
  PIN reset
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 5.760 50.000 5.784 ;
    END
  END reset
  PIN refdiv[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 7.680 50.000 7.704 ;
    END
  END refdiv[0]
  PIN refdiv[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 9.600 50.000 9.624 ;
    END
  END refdiv[1]
  PIN refdiv[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 11.520 50.000 11.544 ;
    END
  END refdiv[2]
  PIN refdiv[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 13.440 50.000 13.464 ;
    END
  END refdiv[3]
  PIN fbdiv[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 15.360 50.000 15.384 ;
    END
  END fbdiv[0]
  PIN fbdiv[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 17.280 50.000 17.304 ;
    END
  END fbdiv[1]
  PIN fbdiv[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 19.200 50.000 19.224 ;
    END
  END fbdiv[2]
  PIN fbdiv[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 21.120 50.000 21.144 ;
    END
  END fbdiv[3]
  PIN fbdiv[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 23.040 50.000 23.064 ;
    END
  END fbdiv[4]
  PIN fbdiv[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 24.960 50.000 24.984 ;
    END
  END fbdiv[5]
  PIN fbdiv[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 26.880 50.000 26.904 ;
    END
  END fbdiv[6]
  PIN fbdiv[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 28.800 50.000 28.824 ;
    END
  END fbdiv[7]
  PIN bandwidth[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 30.720 50.000 30.744 ;
    END
  END bandwidth[0]
  PIN bandwidth[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 32.640 50.000 32.664 ;
    END
  END bandwidth[1]
  PIN lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 49.760 34.560 50.000 34.584 ;
    END
  END lock
  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 49.760 36.480 50.000 36.504 ;
    END
  END clk_out
  # VDDA and VSSA are on M8 so that their straps arrive from the west edge on a
  # supply layer and need no via through the M1 to M7 obstruction.
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 0.000 6.000 4.000 10.000 ;
    END
  END VDDA
  PIN VSSA
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 0.000 30.000 4.000 34.000 ;
    END
  END VSSA
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 50.000 40.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 50.000 40.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 50.000 40.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 50.000 40.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 50.000 40.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 50.000 40.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 50.000 40.000 ;
  END
END louvar_pll

END LIBRARY
