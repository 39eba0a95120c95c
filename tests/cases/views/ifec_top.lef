VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ifec_top
  CLASS BLOCK ;
  FOREIGN ifec_top 0 0 ;
  SIZE 26.000 BY 26.000 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 9.600 21.600 10.400 22.400 ;
    END
  END VDD
  PIN soft0_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 21.488 0.084 21.512 ;
    END
  END soft0_data[0]
  PIN soft0_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 22.484 0.070 22.516 ;
    END
  END soft0_data[1]
  PIN soft0_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 23.488 0.084 23.512 ;
    END
  END soft0_valid
  PIN soft1_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 15.488 0.084 15.512 ;
    END
  END soft1_data[0]
  PIN soft1_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 16.484 0.070 16.516 ;
    END
  END soft1_data[1]
  PIN soft1_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 17.488 0.084 17.512 ;
    END
  END soft1_valid
  PIN soft2_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 10.488 0.084 10.512 ;
    END
  END soft2_data[0]
  PIN soft2_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 9.484 0.070 9.516 ;
    END
  END soft2_data[1]
  PIN soft2_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 8.488 0.084 8.512 ;
    END
  END soft2_valid
  PIN soft3_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.488 0.084 4.512 ;
    END
  END soft3_data[0]
  PIN soft3_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 3.484 0.070 3.516 ;
    END
  END soft3_data[1]
  PIN soft3_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.488 0.084 2.512 ;
    END
  END soft3_valid
  PIN sym0_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 25.916 13.488 26.000 13.512 ;
    END
  END sym0_data[0]
  PIN sym0_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 25.930 13.388 26.000 13.420 ;
    END
  END sym0_data[1]
  PIN sym0_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 25.916 13.296 26.000 13.320 ;
    END
  END sym0_data[2]
  PIN sym0_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 25.930 13.196 26.000 13.228 ;
    END
  END sym0_valid
  PIN sym1_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 25.916 13.104 26.000 13.128 ;
    END
  END sym1_data[0]
  PIN sym1_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 25.930 13.004 26.000 13.036 ;
    END
  END sym1_valid
  PIN hclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 11.988 0.084 12.012 ;
    END
  END hclk
  PIN haddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 12.468 0.084 12.492 ;
    END
  END haddr[0]
  PIN haddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 12.660 0.084 12.684 ;
    END
  END haddr[1]
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 12.996 0.084 13.020 ;
    END
  END core_rst_n
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 13.380 0.084 13.404 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 13.572 0.084 13.596 ;
    END
  END scan_out[0]
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 26.000 26.000 ;
  END
END ifec_top

END LIBRARY
