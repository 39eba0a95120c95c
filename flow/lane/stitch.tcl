source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# first placement, for the order of the chains alone
global_placement -density 0.65

# scan flops by place
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
}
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
set inverter [$db findMaster INVx2_ASAP7_75t_R]
set count [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set order [chain_order [lrange $flops $first $last]]

    # scan_in to the first flop
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $port connect $net
    }
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $net
        }
    }

    # last flop to scan_out
    # The output stands in the RTL behind a tied buffer, which goes. A chain of odd length ends in an inverter,
    # so that scan_out repeats scan_in after as many shifts as the chain is long.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        set driver [$old getFirstOutput]
        if {$driver ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $old
        }
    }
    set inverted [expr {[llength $order] % 2}]
    if {$inverted} {
        set out [odb::dbNet_create $block "scan_out_$chain"]
        set tail [lindex $order end 0]
        set cell [odb::dbInst_create $block $inverter "scan_out_inv_$chain"]
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $out
        $cell setLocation [[$tail getBBox] xMin] [[$tail getBBox] yMin]
        $cell setPlacementStatus PLACED
        $port connect $out
    } else {
        $port connect $net
    }
    puts $report "chain $chain length [llength $order] end_inverter $inverted"
    set index 0
    foreach flop $order {
        puts $report [format "  %d %s %.2f %.2f" $index [[lindex $flop 0] getName] [lindex $flop 1] [lindex $flop 2]]
        incr index
    }
    puts [format "stitch: chain %d has %d flops from x %.1f to %.1f%s" $chain [llength $order] \
        [lindex $order 0 1] [lindex $order end 1] [expr {$inverted ? ", inverter at its end" : ""}]]
}
close $report

# tie cells left without a load
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
}

global_connect
write_db $env(LANE_DIR)/$step.odb
write_def $env(LANE_DIR)/$step.def
