# PLL abstract
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO txd_pll
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN txd_pll 0 0 ;
  SIZE 22.000 BY 28.000 ;
  SYMMETRY X Y ;

  PIN BAND[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 21.760 6.000 22.000 6.024 ;
    END
  END BAND[0]

  PIN BAND[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 21.760 6.960 22.000 6.984 ;
    END
  END BAND[1]

  PIN BAND[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 21.760 7.920 22.000 7.944 ;
    END
  END BAND[2]

  PIN BAND[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 21.760 8.880 22.000 8.904 ;
    END
  END BAND[3]

  PIN DIV[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 21.760 9.840 22.000 9.864 ;
    END
  END DIV[0]

  PIN DIV[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 21.760 10.800 22.000 10.824 ;
    END
  END DIV[1]

  PIN DIV[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 21.760 11.760 22.000 11.784 ;
    END
  END DIV[2]

  PIN DIV[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 21.760 12.720 22.000 12.744 ;
    END
  END DIV[3]

  PIN DIV[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 21.760 13.680 22.000 13.704 ;
    END
  END DIV[4]

  PIN DIV[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 21.760 14.640 22.000 14.664 ;
    END
  END DIV[5]

  PIN DIV[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 21.760 15.600 22.000 15.624 ;
    END
  END DIV[6]

  PIN DIV[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 21.760 16.560 22.000 16.584 ;
    END
  END DIV[7]

  PIN REF_CLK
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 21.760 17.520 22.000 17.544 ;
    END
  END REF_CLK

  PIN BYPASS
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 21.760 18.480 22.000 18.504 ;
    END
  END BYPASS

  PIN BYPASS_CLK
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 21.760 19.440 22.000 19.464 ;
    END
  END BYPASS_CLK

  PIN LOCK
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 21.760 20.400 22.000 20.424 ;
    END
  END LOCK

  PIN CLK_OUT
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 21.760 21.360 22.000 21.384 ;
    END
  END CLK_OUT

  PIN VDD_PLL
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 8.704 0.500 9.248 27.500 ;
        RECT 18.944 0.500 19.488 27.500 ;
    END
  END VDD_PLL

  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 3.584 0.500 4.128 27.500 ;
        RECT 13.824 0.500 14.368 27.500 ;
    END
  END VSS

  OBS
    LAYER M1 ;
      RECT 0.000 0.000 22.000 28.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 22.000 28.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 22.000 28.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 22.000 28.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 22.000 28.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 22.000 28.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 3.584 28.000 ;
      RECT 3.584 0.000 4.128 0.500 ;
      RECT 3.584 27.500 4.128 28.000 ;
      RECT 4.128 0.000 8.704 28.000 ;
      RECT 8.704 0.000 9.248 0.500 ;
      RECT 8.704 27.500 9.248 28.000 ;
      RECT 9.248 0.000 13.824 28.000 ;
      RECT 13.824 0.000 14.368 0.500 ;
      RECT 13.824 27.500 14.368 28.000 ;
      RECT 14.368 0.000 18.944 28.000 ;
      RECT 18.944 0.000 19.488 0.500 ;
      RECT 18.944 27.500 19.488 28.000 ;
      RECT 19.488 0.000 22.000 28.000 ;
  END
END txd_pll

END LIBRARY
