VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ifec_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 26000 26000 ) ;
COMPONENTS 6 ;
    - u_lane0 ifec_lane + FIXED ( 2000 20500 ) N ;
    - u_lane1 ifec_lane + FIXED ( 2000 14500 ) N ;
    - u_lane2 ifec_lane + FIXED ( 2000 6500 ) FS ;
    - u_lane3 ifec_lane + FIXED ( 2000 500 ) FS ;
    - u_lane_switch/port_reg BUFx2_ASAP7_75t_R + PLACED ( 23000 13000 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 23540 13000 ) N ;
END COMPONENTS
PINS 25 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -400 -400 ) ( 400 400 )
        + FIXED ( 10000 22000 ) N ;
    - soft0_data[0] + NET soft0_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 21500 ) N ;
    - soft0_data[1] + NET soft0_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 22500 ) N ;
    - soft0_valid + NET soft0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 23500 ) N ;
    - soft1_data[0] + NET soft1_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 15500 ) N ;
    - soft1_data[1] + NET soft1_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 16500 ) N ;
    - soft1_valid + NET soft1_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 17500 ) N ;
    - soft2_data[0] + NET soft2_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 10500 ) N ;
    - soft2_data[1] + NET soft2_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 9500 ) N ;
    - soft2_valid + NET soft2_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 8500 ) N ;
    - soft3_data[0] + NET soft3_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 4500 ) N ;
    - soft3_data[1] + NET soft3_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 3500 ) N ;
    - soft3_valid + NET soft3_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 2500 ) N ;
    - sym0_data[0] + NET sym0_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 25958 13500 ) N ;
    - sym0_data[1] + NET sym0_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 25965 13404 ) N ;
    - sym0_data[2] + NET sym0_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 25958 13308 ) N ;
    - sym0_valid + NET sym0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 25965 13212 ) N ;
    - sym1_data[0] + NET sym1_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 25958 13116 ) N ;
    - sym1_valid + NET sym1_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 25965 13020 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 12000 ) N ;
    - haddr[0] + NET haddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 12480 ) N ;
    - haddr[1] + NET haddr[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 12672 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 13008 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 13392 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 13584 ) N ;
END PINS
NETS 1 ;
    - hclk ( PIN hclk ) ( u_lane_switch/port_reg A )
      + ROUTED M4 ( 42 12000 ) ( 23000 * ) ;
END NETS
END DESIGN
