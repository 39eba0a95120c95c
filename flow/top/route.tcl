source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $signal_layers -clock M4-M7
set route_options [list -output_drc $reports/$step.drc.rpt -verbose 1]
if {[llength [info commands top_detailed_route]]} { top_detailed_route $route_options } else { detailed_route {*}$route_options }

# Violations are counted from a fresh check of the finished wires, where the router offers one.
set check $reports/$step.drc.rpt
if {[llength [info commands top_route_check]]} {
    set check $reports/$step.check.rpt
    top_route_check $check
}
set file [open $check]
set violations [llength [regexp -all -inline {violation type} [read $file]]]
close $file
puts "route: $violations violations after routing"
set summary [open $reports/$step.violations.txt w]
puts $summary "violations $violations"
close $summary

save_step
