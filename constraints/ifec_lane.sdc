# times in ps, capacitances in fF

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {$mode ni {func shift}} { error "ifec_lane.sdc: no mode named '$mode'" }

# core_clk
create_clock -name core_clk -period [dict get {func 678 shift 5000} $mode] [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
# The timing views for the top are written without derates, since the top derates the lane's arcs again.
set timing_view [expr {[info exists ::env(LANE_TIMING_VIEW)] && $::env(LANE_TIMING_VIEW)}]
if {!$timing_view} {
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -late -cell_delay 1.05
    set_timing_derate -early -net_delay 0.95
    set_timing_derate -late -net_delay 1.05

    # The register file has a typical view only, so its delays take 10% either way at every corner.
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
}

# scan_en is held low in func. In shift it is a timed input with the scan budget, so that its own tree to every
# scan flop and clock-gate test pin is checked.
if {$mode eq "func"} { set_case_analysis 0 [get_ports scan_en] }

# drivers and loads
# The timing views are written without drivers, since a driver on core_clk would enter every arc of the view.
if {!$timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# soft bits from the equalizer
set soft_inputs [get_ports {soft_data[*] soft_valid soft_start}]
set_input_delay {*}$outside -max [dict get {func 245 shift 1000} $mode] $soft_inputs
set_input_delay {*}$outside -min 0 $soft_inputs

# reset and configuration from the spine
set control_inputs [get_ports {core_rst_n cfg_score_limit[*]}]
set_input_delay {*}$outside -max [dict get {func 260 shift 1000} $mode] $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# symbols to the lane switch
set symbol_outputs [get_ports {sym_data[*] sym_valid}]
set_output_delay {*}$outside -max [dict get {func 300 shift 1000} $mode] $symbol_outputs
set_output_delay {*}$outside -min 0 $symbol_outputs

# event counts to the counters
set count_outputs [get_ports {stat_words[*] stat_bits[*] stat_uncorr[*]}]
set_output_delay {*}$outside -max [dict get {func 400 shift 1000} $mode] $count_outputs
set_output_delay {*}$outside -min 0 $count_outputs

# scan chains
if {$mode eq "shift"} {
    set_input_delay {*}$outside -max 1000 [get_ports scan_en]
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
set_input_delay {*}$outside -max [dict get {func 260 shift 1000} $mode] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [dict get {func 300 shift 1000} $mode] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
