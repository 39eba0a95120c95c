source [file join [file dirname [info script]] load.tcl]

# Signals stay on M2 to M7 and the trees on M4 to M7; M1 carries only the rails and the cells' own pins.
set_routing_layers -signal $signal_layers -clock M4-M7

global_route -congestion_report_file $reports/$step.congestion.rpt -verbose

# timing on the global routes, before any repair
estimate_parasitics -global_routing
set routed $reports/$step.routed.txt
report_worst_slack -max -digits 1 > $routed
report_tns -digits 1 >> $routed
report_worst_slack -min -digits 1 >> $routed

# lanes balanced with the top's registers on the routed spurs, then repair on the global routes, whose
# nets are routed again at the end
source [file join [file dirname [info script]] clock_lanes.tcl]
clock_report $reports/$step.lanes_routed.txt
global_route -start_incremental
balance_lanes -global_routing {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L \
    BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} 5.0
detailed_placement
estimate_parasitics -global_routing
if {[llength [info commands top_repair_design]]} { top_repair_design } else { repair_design }
repair_timing -setup
repair_timing -hold -hold_margin 5

# hold in shift
# scan_en is held low in func, so its own paths to the scan flops and clock gates are timed only in shift. The
# shift constraints are read for one more hold repair, then func again. Constraints read later add to the
# earlier ones, so the case analysis on scan_en is taken off first.
unset_case_analysis [get_ports scan_en]
set ::SIGNOFF_MODE shift
read_sdc $env(TOP_SDC)
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin 5
set ::SIGNOFF_MODE func
read_sdc $env(TOP_SDC)
set_propagated_clock [all_clocks]

detailed_placement
global_route -end_incremental -congestion_report_file $reports/$step.congestion_repaired.rpt
check_placement

# antennas
# The technology LEF states no antenna rules, so the check finds nothing to repair; it runs so that rules
# added to the platform would show here.
check_antennas -report_file $reports/$step.antenna.txt

# reports
estimate_parasitics -global_routing
report_design_area
clock_report $reports/$step.lanes.txt
report_clock_skew -digits 1 > $reports/$step.skew.txt
stage_reports -digits 1

save_step
