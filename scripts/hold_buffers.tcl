# The top is read with its own scripts, and its lanes take the place of the lane's register files.
set top [expr {[info exists env(HOLD_LEVEL)] && $env(HOLD_LEVEL) eq "top"}]
if {$top} {
    source [file join [file dirname [info script]] .. flow top load.tcl]
    set database $env(TOP_INPUT)
    set macro lane
} else {
    source [file join [file dirname [info script]] .. flow lane load.tcl]
    set database $env(LANE_INPUT)
    set macro sram
}

# parasitics
# The final database is read with its own extraction, one file a corner or one for both. Earlier ones are
# estimated from placement.
if {[info exists env(HOLD_SPEF)] && $env(HOLD_SPEF) ne ""} {
    set files $env(HOLD_SPEF)
    if {[llength $files] == 1} { lappend files [lindex $files 0] }
    foreach corner {slow fast} file $files { read_spef -corner $corner $file }
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]

# hold buffers
# repair_timing -hold names every buffer that it inserts hold<N>, the recovery stage names its own hold cells the
# same way, and no other step of the flow uses that prefix.
set buffers [dict create]
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    if {![regexp {^hold\d+$} [$inst getName]]} {
        error "hold_buffers: [$inst getName] starts like a hold buffer but is not named hold<N>"
    }
    dict set buffers [$inst getName] $inst
}

# count against the stage logs up to this database
# The recovery stage takes out buffers that are not needed and may insert others, by the repair or by hand.
# Its "recover: inserted" line counts every cell that the stage added, the repair's among them, so where a log
# has that line the repair's own lines in it are not added again.
set stage [file rootname [file tail $database]]
set inserted 0
set removed 0
set logs {}
foreach log [lsort [glob -nocomplain -directory $env(HOLD_LOGS) {[0-9]_*.log}]] {
    if {[string compare [file rootname [file tail $log]] $stage] > 0} continue
    set file [open $log]
    set text [read $file]
    close $file
    set repaired 0
    foreach {line count} [regexp -all -inline {Inserted (\d+) hold buffers} $text] { incr repaired $count }
    set recovered [regexp -all -inline {recover: inserted (\d+) hold cells} $text]
    if {$recovered eq {}} {
        incr inserted $repaired
    } else {
        set added [tcl::mathop::+ {*}[lmap {line count} $recovered { set count }]]
        if {$added < $repaired} {
            error "hold_buffers: [file tail $log] says the recovery inserted $added hold cells, fewer than its\
                repair's $repaired"
        }
        incr inserted $added
    }
    foreach {line count} [regexp -all -inline {recover: removed (\d+) hold buffers} $text] { incr removed $count }
    lappend logs [file tail $log]
}
if {$logs eq {}} { error "hold_buffers: no stage logs up to $stage in $env(HOLD_LOGS)" }
if {$removed > $inserted} {
    error "hold_buffers: the logs up to $stage remove $removed hold buffers, but insert only $inserted"
}
set logged [expr {$inserted - $removed}]
if {[dict size $buffers] > $logged} {
    error "hold_buffers: [dict size $buffers] cells are named hold<N>, but the logs leave $logged hold buffers\
        ($inserted inserted, $removed removed)"
}

# leaf driver and clock gate of every clock pin
set tree [dict create]
set clock_ports [lsort -unique [concat {*}[lmap clock [all_clocks] { lmap port [get_property $clock sources] { get_full_name $port } }]]]
set queue [lmap port $clock_ports { list [[$block findBTerm $port] getNet] none $port }]
while {$queue ne {}} {
    set queue [lassign $queue entry]
    lassign $entry net gate port
    set driver [$net getFirstOutput]
    set leaf [expr {$driver eq "NULL" ? $port : [[$driver getInst] getName]}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV)} $master]} {
            lappend queue [list [[$inst getFirstOutput] getNet] $gate $port]
            continue
        }
        if {[string match ICG* $master]} {
            lappend queue [list [[$inst getFirstOutput] getNet] [$inst getName] $port]
        }
        set pin [sta::db_to_sta_pin $iterm]
        dict lappend tree [$inst getName] [list $pin $leaf $gate [get_property $pin arrival_min_rise]]
    }
}

# registers on a port, through buffers and inverters alone
# Scan enable reaches every flop through its buffer tree, so only data pins count.
set port_registers [dict create]
set queue {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getNet] ne "NULL" && [$bterm getName] ni $clock_ports} {
        lappend queue [list [$bterm getNet] [$bterm getIoType]]
    }
}
while {$queue ne {}} {
    set queue [lassign $queue entry]
    lassign $entry net direction
    if {$direction eq "INPUT"} {
        set iterms [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    } else {
        set iterms [lsearch -all -inline -not [list [$net getFirstOutput]] NULL]
    }
    foreach iterm $iterms {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master] || [dict exists $buffers [$inst getName]]} {
            set next [expr {$direction eq "INPUT" ? [$inst getFirstOutput] : [$inst findITerm A]}]
            lappend queue [list [$next getNet] $direction]
        } elseif {[dict exists $tree [$inst getName]] && [[$iterm getMTerm] getName] ni {SE CLK}} {
            dict set port_registers [$inst getName] 1
        }
    }
}

# sinks of each hold buffer, and the driver ahead of each chain
set sinks [dict create]
set drivers [dict create]
dict for {name inst} $buffers {
    set net [[$inst getFirstOutput] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $buffers [[$iterm getInst] getName]]} {
            lappend loads [sta::db_to_sta_pin $iterm]
        }
    }
    foreach bterm [$net getBTerms] { lappend loads [sta::find_pin [$bterm getName]] }
    dict set sinks $name $loads

    set input [[$inst findITerm A] getNet]
    set driver [$input getFirstOutput]
    if {$driver ne "NULL" && [dict exists $buffers [[$driver getInst] getName]]} continue
    dict set drivers $name [expr {$driver ne "NULL" ? [[$driver getInst] getName] : [[lindex [$input getBTerms] 0] getName]}]
}

proc downstream {name} {
    set below [list $name]
    set loads [dict get $::sinks $name]
    foreach iterm [[[[dict get $::buffers $name] getFirstOutput] getNet] getITerms] {
        set next [[$iterm getInst] getName]
        if {[$iterm isInputSignal] && [dict exists $::buffers $next]} {
            lassign [downstream $next] more further
            lappend below {*}$more
            lappend loads {*}$further
        }
    }
    list $below $loads
}

# delay of the hold buffers on a path, wires between them included
proc buffer_delay {end} {
    set delay 0.0
    set previous {"" 0 0}
    foreach point [$end points] {
        set inst [[$point pin] instance]
        set here [expr {$inst ne "NULL" && [string match hold* [get_full_name $inst]]}]
        if {$here && ([lindex $previous 2] || [get_property [$point pin] direction] eq "output")} {
            set delay [expr {$delay + ([$point arrival] - [lindex $previous 1]) * 1e12}]
        }
        set previous [list $point [$point arrival] $here]
    }
    return $delay
}

# worst hold path through every sink, at FF and at SS
set margin 5
set enabled [expr {[info exists env(HOLD_CLASSES)] ? $env(HOLD_CLASSES) : [list $macro scan port functional]}]

# Sinks with no path in func are timed again in shift, where scan_en is a timed input (the top repairs hold
# in shift too).
set paths [dict create]
set all_pins [lsort -unique [concat {*}[dict values $sinks]]]
foreach mode {func shift} {
    if {$mode eq "shift"} {
        set all_pins [lmap pin $all_pins { expr {[dict get $paths [get_full_name $pin] class] eq "unclassified" ? $pin : [continue]} }]
        if {$all_pins eq {}} break
        unset_case_analysis [get_ports scan_en]
        set ::SIGNOFF_MODE shift
        read_sdc [expr {$top ? $env(TOP_SDC) : $env(LANE_SDC)}]
        set_propagated_clock [all_clocks]
    }
    foreach pin $all_pins {
        set key [get_full_name $pin]
        if {$mode eq "func" && [dict exists $paths $key]} continue
        set end [lindex [find_timing_paths -path_delay min -through $pin -scenes fast -group_path_count 1] 0]
        set slow [lindex [find_timing_paths -path_delay min -through $pin -scenes slow -group_path_count 1] 0]
        if {$end eq "" || $slow eq ""} {
            dict set paths $key [dict create class unclassified endpoint none]
            continue
        }
        set start [$end startpoint]
        set stop [$end pin]
        set start_cell [expr {[$start is_top_level_port] ? "" : [sta::sta_to_db_inst [$start instance]]}]
        set stop_cell [expr {[$stop is_top_level_port] ? "" : [sta::sta_to_db_inst [$stop instance]]}]
        set start_name [expr {$start_cell eq "" ? "" : [$start_cell getName]}]
        set stop_name [expr {$stop_cell eq "" ? "" : [$stop_cell getName]}]

        # the first class that fits, in this order
        set fits [dict create \
            $macro [expr {$stop_cell ne "" && [[$stop_cell getMaster] isBlock]}] \
            scan [expr {$stop_cell ne "" && [get_property $stop lib_pin_name] eq "SI"}] \
            port [expr {$start_cell eq "" || $stop_cell eq "" || [dict exists $port_registers $start_name] \
                || [dict exists $port_registers $stop_name]}] \
            functional [expr {[dict exists $tree $start_name] && [dict exists $tree $stop_name] \
                && ![[$stop_cell getMaster] isBlock]}]]
        set class unclassified
        foreach candidate [list $macro scan port functional] {
            if {$candidate in $enabled && [dict get $fits $candidate]} {
                set class $candidate
                break
            }
        }
        set slack [expr {[$end slack] * 1e12}]
        set delay [buffer_delay $end]
        set record [dict create class $class start [get_full_name $start] endpoint [get_full_name $stop] \
            slack $slack delay $delay unbuffered [expr {$slack - $delay}] \
            slow_unbuffered [expr {[$slow slack] * 1e12 - [buffer_delay $slow]}] \
            launch_leaf port launch_gate port capture_leaf port capture_gate port]

        # launch and capture clocks
        # A port launches at its reference arrival plus the minimum input delay. A macro has a clock pin for
        # each of its ports, so the launch is the one with an arc to the start pin.
        if {[dict exists $tree $start_name]} {
            set launch [lindex [dict get $tree $start_name] 0]
            foreach clock [dict get $tree $start_name] {
                if {[llength [get_timing_edges -from [lindex $clock 0] -to $start]]} { set launch $clock }
            }
            dict set record launch_leaf [lindex $launch 1]
            dict set record launch_gate [lindex $launch 2]
            set launch_arrival [lindex $launch 3]
        } else {
            set launch_arrival [expr {[[lindex [$end points] 0] arrival] * 1e12}]
        }
        dict set record skew [expr {[$end target_clk_arrival] * 1e12 - $launch_arrival}]
        dict set record crpr [expr {[$end check_crpr] * 1e12}]
        if {[dict exists $tree $stop_name]} {
            set capture [lsearch -inline -index 0 [dict get $tree $stop_name] [[$end target_clk_path] pin]]
            dict set record capture_leaf [lindex $capture 1]
            dict set record capture_gate [lindex $capture 2]
            if {[dict exists $tree $start_name]} { dict set record tree_skew [expr {[lindex $capture 3] - $launch_arrival}] }
        }

        # cause
        # Skew counts as the cause where the path misses the margin without its buffers and would meet it with
        # both clocks at the same time. The tree's own share is the difference of the early arrivals, and the
        # rest is the derate on the part of the tree that the two clocks do not share.
        set unbuffered [dict get $record unbuffered]
        if {$unbuffered >= $margin} {
            dict set record cause [expr {[dict get $record slow_unbuffered] >= $margin ? "met" : "slow"}]
        } elseif {[dict exists $record tree_skew] && $unbuffered + [dict get $record tree_skew] >= $margin} {
            dict set record cause tree
        } elseif {$unbuffered + [dict get $record skew] + [dict get $record crpr] >= $margin} {
            dict set record cause [expr {[dict exists $record tree_skew] ? "derate" : "reference"}]
        } else {
            dict set record cause short
        }
        dict set paths $key $record
    }
}

# Each buffer takes the first class among the paths that it serves, and the cause of the worst of them.
set order [list $macro scan port functional unclassified]
set causes {tree derate reference short slow met}
set chosen [dict create]
set chains [dict create]
dict for {name inst} $buffers {
    lassign [downstream $name] below loads
    set best unclassified
    set worst ""
    foreach pin $loads {
        set record [dict get $paths [get_full_name $pin]]
        set class [dict get $record class]
        if {[lsearch $order $class] < [lsearch $order $best]} {
            set best $class
            set worst $record
        } elseif {$class eq $best && $class ne "unclassified" && [dict get $record unbuffered] < [dict get $worst unbuffered]} {
            set worst $record
        }
    }
    dict set chosen $name [list $best [expr {$worst eq "" ? "none" : [dict get $worst cause]}]]
    if {[dict exists $drivers $name]} {
        dict set chains $name [list $best [llength $below] [dict exists $tree [dict get $drivers $name]]]
    }
}

proc quantiles {values {shares {0 0.1 0.5 0.9 1}}} {
    if {$values eq {}} { return - }
    set sorted [lsort -real $values]
    set last [expr {[llength $sorted] - 1}]
    join [lmap share $shares { format %.1f [lindex $sorted [expr {int(round($share * $last))}]] }] /
}
proc mean {values} {
    if {$values eq {}} { return - }
    format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# report
set report [open $reports/$step.txt w]
puts $report "database $database"
puts $report "parasitics [expr {[info exists env(HOLD_SPEF)] && $env(HOLD_SPEF) ne {} ? $env(HOLD_SPEF) : {estimated from placement}}]"
puts $report "hold buffers [dict size $buffers], against $logged left by the logs up to $stage ($inserted inserted,\
    $removed removed by recovery; [join $logs {, }])"
puts $report "chains [dict size $chains], longest [tcl::mathfunc::max 0 {*}[lmap chain [dict values $chains] { lindex $chain 1 }]] buffers"
puts $report "hold margin $margin ps, times at FF in ps"
puts $report ""
puts $report [format "%-13s %7s %6s %8s %9s %7s %7s %9s %7s %7s %7s" class buffers chains "from reg" endpoints {*}$causes]
set endpoints [dict create]
foreach class $order {
    set members [lmap {name entry} $chosen { expr {[lindex $entry 0] eq $class ? [lindex $entry 1] : [continue]} }]
    set owned [lsearch -all -inline -index 0 [dict values $chains] $class]
    dict set endpoints $class [dict create]
    dict for {key record} $paths {
        if {[dict get $record class] eq $class} { dict set endpoints $class [dict get $record endpoint] $record }
    }
    puts $report [format "%-13s %7d %6d %8d %9d %7d %7d %9d %7d %7d %7d" $class [llength $members] [llength $owned] \
        [llength [lsearch -all -index 2 $owned 1]] [dict size [dict get $endpoints $class]] \
        {*}[lmap cause $causes { llength [lsearch -all $members $cause] }]]
}
puts $report ""
puts $report "Each buffer is counted under the worst path that it serves. The path is put down to tree skew where its"
puts $report "slack without the buffers misses the margin and the early clock arrivals alone make the difference, to"
puts $report "derate where the late capture and early launch arrivals after CRPR do, to the port's reference arrival"
puts $report "where they do on a port path, and is short where zero skew would still miss. slow is needed at SS alone"
puts $report "and met meets the margin at both corners without the buffers on this database."

# distributions over the endpoints
puts $report ""
puts $report [format "%-13s %-30s %-18s %6s %6s %6s %-18s" class "skew min/p10/p50/p90/max" "tree p10/p50/p90" \
    "CRPR" late "other" "without p10/p50/p90"]
foreach class $order {
    set records [dict values [dict get $endpoints $class]]
    set skews [lmap record $records { expr {[dict exists $record skew] ? [dict get $record skew] : [continue]} }]
    set trees [lmap record $records { expr {[dict exists $record tree_skew] ? [dict get $record tree_skew] : [continue]} }]
    set crprs [lmap record $records { expr {[dict exists $record crpr] ? [dict get $record crpr] : [continue]} }]
    set late [llength [lmap record $records { expr {[dict exists $record skew] \
        && [dict get $record skew] + [dict get $record crpr] > 0 ? 1 : [continue]} }]]
    set other [llength [lmap record $records { expr {[dict exists $record launch_leaf] \
        && [dict get $record launch_leaf] ne [dict get $record capture_leaf] ? 1 : [continue]} }]]
    set unbuffered [lmap record $records { expr {[dict exists $record unbuffered] ? [dict get $record unbuffered] : [continue]} }]
    puts $report [format "%-13s %-30s %-18s %6s %6d %6d %-18s" $class [quantiles $skews] [quantiles $trees {0.1 0.5 0.9}] \
        [quantiles $crprs 0.5] $late $other [quantiles $unbuffered {0.1 0.5 0.9}]]
}
puts $report ""
puts $report "skew is the capture clock's late arrival minus the launch clock's early arrival, tree the same with both"
puts $report "early, CRPR the median credit, late the endpoints whose capture clock is late after CRPR, other those"
puts $report "whose launch and capture registers hang on different leaf drivers, without the slack without the buffers."

# skew by the clock gates above launch and capture
puts $report ""
puts $report [format "%-13s %-44s %-10s %9s %9s %9s" class "launch gate > capture gate" leaf endpoints skew tree]
foreach class $order {
    set groups [dict create]
    foreach record [dict values [dict get $endpoints $class]] {
        if {![dict exists $record tree_skew]} continue
        set group [list "[dict get $record launch_gate] > [dict get $record capture_gate]" \
            [expr {[dict get $record launch_leaf] eq [dict get $record capture_leaf] ? "same" : "other"}]]
        dict lappend groups $group [list [dict get $record skew] [dict get $record tree_skew]]
    }
    foreach group [lsort [dict keys $groups]] {
        set values [dict get $groups $group]
        puts $report [format "%-13s %-44s %-10s %9d %9s %9s" $class {*}$group [llength $values] \
            [mean [lmap value $values { lindex $value 0 }]] [mean [lmap value $values { lindex $value 1 }]]]
    }
}

# port paths by port
puts $report ""
puts $report [format "%-13s %-24s %9s %-18s" class port endpoints "without p10/p50/p90"]
set ports [dict create]
foreach record [dict values [dict get $endpoints port]] {
    foreach pin [list [dict get $record start] [dict get $record endpoint]] {
        if {[string first / $pin] < 0} { dict lappend ports [regsub {\[\d+\]$} $pin {[*]}] [dict get $record unbuffered] }
    }
}
foreach port [lsort [dict keys $ports]] {
    puts $report [format "%-13s %-24s %9d %-18s" port $port [llength [dict get $ports $port]] \
        [quantiles [dict get $ports $port] {0.1 0.5 0.9}]]
}

# clock arrival by branch
puts $report ""
puts $report [format "%-56s %6s %-32s" "clock pins, early arrival at FF" pins "min/p10/p50/p90/max"]
set branches [dict create]
dict for {name clocks} $tree {
    foreach clock $clocks {
        lassign $clock pin leaf gate arrival
        set kind [get_property [$pin instance] ref_name]
        set kind [expr {[string match ICG* $kind] ? "clock gate" : [string match SDF* $kind] ? "register" \
            : "$kind [get_property $pin lib_pin_name]"}]
        dict lappend branches "$kind behind $gate" $arrival
    }
}
foreach branch [lsort [dict keys $branches]] {
    puts $report [format "%-56s %6d %-32s" $branch [llength [dict get $branches $branch]] [quantiles [dict get $branches $branch]]]
}

# buffers that fit no class
set strays [lmap {name entry} $chosen { expr {[lindex $entry 0] eq "unclassified" ? $name : [continue]} }]
if {$strays ne {}} {
    puts $report ""
    puts $report "unclassified: [lrange $strays 0 19]"
}
close $report

# one line a sink, and one a buffer
set fields {class start endpoint slack delay unbuffered slow_unbuffered skew tree_skew crpr cause launch_leaf \
    launch_gate capture_leaf capture_gate}
set table [open $reports/$step.sinks.tsv w]
puts $table [join [concat sink $fields] \t]
dict for {key record} $paths {
    puts $table [join [concat [list $key] [lmap field $fields { expr {[dict exists $record $field] ? [dict get $record $field] : "-"} }]] \t]
}
close $table

set table [open $reports/$step.buffers.tsv w]
puts $table [join {buffer class cause} \t]
dict for {name entry} $chosen { puts $table [join [concat [list $name] $entry] \t] }
close $table

puts "hold_buffers: [dict size $buffers] hold buffers, report in $reports/$step.txt"
if {$strays ne {}} { error "hold_buffers: [llength $strays] hold buffers fit no class, first [lindex $strays 0]" }
