source [file join [file dirname [info script]] load.tcl]

# The spurs to the outer lanes can only cross the inner lanes on M7, so clock nets may use it.
set_routing_layers -signal $signal_layers -clock M4-M7
set_wire_rc -clock -layer M5

# trees from the west end of the spine
# Every lane clock pin is a sink whose insertion delay is the lane's own, from the clock tree paths of its
# timing view, so the tree reaches it that much ahead of the top's registers. Skew is bounded well inside the 30 ps that the port
# registers may stand from the mean arrival.
set tree_options [list -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}]
if {[llength [info commands top_clock_tree]]} { top_clock_tree $tree_options } else { clock_tree_synthesis {*}$tree_options }
set_propagated_clock [all_clocks]

# Port budgets now count from the registers' mean clock arrival, which the SDC takes from the tree.
set ::clock_tree_built 1
read_sdc $env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the tree as built
set skew $reports/$step.skew.txt
report_clock_skew -digits 1 > $skew
report_clock_skew -hold -digits 1 >> $skew
report_clock_latency -include_internal_latency -digits 1 > $reports/$step.latency.txt
source [file join [file dirname [info script]] clock_lanes.tcl]
clock_report $reports/$step.lanes.txt

# setup at SS, then hold at both corners
if {[llength [info commands top_repair_design]]} { top_repair_design } else { repair_design }
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
estimate_parasitics -placement

# reports
report_design_area
report_clock_skew -digits 1 >> $skew
clock_report $reports/$step.lanes_repaired.txt
stage_reports -digits 1

save_step
