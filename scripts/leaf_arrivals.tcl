set corner $env(FLAT_CORNER)
set clock $env(LEAF_CLOCK)
foreach input [list $env(LANE_NETLIST) $env(TOP_NETLIST) $env(LANE_SPEF) $env(TOP_SPEF) $env(TOP_SDC) $env(SRAM_LIB) {*}$env(FLAT_LIBS)] {
    if {![file exists $input]} { error "leaf_arrivals: $input does not exist" }
}

source [file join [file dirname [info script]] flat_load.tcl]

# func mode behind the built trees
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $env(TOP_SDC)
set_propagated_clock [all_clocks]

# rising clock arrival at every sink of the leaf, early and late
set net [get_nets -quiet $env(LEAF_NET)]
if {[llength $net] != 1} { error "leaf_arrivals: no net $env(LEAF_NET)" }
set arrivals {}
foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set sink [get_full_name [get_cells -of_objects $pin]]/[get_name $pin]
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (-?\[\\d.\]+):(-?\[\\d.\]+)" $text -> early late]} {
        error "leaf_arrivals: no rising $clock arrival at $sink: $text"
    }
    dict set arrivals $sink [list $early $late]
}
if {![dict size $arrivals]} { error "leaf_arrivals: $env(LEAF_NET) has no sinks" }
set file [open $env(LEAF_OUT) w]
dict for {sink times} $arrivals { puts $file [list $sink {*}$times] }
close $file
puts "[dict size $arrivals] sinks of $env(LEAF_NET) at $corner: $env(LEAF_OUT)"

if {![info exists env(LEAF_BEFORE)] || $env(LEAF_BEFORE) eq ""} { exit }

# against the layout before the change
# Only the sinks of the instances in LEAF_NEW may appear, and no other sink may move by more than LEAF_LIMIT.
set before {}
set file [open $env(LEAF_BEFORE) r]
foreach line [split [read $file] \n] {
    if {$line eq ""} continue
    if {[llength $line] != 3 || ![string is double [lindex $line 1]] || ![string is double [lindex $line 2]]} {
        error "leaf_arrivals: cannot read '$line' in $env(LEAF_BEFORE)"
    }
    dict set before [lindex $line 0] [lrange $line 1 2]
}
close $file
if {![dict size $before]} { error "leaf_arrivals: $env(LEAF_BEFORE) holds no sink" }

set limit $env(LEAF_LIMIT)
set new_sinks {}
foreach instance $env(LEAF_NEW) {
    set found 0
    foreach sink [dict keys $arrivals] {
        if {[string first $instance/ $sink] == 0} {
            lappend new_sinks $sink
            incr found
        }
    }
    if {!$found} { error "leaf_arrivals: $instance has no pin on $env(LEAF_NET)" }
}
set rows [list [format "%-56s %17s %17s %9s" sink "before early:late" "after early:late" change]]
set faults 0
foreach sink [lsort -unique [concat [dict keys $before] [dict keys $arrivals]]] {
    set old [expr {[dict exists $before $sink] ? [join [dict get $before $sink] :] : "-"}]
    set now [expr {[dict exists $arrivals $sink] ? [join [dict get $arrivals $sink] :] : "-"}]
    if {$sink in $new_sinks && ![dict exists $before $sink]} {
        set change new
    } elseif {![dict exists $before $sink] || ![dict exists $arrivals $sink]} {
        set change [expr {[dict exists $before $sink] ? "lost" : "added"}]
        incr faults
    } else {
        lassign [dict get $before $sink] early_before late_before
        lassign [dict get $arrivals $sink] early late
        set moved [expr {max(abs($early - $early_before), abs($late - $late_before))}]
        set change [format %.3f $moved]
        if {$moved > $limit} {
            append change " over"
            incr faults
        }
    }
    lappend rows [format "%-56s %17s %17s %9s" $sink $old $now $change]
}
if {$faults} {
    lappend rows "FAIL $faults sinks of $env(LEAF_NET) at $corner moved by more than $limit ps, came or went"
} else {
    lappend rows "pass no sink of $env(LEAF_NET) at $corner moved by more than $limit ps, [llength $new_sinks] new"
}
set file [open $env(LEAF_REPORT) w]
puts $file [join $rows \n]
close $file
puts [join $rows \n]
if {$faults} { error "leaf_arrivals: [lindex $rows end]" }
