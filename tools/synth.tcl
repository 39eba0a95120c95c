set option [dict create -macro_libs {} -lefs {} -rc {} -blackbox {} -mode func -threads 1 -slvt_max 32 -leak_price 0.04 -effort medium -late_derate {} -stages {} -keep_modules {}]
foreach {key value} $argv {
    if {$key ni {-top -files -sdc -netlist -reports -libs -macro_libs -lefs -rc -blackbox -mode -threads -slvt_max -leak_price -effort -late_derate -stages -keep_modules}} {
        error "synth.tcl: unknown word $key"
    }
    dict set option $key $value
}
foreach key {-top -files -sdc -netlist -reports -libs} {
    if {![dict exists $option $key]} { error "synth.tcl: $key is missing" }
}
dict for {key value} $option { set [string range $key 1 end] $value }
file mkdir $reports
set_thread_count $threads

# libraries
# The standard cells come first, since the first library sets the units (ps, fF).
read_liberty {*}$libs
if {[llength $macro_libs]} { read_liberty {*}$macro_libs }
if {[llength $lefs]} { read_lef {*}$lefs }
if {$rc ne ""} { flow_source $rc }

# cells
# Flip-flops are held to those with a scan twin (DFFHQN to SDFH), which the layout swaps in after the floorplan.
# Clock gates come only from the RTL's own instances, and the smallest cells are left out for pin access.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
set_layout_estimate -figures [list leak_price $leak_price]

# sources
set sources {}
set includes {}
set file_list [open $files r]
foreach line [split [read $file_list] \n] {
    regsub {(//|#).*$} $line {} line
    foreach word $line {
        if {[regexp {^\+incdir\+(.+)$} $word -> folders]} {
            lappend includes {*}[split [string trimright $folders +] +]
        } elseif {[string match -* $word] || [string match +* $word]} {
            error "synth.tcl: $files holds '$word', which this script does not read"
        } else {
            lappend sources $word
        }
    }
}
close $file_list
if {![llength $sources]} { error "synth.tcl: $files names no source" }
set rtl_options [list -top $top]
foreach folder $includes { lappend rtl_options -include $folder }
foreach module $blackbox { lappend rtl_options -blackbox $module }
read_rtl {*}$rtl_options {*}$sources

# Modules named here keep their borders, so that their logic is not merged with the logic around them.
if {[llength $keep_modules]} { set_keep_hierarchy -ports {*}$keep_modules }

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints
set ::SIGNOFF_MODE $mode
read_sdc -read_dir /opt/signoff $sdc

# A late derate above the layout's leaves room for the scan flops' longer setup and for the wires that placement
# draws longer than the estimate.
if {$late_derate ne ""} { set_timing_derate -late -cell_delay $late_derate }

# The inner stages only guide the equivalence checker, and leave the netlist as it is.
if {$stages eq ""} {
    synthesize -effort $effort
} else {
    synthesize -effort $effort -stages $stages
}

# reports
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt
report_self_check > $reports/self_check.txt

# threshold mix
# Macros are left out of the share.
set counts [dict create L 0 R 0 SL 0]
set flops 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        dict incr counts $flavour
        if {[string match SDFH* $master] || [string match DFFHQN* $master]} { incr flops }
    }
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]
set summary [open $reports/threshold.txt w]
puts $summary [format "cells %d\nflops %d\nLVT %d\nRVT %d\nSLVT %d\nslvt_pct %.1f\nlimit_pct %s" \
    $total $flops [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share $slvt_max]
close $summary
puts [format "threshold mix: %d cells, %d flops, SLVT %.1f%% (limit %s%%)" $total $flops $share $slvt_max]
if {$share > $slvt_max} {
    error [format "SLVT cells are %.1f%% of %d, above the limit of %s%%" $share $total $slvt_max]
}

write_netlist $netlist
