source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# first placement, for the order of the chains alone
global_placement -density 0.6

# scan flops by clock and place
# The top has one chain per clock on the low scan ports, and the lanes' chains take the rest.
set chain_of_clock {core_clk 0 hclk 1}
set members [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
    set clocks [lmap clock [get_property $clock_pin clocks] { get_name $clock }]
    if {[llength $clocks] != 1 || ![dict exists $chain_of_clock $clocks]} {
        error "stitch: [$inst getName] is clocked by '$clocks', not by exactly one of [dict keys $chain_of_clock]"
    }
    set box [$inst getBBox]
    dict lappend members [dict get $chain_of_clock $clocks] [list $inst \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Both scan ports stand at the spine's west end, so a chain runs east through the flops north of its median
# height and comes back west through the rest, in columns 3 um wide taken up and down in turn.
proc chain_order {flops} {
    set heights [lsort -real [lmap flop $flops { lindex $flop 2 }]]
    set middle [lindex $heights [expr {[llength $heights] / 2}]]
    set west [tcl::mathfunc::min {*}[lmap flop $flops { lindex $flop 1 }]]
    set keyed {}
    foreach flop $flops {
        lassign $flop - x y
        set column [expr {int(($x - $west) / 3.0)}]
        if {$y >= $middle} {
            set place $column
        } else {
            set place [expr {100000 - $column}]
        }
        lappend keyed [list $place [expr {$place % 2 ? -$y : $y}] $flop]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

# A chain that ended on a synchroniser's first stage would carry that flop's output to a port in the
# functional mode, which the crossing check refuses, so the last other flop is moved to the end.
proc first_stage {flop} {
    regexp {_sync\.meta} [[lindex $flop 0] getName]
}
proc chain_end {order} {
    if {![first_stage [lindex $order end]]} {
        return $order
    }
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $order $index]]} {
            return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
        }
    }
    error "stitch: every flop of a chain is a synchroniser's first stage"
}

set report [open $reports/scan_chains.txt w]
set inverter [$db findMaster INVx2_ASAP7_75t_R]
foreach chain [lsort -integer [dict keys $members]] {
    set order [chain_end [chain_order [dict get $members $chain]]]

    # scan_in to the first flop
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} { error "stitch: no port scan_in\[$chain\]" }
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
    # The RTL ties the port low through a buffer, which goes. A chain of odd length ends in an inverter, so
    # that scan_out repeats scan_in after as many shifts as the chain is long.
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} { error "stitch: no port scan_out\[$chain\]" }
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

    set clock [lindex [dict filter $chain_of_clock value $chain] 0]
    puts $report "chain $chain clock $clock length [llength $order] end_inverter $inverted"
    set index 0
    foreach flop $order {
        puts $report [format "  %d %s %.2f %.2f" $index [[lindex $flop 0] getName] [lindex $flop 1] [lindex $flop 2]]
        incr index
    }
    puts [format "stitch: chain %d on %s has %d flops, from %s to %s%s" $chain $clock [llength $order] \
        [[lindex $order 0 0] getName] [[lindex $order end 0] getName] [expr {$inverted ? ", inverter at its end" : ""}]]
}
close $report

# every scan input driven
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        error "stitch: [$inst getName] has no scan input"
    }
}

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
save_step
