VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ifec_lane
  FOREIGN ifec_lane 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 5.13 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.988 0 10.012 0.084 ;
    END
  END core_clk
  PIN soft_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.988 0.084 3.012 ;
    END
  END soft_data[0]
  PIN soft_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 3.068 0.07 3.1 ;
    END
  END soft_data[1]
  PIN sym_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.916 2.988 20 3.012 ;
    END
  END sym_data[0]
  PIN sym_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.916 3.084 20 3.108 ;
    END
  END sym_data[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  19.968 4.356 20 4.644 ;
        RECT  0 4.356 0.032 4.644 ;
        RECT  0 4.356 20 4.644 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  19.968 0.356 20 0.644 ;
        RECT  0 0.356 0.032 0.644 ;
        RECT  0 0.356 20 0.644 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 20 5.13 ;
    LAYER M2 ;
     RECT  0 0 20 5.13 ;
    LAYER M3 ;
     RECT  0.2 0.2 19.8 4.93 ;
    LAYER M4 ;
     RECT  0.3 0.2 19.7 4.93 ;
    LAYER M5 ;
     RECT  1.2 0.4 18.8 4.73 ;
  END
END ifec_lane

END LIBRARY
