set input $env(TOP_INPUT)
if {![file exists $input]} {
    error "check_top_floorplan: $input does not exist"
}
# a DEF, such as a test case, is read over the LEFs
if {[file extension $input] eq ".def"} {
    read_lef $env(TECH_LEF)
    foreach lef $env(CELL_LEFS) { read_lef $lef }
    if {[info exists env(LANE_LEF)] && [file exists $env(LANE_LEF)]} { read_lef $env(LANE_LEF) }
    read_def $input
} else {
    read_db $input
}
set block [ord::get_db_block]

# the scan checks alone serve a small case without lanes
set scope [expr {[info exists env(TOP_CHECK_SCOPE)] ? $env(TOP_CHECK_SCOPE) : "all"}]
if {$scope ni {all scan}} {
    error "check_top_floorplan: TOP_CHECK_SCOPE is all or scan, not $scope"
}

# targets
set die_width 320.0
set die_height 351.56
set die_slack 2.0
set west_margin 4.0
set east_margin 16.0
set margin_slack 0.1
set channel_max 10.0
set spine 30.0
set spine_slack 0.5
set spine_utilisation_max 60.0
set orientations {R0 R0 MX MX}
set signal_layers {M2 M7}
set pin_layers {M4 M6}
set supply_layers {M8 M9}

set failures 0
set checks 0
proc check {ok text} {
    incr ::checks
    if {$ok} {
        puts "ok    $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}
proc microns {value} {
    ord::dbu_to_microns $value
}
proc near {value target slack} {
    expr {abs($value - $target) <= $slack}
}
proc finish {} {
    puts "check_top_floorplan: [expr {$::checks - $::failures}] of $::checks checks pass"
    exit [expr {$::failures ? 1 : 0}]
}

# scan chains
# Each of the top's chains is traced from its scan_in through buffers and inverters, flop by flop along SI
# and QN, to its scan_out. The chain must hold flops of one clock only, end on no synchroniser's first stage,
# and give scan_out the value of scan_in, so the inversions along it must be even.
proc repeater {inst} {
    regexp {^(BUF|INV|HB)[^_]*_ASAP7} [[$inst getMaster] getName]
}
proc inverts {inst} {
    string match INV* [[$inst getMaster] getName]
}
# the loads that a net reaches through repeaters: {kind object inversions}
proc reached {net} {
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net flips
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $flips] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
                lappend found [list flop $inst $flips]
            } elseif {[repeater $inst] && [[$inst getFirstOutput] getNet] ne "NULL"} {
                lappend queue [list [[$inst getFirstOutput] getNet] [expr {$flips + [inverts $inst]}]]
            }
        }
    }
    return $found
}
# the clock port that a clock pin hangs from, through the tree's buffers and clock gates
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}
set scan_flops 0
set spares {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [string match spare_* [$inst getName]]} {
        lappend spares $inst
    } elseif {[string match SDFH* $master]} {
        incr scan_flops
    } elseif {[string match DFF* $master]} {
        lappend plain_flops [$inst getName]
    }
}
check [expr {[llength $plain_flops] == 2 && [llength [lsearch -all -inline -glob $plain_flops {u_core_reset_sync[./]*}]] == 2}] \
    "plain flops: [llength $plain_flops], the reset synchroniser's two wanted ([lrange $plain_flops 0 3])"
set chained 0
set on_chain [dict create]
foreach chain {0 1} clock {core_clk hclk} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set length 0
    set flips 0
    set clocks {}
    set ending ""
    set last ""
    set fault ""
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    while {$fault eq "" && $ending eq ""} {
        if {$net eq "NULL"} { set fault "an open net after $length flops"; break }
        set loads [reached $net]
        set ports [lsearch -all -inline -index 0 $loads port]
        set flops [lsearch -all -inline -index 0 $loads flop]
        if {[llength $ports] + [llength $flops] != 1} {
            set fault "[llength $flops] scan inputs and [llength $ports] ports after $length flops"
            break
        }
        if {[llength $ports]} {
            lassign [lindex $ports 0] - ending more
            set flips [expr {$flips + $more}]
            break
        }
        lassign [lindex $flops 0] - last more
        incr length
        set flips [expr {$flips + $more + 1}]
        dict set clocks [clock_port [$last findITerm CLK]] 1
        dict incr on_chain [$last getName]
        set net [[$last findITerm QN] getNet]
        if {$length > $scan_flops + [llength $spares]} { set fault "a loop"; break }
    }
    incr chained $length
    check [expr {$fault eq "" && $ending eq "scan_out\[$chain\]"}] \
        "chain $chain runs from scan_in\[$chain\] to [expr {$ending eq "" ? "nowhere" : $ending}] over $length flops[expr {$fault eq "" ? "" : ", $fault"}]"
    check [expr {[dict keys $clocks] eq [list $clock]}] "chain $chain is clocked by [dict keys $clocks], $clock wanted"
    check [expr {$length > 0 && ![regexp {_sync\.meta} [$last getName]]}] \
        "chain $chain ends on [expr {$last eq "" ? "no flop" : [$last getName]}], no synchroniser's first stage wanted"
    check [expr {$flips % 2 == 0}] "chain $chain inverts $flips times, an even number wanted"
}
set chained_own [llength [lsearch -all -inline -not -glob [dict keys $on_chain] spare_*]]
check [expr {$chained_own == $scan_flops && $chained == [dict size $on_chain]}] \
    "$chained_own of $scan_flops scan flops on the top's two chains"

# Spare registers stay off the chains with every input on a net that a tie cell alone drives, so that neither
# the shift nor the clock tree reaches them.
proc tie_driven {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    set drivers {}
    foreach other [$net getITerms] {
        if {[[$other getMTerm] getIoType] in {OUTPUT INOUT}} { lappend drivers [[[$other getInst] getMaster] getName] }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} { lappend drivers port }
    }
    expr {[llength $drivers] == 1 && [regexp {^TIE(LO|HI)x} [lindex $drivers 0]]}
}
set spare_faults {}
foreach inst $spares {
    if {[dict exists $on_chain [$inst getName]]} {
        lappend spare_faults "[$inst getName] on a chain"
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        if {![tie_driven $iterm]} {
            lappend spare_faults "[$inst getName] [$mterm getName] not on a tie net"
        }
    }
}
set text "[llength $spares] spare registers off every chain with every input on a tie net"
if {[llength $spare_faults]} {
    append text ": [lindex $spare_faults 0], [llength $spare_faults] faults"
}
check [expr {![llength $spare_faults]}] $text

# scan_en reaches every scan flop through a tree
set scan_enable [$block findBTerm scan_en]
set reach 0
set widest 0
set queue [list [$scan_enable getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[repeater $inst]} {
            lappend queue [[$inst getFirstOutput] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "SE" && [string match SDFH* [[$inst getMaster] getName]]
                  && ![string match spare_* [$inst getName]]} {
            incr reach
        }
    }
    set widest [expr {max($widest, $loads)}]
}
check [expr {$reach == $scan_flops && $widest <= 64}] \
    "scan_en reaches $reach of $scan_flops scan flops, at most $widest loads a net (64 allowed)"

if {$scope eq "scan"} {
    finish
}

# die
set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
check [expr {[near $width $die_width $die_slack] && [near $height $die_height $die_slack]}] \
    [format "die %.3f x %.3f um, target %.2f x %.2f" $width $height $die_width $die_height]

# lanes by name
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ifec_lane"} {
        lappend lanes [list [$inst getName] $inst]
    }
}
set lanes [lsort -dictionary -index 0 $lanes]
check [expr {[llength $lanes] == 4}] "[llength $lanes] ifec_lane instances, 4 wanted"
if {[llength $lanes] != 4} {
    finish
}

set boxes {}
foreach entry $lanes orientation $orientations {
    lassign $entry name inst
    set box [$inst getBBox]
    set west [microns [expr {[$box xMin] - [$die xMin]}]]
    set east [microns [expr {[$die xMax] - [$box xMax]}]]
    lappend boxes [list [microns [$box yMin]] [microns [$box yMax]]]
    check [expr {[$inst getOrient] eq $orientation}] "$name orientation [$inst getOrient], $orientation wanted"
    check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed ([$inst getPlacementStatus])"
    check [near $west $west_margin $margin_slack] [format "%s %.3f um from the west edge, target %.1f" $name $west $west_margin]
    check [near $east $east_margin $margin_slack] [format "%s %.3f um from the east edge, target %.1f" $name $east $east_margin]
}

# lane pins on the top's tracks
proc off_track {inst} {
    set count 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set tech_layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
        set grid [$::block findTrackGrid $tech_layer]
        set box [$iterm getBBox]
        if {[$tech_layer getDirection] eq "HORIZONTAL"} {
            set tracks [$grid getGridY]
            set at [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
            set tracks [$grid getGridX]
            set at [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
        if {($at - [lindex $tracks 0]) % $pitch != 0} {
            incr count
        }
    }
    return $count
}
foreach entry $lanes {
    lassign $entry name inst
    set count [off_track $inst]
    check [expr {$count == 0}] "$name has $count signal pins off the top's tracks"
}

# M7 kept free over the lanes' clock pins for the clock spurs: the spur's double-width wire is 64 nm wide,
# and the supply grid's straps beside it stand 0.2 um clear of it, so nothing may come within 0.2 um of the
# column's centre line
set clear_reach 0.2
foreach entry $lanes {
    lassign $entry name inst
    set pin_box [[$inst findITerm core_clk] getBBox]
    set clock_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set blocked 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"
                    && [microns [$box xMin]] < [microns $clock_x] + $clear_reach
                    && [microns [$box xMax]] > [microns $clock_x] - $clear_reach} {
                    incr blocked
                }
            }
        }
    }
    check [expr {$blocked == 0}] [format "%s: %d M7 straps within %.2f um of the clock pin column" $name $blocked $clear_reach]
}

# north to south: lane 0, channel, lane 1, spine, lane 2, channel, lane 3
lassign $boxes lane0 lane1 lane2 lane3
set upper_channel [expr {[lindex $lane0 0] - [lindex $lane1 1]}]
set lower_channel [expr {[lindex $lane2 0] - [lindex $lane3 1]}]
set spine_bottom [lindex $lane2 1]
set spine_top [lindex $lane1 0]
set spine_width [expr {$spine_top - $spine_bottom}]
check [expr {$upper_channel > 0 && $upper_channel <= $channel_max}] \
    [format "channel between lanes 0 and 1 %.3f um, at most %.1f" $upper_channel $channel_max]
check [expr {$lower_channel > 0 && $lower_channel <= $channel_max}] \
    [format "channel between lanes 2 and 3 %.3f um, at most %.1f" $lower_channel $channel_max]
check [near $spine_width $spine $spine_slack] [format "spine %.3f um, target %.0f" $spine_width $spine]

# every cell placed, none in a plain channel
set unplaced 0
set in_channels 0
set spine_area 0.0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        incr unplaced
        continue
    }
    if {[[$inst getMaster] isBlock] || [string match FILLER* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach {upper lower} [list $lane0 $lane1 $lane2 $lane3] {
        if {$y > [lindex $lower 1] && $y < [lindex $upper 0] && [$box xMin] > [[[lindex $lanes 0 1] getBBox] xMin]
            && [$box xMax] < [[[lindex $lanes 0 1] getBBox] xMax]} {
            incr in_channels
        }
    }
    if {$y > $spine_bottom && $y < $spine_top} {
        set spine_area [expr {$spine_area + [microns [$box dx]] * [microns [$box dy]]}]
    }
}
check [expr {$unplaced == 0}] "$unplaced instances unplaced"
check [expr {$in_channels == 0}] "$in_channels cells in the plain channels"

# spine utilisation over its rows
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$y > $spine_bottom && $y < $spine_top} {
        set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
    }
}
set spine_utilisation [expr {$row_area > 0 ? 100.0 * $spine_area / $row_area : 100.0}]
check [expr {$row_area > 0 && $spine_utilisation <= $spine_utilisation_max}] \
    [format "spine utilisation %.1f%% of %.0f um2 of rows, at most %.0f%%" $spine_utilisation $row_area $spine_utilisation_max]

# pins
proc pin_place {bterm} {
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        return {}
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
        [[$box getTechLayer] getName]
}
set west_edge [microns [$die xMin]]
set east_edge [microns [$die xMax]]
set edge_reach 0.5
set misplaced {}
set wrong_layer {}
set sym {}
set soft_off 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set place [pin_place $bterm]
    if {[$bterm getSigType] in {POWER GROUND}} {
        set layers {}
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
        check [expr {"M9" in $layers}] "$name pins on [lsort -unique $layers], M9 among them"
        continue
    }
    if {![llength $place]} {
        lappend misplaced $name
        continue
    }
    lassign $place x y layer
    if {$layer ni $pin_layers} {
        lappend wrong_layer $name
    }
    if {[regexp {^soft([0-3])_(.*)$} $name -> lane pin]} {
        set lane_box [lindex $boxes $lane]
        set inst [lindex $lanes $lane 1]
        set iterm [$inst findITerm soft_$pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            lappend misplaced $name
            continue
        }
        set pin_box [$iterm getBBox]
        set lane_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
        if {abs($x - $west_edge) > $edge_reach || $y < [lindex $lane_box 0] || $y > [lindex $lane_box 1]} {
            lappend misplaced $name
        } elseif {abs($y - $lane_y) > 0.05} {
            incr soft_off
        }
    } elseif {[regexp {^sym([0-3])_(data\[([0-9]+)\]|valid)$} $name -> port field bit]} {
        if {abs($x - $east_edge) > $edge_reach} {
            lappend misplaced $name
        }
        set order [expr {$field eq "valid" ? 100000 : $bit}]
        lappend sym [list $port $order $y]
    } elseif {abs($x - $west_edge) > $edge_reach || $y < $spine_bottom || $y > $spine_top} {
        lappend misplaced $name
    }
}
check [expr {![llength $misplaced]}] \
    "[llength $misplaced] signal pins off their edge or strip [lrange $misplaced 0 4]"
check [expr {![llength $wrong_layer]}] "[llength $wrong_layer] signal pins off $pin_layers [lrange $wrong_layer 0 4]"
check [expr {$soft_off == 0}] "$soft_off soft-bit pins not level with their lane pins"

# symbol pins: north to south by port, then bit, centred on the spine
set sym [lsort -integer -index 0 [lsort -integer -index 1 $sym]]
set falling 1
set previous Inf
set sum 0.0
foreach entry $sym {
    set y [lindex $entry 2]
    if {$y >= $previous} {
        set falling 0
    }
    set previous $y
    set sum [expr {$sum + $y}]
}
set middle [expr {[llength $sym] ? $sum / [llength $sym] : 0}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
check [expr {[llength $sym] && $falling}] "[llength $sym] symbol pins fall from north to south by port then bit"
check [expr {[llength $sym] && abs($middle - $spine_middle) <= 1.0}] \
    [format "symbol pins centred at %.3f um, spine middle %.3f" $middle $spine_middle]

# routing layers
set tech [ord::get_db_tech]
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
check [expr {[list $lowest $highest] eq $signal_layers}] "signal layers $lowest to $highest, [join $signal_layers { to }] wanted"
set supply_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] in $supply_layers} {
                incr supply_wires
            }
        }
    }
}
check [expr {$supply_wires == 0}] "$supply_wires special signal wires on $supply_layers"

finish
