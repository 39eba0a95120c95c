# Router options of speed grade 1600's lane: the release's (tools/pnr_hooks.tcl) and two corrections of the
# router's reading that the release does not take (specification, Speed grades). The release's layout reads
# this file nowhere.
source [file join [file dirname [info script]] pnr_hooks.tcl]

# 1. Output budgets against the reference register's late and early arrival
#
# Each output budget counts from the clock arrival at a reference register (the SDC's at_mean_arrival). The
# sign-off takes that register's late arrival for setup and its early arrival for hold, with no CRPR. The
# router's timer takes the early arrival for setup with CRPR, and the late for hold, about 39 ps worse at SS
# (run lane-21), and no option of its reading changes that. Behind the tree every output delay that names a
# reference pin is therefore stated again against core_clk alone: the max delay less the reference register's
# late arrival (slow corner), the min delay less its early arrival (fast corner). The arrivals are taken again
# each time the step estimates, extracts or reads wires, since the restated budget does not follow the tree as a
# reference pin does.
set ::grade_output_calls {}

rename set_output_delay grade_sdc_set_output_delay
proc set_output_delay {args} {
    if {[info exists ::clock_tree_built] && $::clock_tree_built && [lsearch -exact $args -reference_pin] >= 0} {
        lappend ::grade_output_calls $args
    }
    grade_sdc_set_output_delay {*}$args
}

rename read_sdc grade_read_sdc
proc read_sdc {args} {
    set ::grade_output_calls {}
    uplevel 1 [list grade_read_sdc {*}$args]
    grade_restate_outputs
    if {$::env(LANE_STEP) eq "4_cts" && $::clock_tree_built && ![info exists ::grade_gates_done]} {
        set ::grade_gates_done 1
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
        grade_clock_gate_swap
    }
    # Slews on the scan_en tree are read in func, where scan_en is a constant, and came out 138 ps at a scan
    # flop's SE pin where shift reads 309 ps and the sign-off 323 ps in both modes (run lane-24). The global
    # route stage therefore repairs slew and capacitance in shift too, ahead of its shift hold repair, once
    # the ports have their buffers.
    if {$::env(LANE_STEP) eq "5_1_grt" && [info exists ::SIGNOFF_MODE] && $::SIGNOFF_MODE eq "shift"} {
        grade_port_buffers
        set_propagated_clock [all_clocks]
        lane_repair_design
    }
}

# 4. A lone buffer behind every input port
#
# Setup repair behind the tree rebuilt core_rst_n's cone into the clock gates' enables and hung gates on the port
# itself, so the sign-off's port_buffers check failed (run lane-24). Holding the port's net from placement on
# kept the reset from being buffered, and placed timing fell to -78 ps. Once the setup repairs of the global
# route stage are done, an input port that drives anything but one buffer, inverter or hold cell gets a buffer
# ahead of all its loads, and its net is then held as it is.
proc grade_port_buffers {} {
    foreach port [get_ports -quiet -filter "direction == input" *] {
        set name [get_full_name $port]
        if {$name in {core_clk scan_en}} continue
        set net [get_nets -quiet -of_objects $port]
        if {$net eq ""} continue
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads] == 1 && [regexp {^(BUF|INV|HB)} [get_property [get_cells -of_objects $loads] ref_name]]} {
            continue
        }
        set label [regsub -all {[][]} $name _]
        insert_buffer -net $net -buffer_cell [lindex [get_lib_cells */BUFx6f_ASAP7_75t_SL] 0] \
            -buffer_name port_$label -net_name port_${label}_net
        set_dont_touch $net
        puts "grade hooks: $name drove [llength $loads] pins, now a buffer of its own"
    }
}

# arrival of the rising clock edge at a register's clock pin: late over the corners (slow) or early (fast)
proc grade_clock_arrival {pin side} {
    set value [get_property $pin [expr {$side eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
    if {![string is double -strict $value]} {
        error "grade hooks: no $side arrival at [get_full_name $pin]"
    }
    return $value
}

proc grade_restate_outputs {} {
    if {![llength $::grade_output_calls]} { return }
    set restated 0
    foreach call $::grade_output_calls {
        set clock ""
        set reference ""
        set side ""
        set rest {}
        for {set i 0} {$i < [llength $call]} {incr i} {
            set word [lindex $call $i]
            switch -- $word {
                -clock { set clock [lindex $call [incr i]] }
                -reference_pin { set reference [lindex $call [incr i]] }
                -max - -min { set side [string range $word 1 end] }
                default { lappend rest $word }
            }
        }
        if {$side eq "" || [llength $rest] != 2 || $clock eq "" || $reference eq ""} {
            error "grade hooks: output delay '$call' is not of the form -clock C -reference_pin P -max|-min D PORTS"
        }
        lassign $rest delay ports
        set arrival [grade_clock_arrival [get_pins $reference] $side]
        unset_output_delay -$side -clock $clock $ports
        grade_sdc_set_output_delay -clock $clock -$side [expr {$delay - $arrival}] $ports
        incr restated [llength $ports]
    }
    puts "grade hooks: [llength $::grade_output_calls] output budgets restated on $restated ports"
}

# 2. The router's extraction scaled by net size
#
# The router's extraction of the lane holds more wire capacitance than the sign-off's, most on small nets
# (+12.9% under 0.5 fF, +0.6% above 10 fF on release 1.2, run lane-19), and about 2% less resistance.
# Every SPEF file of the router's that a grade step reads is scaled first, net by net, by the factors of its
# size's bracket in flow/lane/extraction_1600.tsv (scripts/spef_scale.py).
set ::grade_scale_table [file normalize [file join [file dirname [info script]] .. flow lane extraction_1600.tsv]]
set ::grade_scale_script [file normalize [file join [file dirname [info script]] .. scripts spef_scale.py]]

rename read_spef grade_read_spef
proc read_spef {args} {
    set file [lindex $args end]
    set scaled [file rootname $file].scaled.spef
    exec python3 $::grade_scale_script apply --table $::grade_scale_table --spef $file --out $scaled >@ stdout
    grade_read_spef {*}[lrange $args 0 end-1] $scaled
    grade_restate_outputs
}

rename estimate_parasitics grade_estimate_parasitics
proc estimate_parasitics {args} {
    grade_estimate_parasitics {*}$args
    grade_restate_outputs
}

# 3. SLVT clock gates
#
# core_rst_n reaches the enable of each slot's, each array's and the symbol gearbox's clock gate through an
# inverter and an OR. The gates sit at the root of the tree, about 240 ps ahead of the registers' mean arrival
# from which the reset's budget counts, and the RVT gate's enable setup takes 77 ps at SS, so these paths missed by
# up to 56 ps behind the tree, where repairs leave clock gates as they are. The SLVT twin of a gate (same
# footprint) needs about 50 ps. Once the clock tree stage has read the budgets against the tree, every gate whose
# enable misses the setup margin takes it.
proc grade_clock_gate_swap {} {
    set swapped 0
    foreach inst [get_cells -quiet -filter "ref_name =~ ICGx*_ASAP7_75t_R || ref_name =~ ICGx*_ASAP7_75t_L" *] {
        set slack [get_property [get_pins [get_full_name $inst]/ENA] slack_max]
        if {$slack >= $::lane_setup_margin} continue
        set master [get_property $inst ref_name]
        set twin [regsub {_ASAP7_75t_(R|L)$} $master _ASAP7_75t_SL]
        replace_cell $inst [lindex [get_lib_cells */$twin] 0]
        puts [format "grade hooks: %s %s -> %s, enable slack %.1f ps" [get_full_name $inst] $master $twin $slack]
        incr swapped
    }
    puts "grade hooks: $swapped clock gates swapped to SLVT"

    # The gated branches now arrive earlier, so the tree is evened out again within its own bounds. Left as
    # swapped, the lane ended with 1,403 hold buffers against 921 (run lane-23).
    if {$swapped} { repair_clock_tree -no_timing -max_skew 20 -max_slew 45 }
}

# The layout steps read the SDC before they source this file: read it again, so that its output budgets are
# known and restated, on the placement's estimate where the step has no wires yet.
if {[info exists ::clock_tree_built] && $::clock_tree_built && [info exists ::env(LANE_SDC)]} {
    read_sdc $::env(LANE_SDC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}
