source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] .. scan_chains.tcl]

set block [ord::get_db_block]

# first placement, for the order of the chains alone
global_placement -density 0.65

# scan flops by place
set flops [scan_flops $block]
set chains [llength [get_ports {scan_in[*]}]]
if {$chains == 0 || [llength [get_ports {scan_out[*]}]] != $chains} { error "stitch: scan_in and scan_out differ in width" }
if {[llength $flops] < $chains} { error "stitch: [llength $flops] scan flops for $chains chains" }

# Each chain takes the next eighth of the flops from west to east, so lengths differ by one at most. Inside it the
# flops go in columns about 3 um wide, up one and down the next from the south edge, where both scan pins lie.
proc chain_order {members} {
    set xs [lmap flop $members { lindex $flop 1 }]
    set west [tcl::mathfunc::min {*}$xs]
    set span [expr {max([tcl::mathfunc::max {*}$xs] - $west, 1e-3)}]
    set columns [expr {2 * max(1, round($span / 6.0))}]
    set keyed {}
    foreach flop $members {
        set column [expr {min($columns - 1, int(([lindex $flop 1] - $west) / $span * $columns))}]
        set y [lindex $flop 2]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $flop]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

set flops [lsort -real -index 1 $flops]
set report [open $reports/scan_chains.txt w]
set count [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set order [chain_order [lrange $flops $first $last]]
    set inverted [stitch_chain $block $chain $order]
    report_chain $report "chain $chain length [llength $order] end_inverter $inverted" $order
    puts [format "stitch: chain %d has %d flops from x %.1f to %.1f%s" $chain [llength $order] \
        [lindex $order 0 1] [lindex $order end 1] [expr {$inverted ? ", inverter at its end" : ""}]]
}
close $report

remove_idle_ties $block
global_connect
write_db $env(LANE_DIR)/$step.odb
write_def $env(LANE_DIR)/$step.def
