# Rising clock arrival at each lane's registers against the top's own, at both corners. A lane's registers see
# the arrival at its clock pin plus the insertion delay that its view gives for the slew there (the midpoint of
# its min and max clock tree paths).

# {index values} of one clock tree path table of the lane's clock pin, read from a view
proc lane_tree_table {view kind} {
    set file [open $view]
    set text [read $file]
    close $file
    if {![regexp {pin\s*\(\s*"?core_clk"?\s*\)\s*\{(.*?)\n    \}} $text -> pin]} {
        error "clock_report: no core_clk pin in $view"
    }
    foreach arc [regexp -all -inline {timing\s*\(\s*\)\s*\{.*?\n      \}} $pin] {
        if {![regexp "timing_type\\s*:\\s*${kind}_clock_tree_path" $arc]} continue
        if {![regexp {cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*(?:index_1\s*\(\s*"([^"]*)"\s*\)\s*;\s*)?values\s*\(\s*"([^"]*)"} \
                $arc -> template index values]} {
            error "clock_report: no rising $kind clock tree path table in $view"
        }
        if {$index eq "" && $template ne "scalar"} {
            regexp -indices "lu_table_template\\s*\\(\\s*$template\\s*\\)" $text at
            regexp -start [lindex $at 1] {index_1\s*\(\s*"([^"]*)"} $text -> index
        }
        return [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
    }
    error "clock_report: the lane's view $view has no $kind clock tree path on core_clk"
}

# linear look-up, held at the ends of the table
proc table_value {table slew} {
    lassign $table index values
    if {[llength $values] == 1} { return [lindex $values 0] }
    if {$slew <= [lindex $index 0]} { return [lindex $values 0] }
    for {set i 1} {$i < [llength $index]} {incr i} {
        set high [lindex $index $i]
        if {$slew <= $high || $i == [llength $index] - 1} {
            set low [lindex $index [expr {$i - 1}]]
            set share [expr {min(1.0, ($slew - $low) / ($high - $low))}]
            return [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
        }
    }
}

# {arrival slew} of the rising clock at a pin, midway between early and late, from the launch clock path
proc clock_at_pin {pin scene} {
    set name [get_full_name $pin]
    with_output_to_variable text {
        report_checks -from $pin -scenes $scene -path_delay max -format full_clock_expanded -fields slew -digits 3
    }
    set late {}
    foreach line [split $text \n] {
        if {[string first "$name (" $line] >= 0 && [regexp {^\s*([\d.]+)\s+-?[\d.]+\s+(-?[\d.]+)\s+\^} $line -> slew time]} {
            set late [list $time $slew]
            break
        }
    }
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\(core_clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early latest] || ![llength $late]} {
        error "clock_report: no rising core_clk arrival at $name in $scene"
    }
    list [expr {($early + $latest) / 2.0}] [lindex $late 1]
}

# Rising arrival at the top's registers and at each lane's registers in one corner:
# {mean M registers {first last} switch {first last} lanes {LANE {pin slew insertion registers offset}}}
proc lane_arrivals {scene} {
    set all {}
    set switch {}
    foreach pin [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
        if {![regexp {\(core_clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} continue
        set time [expr {($early + $late) / 2.0}]
        lappend all $time
        if {[string match u_lane_switch.* [get_full_name $pin]]} { lappend switch $time }
    }
    if {![llength $all]} { error "clock_report: no register of core_clk has a rising arrival in $scene" }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set views [dict create slow $::env(LIBS_SLOW) fast $::env(LIBS_FAST)]
    set view [lsearch -inline [dict get $views $scene] *ifec_lane*]
    set shortest [lane_tree_table $view min]
    set longest [lane_tree_table $view max]
    set lanes {}
    foreach lane [lsort [lmap cell [get_cells -filter "ref_name == ifec_lane" *] { get_full_name $cell }]] {
        lassign [clock_at_pin [get_pins $lane/core_clk] $scene] arrival slew
        set inside [expr {([table_value $shortest $slew] + [table_value $longest $slew]) / 2.0}]
        dict set lanes $lane [list $arrival $slew $inside [expr {$arrival + $inside}] [expr {$arrival + $inside - $mean}]]
    }
    set range [list [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
    set switch_range [expr {[llength $switch] ? [list [tcl::mathfunc::min {*}$switch] [tcl::mathfunc::max {*}$switch]] : {}}]
    dict create mean $mean count [llength $all] registers $range switch $switch_range switch_count [llength $switch] lanes $lanes
}

# {count mean first last} of the rising arrival at a clock's registers in one corner
proc register_spread {clock scene} {
    set times {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
        if {[regexp "\\($clock \\^\\) r (-?\[\\d.\]+):(-?\[\\d.\]+)" $text -> early late]} {
            lappend times [expr {($early + $late) / 2.0}]
        }
    }
    if {![llength $times]} { error "clock_report: no register of $clock has a rising arrival in $scene" }
    list [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

proc clock_report {file} {
    set out [open $file w]
    foreach scene {slow fast} {
        lassign [register_spread hclk $scene] count mean first last
        puts $out [format "%s: %d hclk registers, mean %.1f ps, from %.1f to %.1f" $scene $count $mean $first $last]
        set found [lane_arrivals $scene]
        set mean [dict get $found mean]
        lassign [dict get $found registers] first last
        puts $out [format "%s: %d top registers, mean %.1f ps, from %.1f to %.1f" $scene [dict get $found count] $mean $first $last]
        if {[dict get $found switch_count]} {
            lassign [dict get $found switch] first last
            puts $out [format "%s: %d switch registers from %.1f to %.1f ps, %+.1f to %+.1f from the mean" $scene \
                [dict get $found switch_count] $first $last [expr {$first - $mean}] [expr {$last - $mean}]]
        }
        dict for {lane figures} [dict get $found lanes] {
            lassign $figures arrival slew inside registers offset
            puts $out [format "%s: %s clock pin %.1f ps (slew %.1f), insertion %.1f, registers %.1f, %+.1f from the mean" \
                $scene $lane $arrival $slew $inside $registers $offset]
        }
    }
    close $out
}

# A lane whose registers see the clock earlier than the top's mean at SS gets a delay cell ahead of the
# buffer that drives its spur, in the size that comes nearest the mean, and another in series while one is
# not enough and the next comes nearer. The spur keeps its strong driver, so the edge at the lane's pin stays
# sharp. The tree builder balances a lane by the late end of its insertion delay and on estimated wires, so
# the lanes come out early once the spurs are routed. A lane that is late is left as it is.
proc balance_lanes {estimate cells tolerance} {
    set block [ord::get_db_block]
    foreach lane [dict keys [dict get [lane_arrivals slow] lanes]] {
        for {set stage 1} {$stage <= 3} {incr stage} {
            set offset [lindex [dict get [lane_arrivals slow] lanes $lane] 4]
            if {$offset >= -$tolerance} break
            set spur [[[$block findInst $lane] findITerm core_clk] getNet]
            set driver [[$spur getFirstOutput] getInst]
            if {[llength [$spur getITerms]] != 2 || [[$driver getMaster] getName] ni [lmap cell [get_lib_cells BUF*] { get_name $cell }]} {
                error "balance_lanes: the spur of $lane is not a buffer driving the lane alone"
            }
            set name [string map {u_ {}} $lane]_clock_delay_$stage
            set instance [insert_buffer -buffer_cell [lindex $cells 0] -load_pins [get_pins [$driver getName]/A] \
                -buffer_name $name -net_name ${name}_net]
            set delay [$block findInst [get_full_name $instance]]
            [[$delay findITerm Y] getNet] setNonDefaultRule [[[$delay findITerm A] getNet] getNonDefaultRule]
            set best {}
            foreach master $cells {
                replace_cell $instance $master
                estimate_parasitics $estimate
                set now [lindex [dict get [lane_arrivals slow] lanes $lane] 4]
                if {$best eq {} || abs($now) < abs([lindex $best 1])} { set best [list $master $now] }
            }
            if {abs([lindex $best 1]) >= abs($offset)} {
                remove_buffers $instance
                estimate_parasitics $estimate
                puts [format "balance_lanes: %s %+.1f ps from the mean, and no further delay cell comes nearer" $lane $offset]
                break
            }
            replace_cell $instance [lindex $best 0]
            set_dont_touch $instance
            estimate_parasitics $estimate
            puts [format "balance_lanes: %s %+.1f ps from the mean, %s ahead of its spur gives %+.1f" $lane $offset \
                [lindex $best 0] [lindex $best 1]]
        }
    }
}
