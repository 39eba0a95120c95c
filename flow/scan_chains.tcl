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

# tie cells left without a load
proc remove_idle_ties {block} {
    foreach inst [$block getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} continue
        set net [[$inst getFirstOutput] getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
        }
    }
}
