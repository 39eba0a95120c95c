# times in ps, capacitances in fF

set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "ifec_top.sdc: unknown mode '$mode'"
}

# clocks
if {$mode eq "shift"} {
    set core_period 5000
    set bus_period 5000
} else {
    set core_period 678
    set bus_period 2000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk -period $bus_period [get_ports hclk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode pins
# test_mode is static in both modes. scan_en is held low in func and timed as a scan input in shift (below), so
# that its tree to the lanes and to every scan flop and clock-gate test pin is checked.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
} else {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# outside world
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

source /opt/signoff/sdc.tcl

# core_clk interface
set core_outside [at_mean_arrival core_clk]
set soft_inputs [get_ports {soft0_* soft1_* soft2_* soft3_*}]
set sym_outputs [get_ports {sym0_* sym1_* sym2_* sym3_*}]
set_input_delay {*}$core_outside -max 240 $soft_inputs
set_input_delay {*}$core_outside -min 0 $soft_inputs
set_output_delay {*}$core_outside -max 305 $sym_outputs
set_output_delay {*}$core_outside -min 0 $sym_outputs

# hclk interface
set bus_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set_input_delay {*}$bus_outside -max 1100 $ahb_inputs
set_input_delay {*}$bus_outside -min 0 $ahb_inputs
set_output_delay {*}$bus_outside -max 1100 $ahb_outputs
set_output_delay {*}$bus_outside -min 0 $ahb_outputs

# scan ports
# The specification sets no budget for the chains, so each side gets a fifth of its chain's period.
# Chain 1 is the top's hclk chain, every other chain runs on core_clk.
set core_scan_in {}
set core_scan_out {}
foreach port [get_ports scan_in*] {
    if {[get_full_name $port] ne "scan_in\[1\]"} {
        lappend core_scan_in $port
    }
}
foreach port [get_ports scan_out*] {
    if {[get_full_name $port] ne "scan_out\[1\]"} {
        lappend core_scan_out $port
    }
}
set_input_delay {*}$core_outside -max [expr {$core_period / 5.0}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {$core_period / 5.0}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$bus_outside -max [expr {$bus_period / 5.0}] [get_ports {scan_in[1]}]
set_input_delay {*}$bus_outside -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$bus_outside -max [expr {$bus_period / 5.0}] [get_ports {scan_out[1]}]
set_output_delay {*}$bus_outside -min 0 [get_ports {scan_out[1]}]

# scan_en feeds the flops and clock gates of both clocks, so it is timed against each. Each of its two delays
# holds for its own clock's registers, whose own delay times them. scan_en is static while the chains shift,
# so its paths from one clock's delay to the other clock's registers are bounded by the shift period, not by
# the functional crossing bound below.
if {$mode eq "shift"} {
    set_input_delay {*}$core_outside -max [expr {$core_period / 5.0}] [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
    set_input_delay {*}$bus_outside -max [expr {$bus_period / 5.0}] -add_delay [get_ports scan_en]
    set_input_delay {*}$bus_outside -min 0 -add_delay [get_ports scan_en]
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -through [get_ports scan_en] \
        -to [get_clocks hclk]
    set_max_delay $bus_period -ignore_clock_latency -from [get_clocks hclk] -through [get_ports scan_en] \
        -to [get_clocks core_clk]
}

# asynchronous core reset
# core_rst_n has no clock outside, so its path to the synchroniser (or, with test_mode high, to the
# first reset stage) is only bounded, to the functional core period in both modes, and has no hold check.
set_max_delay 678 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# clock crossings
# core_clk and hclk have no fixed phase. Every crossing goes through a two-flop synchroniser or is data
# of the four-phase handshake, which stays stable until the far side acknowledges. Each direction is
# bounded to the functional core_clk period, the shorter one, so the data settles before its
# synchronised request, and the bound stays the same in shift mode.
set_max_delay 678 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 678 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
