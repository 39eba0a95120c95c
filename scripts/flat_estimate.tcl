# The estimate's file is written in a session without Liberty, since its units follow the session's, and read
# back in a second session with Liberty, which must time it as the estimate itself.
if {$env(FLAT_STEP) eq "write"} {
    read_db $env(FLAT_INPUT)
    source $env(RC_TCL)
    estimate_parasitics -placement -spef_file $env(FLAT_SPEF)
    write_verilog $env(FLAT_NETLIST)

    # unit repair
    # Without Liberty the file writes capacitance in units of 1e-21 F and wire resistance in units of 1e-6 kohm,
    # though its header says pF and ohm, and pin resistance in kohm. The header and the resistance between
    # wire nodes are corrected here.
    set source [open $env(FLAT_SPEF)]
    set target [open $env(FLAT_SPEF).part w]
    set section ""
    while {[gets $source line] >= 0} {
        switch -glob -- $line {
            "\*C_UNIT 1 PF" { set line "*C_UNIT 0.000001 FF" }
            "\*R_UNIT 1 OHM" { set line "*R_UNIT 1 KOHM" }
            "\*RES" - "\*CAP" - "\*CONN" - "\*END" { set section $line }
            default {
                if {$section eq "*RES" && [regexp {^(\d+) (\*\d+:\d+) (\*\d+:\d+) (\S+)$} $line -> index from to ohms]} {
                    set line "$index $from $to [expr {$ohms * 1e6}]"
                }
            }
        }
        puts $target $line
    }
    close $source
    close $target
    file rename -force $env(FLAT_SPEF).part $env(FLAT_SPEF)
    exit
}

# read back
foreach lib $env(FLAT_LIBS) { read_liberty $lib }
read_db $env(FLAT_INPUT)
read_sdc $env(FLAT_SDC)
source $env(RC_TCL)
estimate_parasitics -placement

proc measure {nets} {
    set found [list [worst_slack -max] [worst_slack -min]]
    foreach net $nets {
        with_output_to_variable text { report_net -digits 4 $net }
        if {![regexp {Wire capacitance: ([\d.eE+-]+)} $text -> cap]} { error "flat_estimate: no wire capacitance for [get_full_name $net]" }
        lappend found $cap
    }
    return $found
}
set nets [lrange [get_nets -of_objects [all_registers -output_pins]] 0 49]
set estimated [measure $nets]
read_spef $env(FLAT_SPEF)

# Nets read from a file are reduced for delay calculation in another way than estimated ones, which moves
# a long path by a few ps, so slacks are held to 5 ps or 1% and capacitances to 1%. A wrong unit is far
# beyond either.
set margins [concat {5.0 5.0} [lmap net $nets { expr 0 }]]
foreach before $estimated after [measure $nets] margin $margins {
    if {abs($after - $before) > max($margin, 0.01 * abs($before))} {
        error "flat_estimate: the file reads $after where the estimate gave $before (worst setup and hold slack, then wire capacitances)"
    }
}
puts "flat_estimate: slacks [lrange $estimated 0 1] and [llength $nets] wire capacitances read back from $env(FLAT_SPEF) as estimated"
