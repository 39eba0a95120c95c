source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] .. scan_chains.tcl]

set block [ord::get_db_block]

# first placement, for the order of the chains alone
global_placement -density 0.6

# scan flops by clock and place
# The top has one chain per clock on the low scan ports, and the lanes' chains take the rest.
set chain_of_clock {core_clk 0 hclk 1}
set members [dict create]
foreach flop [scan_flops $block] {
    set name [[lindex $flop 0] getName]
    set clock_pin [get_pins -of_objects [get_cells $name] -filter "name == CLK"]
    set clocks [lmap clock [get_property $clock_pin clocks] { get_name $clock }]
    if {[llength $clocks] != 1 || ![dict exists $chain_of_clock $clocks]} {
        error "stitch: $name is clocked by '$clocks', not by exactly one of [dict keys $chain_of_clock]"
    }
    dict lappend members [dict get $chain_of_clock $clocks] $flop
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
foreach chain [lsort -integer [dict keys $members]] {
    set order [chain_end [chain_order [dict get $members $chain]]]
    set inverted [stitch_chain $block $chain $order]
    set clock [lindex [dict filter $chain_of_clock value $chain] 0]
    report_chain $report "chain $chain clock $clock length [llength $order] end_inverter $inverted" $order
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

remove_idle_ties $block
global_connect
save_step
