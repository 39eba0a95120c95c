# earliest soft bit at each lane's pins against the mean early clock arrival at that lane's registers, at FF
source [file join [file dirname [info script]] flat_load.tcl]
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $env(TOP_SDC)
set_propagated_clock [all_clocks]

set clock_pins [all_registers -clock_pins]
set out [open $env(SOFT_OUT) w]
puts $out [format "%-8s %9s %12s %12s %12s %12s" lane registers "clock (ps)" "soft min" "soft p50" "lane minimum"]
foreach lane $lanes {
    set early [lmap pin $clock_pins { expr {[string match $lane/* [get_full_name $pin]] ? [get_property $pin arrival_min_rise] : [continue]} }]
    if {[llength $early] < 1000} { error "soft_arrivals: [llength $early] registers in $lane" }
    set mean [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
    set pins [get_pins [list $lane/soft_data* $lane/soft_valid $lane/soft_start]]
    if {[llength $pins] != 642} { error "soft_arrivals: [llength $pins] soft pins on $lane, 642 expected" }
    set arrivals [lsort -real [lmap pin $pins { expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])} }]]
    puts $out [format "%-8s %9d %12.1f %12.1f %12.1f %12.1f" $lane [llength $early] $mean [lindex $arrivals 0] \
        [lindex $arrivals [expr {[llength $arrivals] / 2}]] [expr {[lindex $arrivals 0] - $mean}]]
}
close $out
