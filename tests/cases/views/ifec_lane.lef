VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ifec_lane
  FOREIGN ifec_lane 0 0 ;
  CLASS BLOCK ;
  SIZE 20.000 BY 5.000 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 19.968 4.356 20.000 4.644 ;
        RECT 0.000 4.356 20.000 4.644 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 19.968 0.356 20.000 0.644 ;
        RECT 0.000 0.356 20.000 0.644 ;
    END
  END VSS
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.988 0.000 10.012 0.084 ;
    END
  END core_clk
  PIN soft_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.988 0.084 1.012 ;
    END
  END soft_data[0]
  PIN soft_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 1.984 0.070 2.016 ;
    END
  END soft_data[1]
  PIN soft_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.988 0.084 3.012 ;
    END
  END soft_valid
  PIN sym_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 19.916 2.488 20.000 2.512 ;
    END
  END sym_data[0]
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 20.000 5.000 ;
  END
END ifec_lane

END LIBRARY
