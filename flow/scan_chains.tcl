# scan flops with their centres in um, in database order
proc scan_flops {block} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        }
    }
    return $flops
}

# one chain from scan_in through the ordered flops to scan_out; gives 1 where it ends in an inverter
proc stitch_chain {block chain order} {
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

    # The RTL ties scan_out low through a buffer, which goes. A chain of odd length ends in an inverter, so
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
        set inverter [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
        set cell [odb::dbInst_create $block $inverter "scan_out_inv_$chain"]
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $out
        $cell setLocation [[$tail getBBox] xMin] [[$tail getBBox] yMin]
        $cell setPlacementStatus PLACED
        $port connect $out
    } else {
        $port connect $net
    }
    return $inverted
}

# chain heading, then one line per flop in shift order
proc report_chain {channel heading order} {
    puts $channel $heading
    set index 0
    foreach flop $order {
        puts $channel [format "  %d %s %.2f %.2f" $index [[lindex $flop 0] getName] [lindex $flop 1] [lindex $flop 2]]
        incr index
    }
}

# tie cells left without a load, spares aside
proc remove_idle_ties {block} {
    foreach inst [$block getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
        set net [[$inst getFirstOutput] getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
        }
    }
}

# loads reached from a net through buffers and inverters alone, as {iterm PIN} or {bterm PORT}
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                set out [[$inst getFirstOutput] getNet]
                if {$out ne "NULL"} { lappend nets $out }
            } else {
                lappend found [list iterm $iterm]
            }
        }
        foreach bterm [$net getBTerms] { lappend found [list bterm $bterm] }
    }
    return $found
}

# flops of a chain in shift order, as stitched
proc chain_flops {block chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set order {}
    while 1 {
        set next {}
        foreach load [scan_loads $net] {
            lassign $load kind pin
            if {$kind eq "iterm" && [[$pin getMTerm] getName] eq "SI"} { lappend next [$pin getInst] }
        }
        if {![llength $next]} break
        if {[llength $next] > 1} { error "restitch: chain $chain forks after [llength $order] flops" }
        set flop [lindex $next 0]
        lappend order $flop
        set net [[$flop findITerm QN] getNet]
        if {[llength $order] > 100000} { error "restitch: chain $chain does not end" }
    }
    return $order
}

# The chains were ordered by place before the clock tree, so neighbours often hang on different leaves, and the
# derated clock paths that they do not share cost hold buffers. Each chain keeps its flops and ends, and takes
# them leaf by leaf, leaves in the order of their flops' mean place in the old chain.
proc restitch_by_leaf {block} {
    set chains [llength [get_ports {scan_in[*]}]]
    set moved 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set order [chain_flops $block $chain]
        if {![llength $order]} { error "restitch: chain $chain has no flops" }
        set leaves [dict create]
        set index 0
        foreach flop $order {
            dict lappend leaves [[[$flop findITerm CLK] getNet] getName] [list $index $flop]
            incr index
        }
        set ranked {}
        dict for {leaf members} $leaves {
            set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]]] / [llength $members]}]
            lappend ranked [list $mean $members]
        }
        set new {}
        foreach entry [lsort -real -index 0 $ranked] {
            foreach member [lindex $entry 1] { lappend new [lindex $member 1] }
        }

        # the pin nearest the flop that leads to scan_out alone moves to the new last flop
        set old_tail [lindex $order end]
        set new_tail [lindex $new end]
        lassign [scan_out_pin $block $chain] out_pin tail
        if {$tail ne $old_tail} { error "restitch: chain $chain ends in [$tail getName], not [$old_tail getName]" }
        if {$old_tail ne $new_tail} {
            $out_pin disconnect
            $out_pin connect [[$new_tail findITerm QN] getNet]
        }

        # each flop's SI straight from its new neighbour's QN
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set previous {}
        foreach flop $new {
            set si [$flop findITerm SI]
            set source [expr {$previous eq {} ? [$si getNet] : [[$previous findITerm QN] getNet]}]
            if {$previous eq {} && [lindex $order 0] ne $flop} { set source [[[lindex $order 0] findITerm SI] getNet] }
            if {[$si getNet] ne $source} {
                $si disconnect
                $si connect $source
                incr moved
            }
            set previous $flop
        }
        if {[chain_flops $block $chain] ne $new} { error "restitch: chain $chain does not read back in its new order" }
    }
    remove_idle_buffers $block
    return $moved
}

# input pin of the buffer or inverter on the way to scan_out whose net is the last flop's QN or is shared,
# and that flop; an inverter between them is not expected
proc scan_out_pin {block chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    while 1 {
        set input [buffer_input $net $chain]
        set net [$input getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { error "restitch: chain $chain: an undriven net on the way to scan_out" }
        if {[llength [$net getITerms]] > 2 || [llength [$net getBTerms]] || [string match SDFH* [[[$driver getInst] getMaster] getName]]} break
    }
    while {![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
        if {[string match INV* [[[$driver getInst] getMaster] getName]]} { error "restitch: chain $chain: an inverter behind its end" }
        set driver [[[buffer_input [$driver getNet] $chain] getNet] getFirstOutput]
        if {$driver eq "NULL"} { error "restitch: chain $chain: an undriven net behind its end" }
    }
    list $input [$driver getInst]
}

# input pin of the buffer or inverter that drives a net
proc buffer_input {net chain} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
        error "restitch: chain $chain: [$net getName] is not driven by a buffer or inverter"
    }
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    error "restitch: chain $chain: a buffer without an input"
}

# buffers and inverters left without a load, spares aside
proc remove_idle_buffers {block} {
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
            set out [$inst getFirstOutput]
            if {$out eq "NULL"} continue
            set net [$out getNet]
            if {$net ne "NULL" && ([$net isSpecial] || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            incr removed
        }
    }
}
