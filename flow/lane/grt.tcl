source [file join [file dirname [info script]] load.tcl]

# Signals stay on M2 to M6 and the tree on M4 to M6; M1 carries only the rails and the cells' own pins.
set_routing_layers -signal M2-M6 -clock M4-M6

global_route -congestion_report_file $reports/$step.congestion.rpt -verbose

# repair on the global routes, whose nets are routed again at the end
estimate_parasitics -global_routing
global_route -start_incremental
if {[llength [info commands lane_repair_design]]} { lane_repair_design } else { repair_design }
repair_timing -setup -setup_margin $::lane_setup_margin
lane_repair_hold 5

# hold in shift
# scan_en is held low in func, so its own paths to the scan flops and clock gates are timed only in shift. The
# shift constraints are read for one more hold repair, then func again. Constraints read later add to the
# earlier ones, so the case analysis on scan_en is taken off first.
unset_case_analysis [get_ports scan_en]
set ::SIGNOFF_MODE shift
read_sdc $env(LANE_SDC)
set_propagated_clock [all_clocks]
lane_repair_hold 5
set ::SIGNOFF_MODE func
read_sdc $env(LANE_SDC)
set_propagated_clock [all_clocks]

detailed_placement
global_route -end_incremental -congestion_report_file $reports/$step.congestion_repaired.rpt
check_placement

# ASAP7's technology LEF has no antenna rules, so there is nothing to repair before detailed routing.

# reports
estimate_parasitics -global_routing
report_design_area
stage_reports

write_db $env(LANE_DIR)/$step.odb
write_def $env(LANE_DIR)/$step.def
