library (ifec_lane_TT) {
  comment : "hand-written case for scripts/check_views.py" ;
  delay_model : table_lookup ;
  time_unit : "1ps" ;
  capacitive_load_unit (1, ff) ;
  /* bus of two bits, most significant first */
  type (soft_data_1_0) {
    base_type : array ;
    data_type : bit ;
    bit_width : 2 ;
    bit_from : 1 ;
    bit_to : 0 ;
    downto : true ;
  }
  type (sym_data_0_0) {
    base_type : array ;
    data_type : bit ;
    bit_width : 1 ;
    bit_from : 0 ;
    bit_to : 0 ;
  }
  cell (ifec_lane) {
    area : 100.0 ;
    is_macro_cell : true ;
    pg_pin (VDD) {
      pg_type : primary_power ;
      voltage_name : "VDD" ;
    }
    pg_pin (VSS) {
      pg_type : primary_ground ;
      voltage_name : "VSS" ;
    }
    pin (core_clk) {
      direction : input ;
      clock : true ;
      capacitance : 1.2 ;
    }
    pin (soft_valid) {
      direction : input ;
      timing () {
        related_pin : "core_clk" ;
        timing_type : setup_rising ;
        rise_constraint (scalar) {
          values ("12.5") ;
        }
      }
    }
    bus (soft_data) {
      bus_type : soft_data_1_0 ;
      direction : input ;
      pin (soft_data[1]) {
        capacitance : 0.6 ;
      }
      pin (soft_data[0]) {
        capacitance : 0.6 ;
      }
    }
    bus (sym_data) {
      bus_type : sym_data_0_0 ;
      direction : output ;
      pin (sym_data[0]) {
        timing () {
          related_pin : "core_clk" ;
          timing_type : rising_edge ;
          cell_rise (scalar) {
            values ("40.0") ;
          }
        }
      }
    }
  }
}
