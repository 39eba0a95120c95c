set mode $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
set out $env(FLAT_OUT)
foreach input [list $env(LANE_NETLIST) $env(TOP_NETLIST) $env(LANE_SPEF) $env(TOP_SPEF) $env(TOP_SDC) $env(SRAM_LIB) {*}$env(FLAT_LIBS)] {
    if {![file exists $input]} { error "flat_timing: $input does not exist" }
}
file mkdir $out
set name ${mode}_$corner
set report $out/$name.rpt
file delete $report
set summary {}
set prefix $env(FLAT_PREFIX)
proc figure {key value} {
    lappend ::summary [format "%s-%s-%s-%s %.1f" $::prefix $::mode $::corner $key $value]
}

source [file join [file dirname [info script]] flat_load.tcl]

# lanes hold the lane's netlist
foreach lane $lanes {
    set cells [llength [get_cells $lane/*]]
    set srams [llength [get_cells -filter "ref_name == fakeregfile_128x64" $lane/*]]
    if {$cells < 1000 || $srams != 3} { error "flat_timing: $lane holds $cells cells and $srams SRAMs, so it is not the lane's netlist" }
    puts "$lane: $cells cells, $srams SRAMs"
}

# A driver without parasitics is fine only where nothing listens.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "Found *" $line]} continue
    set object [get_pins -quiet $line]
    if {![llength $object]} { set object [get_ports -quiet $line] }
    if {![llength $object]} { error "flat_timing: cannot read the annotation report line '$line'" }
    set net [get_nets -quiet -of_objects $object]
    if {![llength $net]} continue
    with_output_to_variable text { report_net $net }
    if {![regexp {Number of loads: (\d+)} $text -> loads]} { error "flat_timing: no load count for $line" }
    if {$loads > 0} { lappend unannotated $line }
}
figure unannotated [llength $unannotated]
foreach driver [lrange $unannotated 0 9] { puts "no parasitics on the loaded net of $driver" }

# constraints behind the built trees
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $env(TOP_SDC)
set_propagated_clock [all_clocks]

# The register file has a typical view only, so its delays take 10% either way, as in the partition's own
# constraints, which the flat run does not read.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# whole design
set sides [expr {$corner eq "SS" ? {max min} : {min}}]
foreach side $sides {
    set kind [dict get {max setup min hold} $side]
    figure $kind [worst_slack -$side]
    figure $kind-tns [total_negative_slack -$side]
    report_checks -path_delay $side -format full_clock_expanded -fields {cap slew net} -digits 1 >> $report
}

# paths across the lane boundary
foreach lane $lanes {
    set index [string index $lane end]
    set inputs {}
    foreach pin [get_pins -filter "direction == input" $lane/*] {
        if {[get_name $pin] ne "core_clk"} { lappend inputs $pin }
    }
    set outputs [get_pins -filter "direction == output" $lane/*]
    foreach side $sides {
        set kind [dict get {max setup min hold} $side]
        foreach direction {in out} pins [list $inputs $outputs] {
            set ends [find_timing_paths -through $pins -path_delay $side -sort_by_slack]
            if {![llength $ends]} { error "flat_timing: no $kind path through the $direction pins of $lane" }
            figure $kind-lane$index-$direction [get_property [lindex $ends 0] slack]
            report_checks -through $pins -path_delay $side -format full_clock_expanded -fields {cap slew net} \
                -digits 1 >> $report
        }
    }
}

# clock arrival at the port registers
proc clock_pins {cells} {
    set pins {}
    set others {}
    foreach cell $cells {
        set pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
        if {[llength $pin] == 1} {
            lappend pins $pin
        } else {
            lappend others [get_full_name $cell]
        }
    }
    if {[llength $others]} { puts "not registers, left out: $others" }
    return $pins
}
proc arrivals {group pins} {
    if {![llength $pins]} { error "flat_timing: no registers in group $group" }
    set early {}
    set late {}
    set middle {}
    foreach pin $pins {
        with_output_to_variable text { report_arrival -digits 3 $pin }
        if {![regexp {\(core_clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> first last]} {
            error "flat_timing: no rising core_clk arrival at [get_full_name $pin]: $text"
        }
        lappend early $first
        lappend late $last
        lappend middle [expr {($first + $last) / 2.0}]
    }
    figure clock-$group-count [llength $pins]
    figure clock-$group-min [tcl::mathfunc::min {*}$early]
    figure clock-$group-max [tcl::mathfunc::max {*}$late]
    figure clock-$group-mean [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]
    figure clock-$group-middle-min [tcl::mathfunc::min {*}$middle]
    figure clock-$group-middle-max [tcl::mathfunc::max {*}$middle]
}
foreach lane $lanes {
    set index [string index $lane end]
    set capture [get_fanout -from [get_pins [list $lane/soft_data\[*\] $lane/soft_valid $lane/soft_start]] -endpoints_only -only_cells]
    arrivals lane$index-inputs [clock_pins $capture]
    set launch [get_fanin -to [get_pins [list $lane/sym_data\[*\] $lane/sym_valid]] -startpoints_only -only_cells]
    arrivals lane$index-outputs [clock_pins $launch]
}
arrivals switch [clock_pins [get_fanin -to [get_ports {sym*_data[*] sym*_valid}] -startpoints_only -only_cells]]
report_clock_latency -clock core_clk -digits 1 >> $report

set file [open $out/$name.summary w]
puts $file [join $summary \n]
close $file
puts [join $summary \n]
