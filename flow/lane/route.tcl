source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal M2-M6 -clock M4-M6
detailed_route -output_drc $reports/$step.drc.rpt -verbose 1

# timing repair on extracted wires, where the router offers it
if {[llength [info commands lane_repair_routed]]} { lane_repair_routed $::lane_setup_margin }

# Violations left by the router are counted from a fresh check of the finished wires.
detailed_route -check_only -output_drc $reports/$step.check.rpt
set report [open $reports/$step.check.rpt r]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
set summary [open $reports/$step.drc.txt w]
puts $summary "violations $violations"
close $summary
puts "route: $violations violations after routing"

write_db $env(LANE_DIR)/$step.odb
write_def $env(LANE_DIR)/$step.def
