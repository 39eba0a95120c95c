source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]

# Clock wires are estimated as M5, where the tree runs, in place of the platform's mean of all layers.
set_wire_rc -clock -layer M5

# tree from the south-edge pin
# Port registers at both ends of the strip must stay within 30 ps of the mean arrival, so skew is bounded well
# inside that.
# The clock-gate cell stays barred, so the tree makes no copies of the gates: the routed netlist with copies
# was not proved equal to the RTL (run lane-13).
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 20 -max_slew 45
set_propagated_clock [all_clocks]

# chains again, leaf by leaf
source [file join [file dirname [info script]] .. scan_chains.tcl]
puts "restitch: [restitch_by_leaf $block] scan inputs moved"

# Port budgets now count from the registers' mean clock arrival, which the SDC takes from the tree.
set ::clock_tree_built 1
read_sdc $env(LANE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew > $reports/$step.skew.txt
report_clock_latency -include_internal_latency > $reports/$step.latency.txt

# setup at SS, then hold at both corners
if {[llength [info commands lane_repair_design]]} { lane_repair_design } else { repair_design }
repair_timing -setup -setup_margin $::lane_setup_margin
lane_repair_hold 5
detailed_placement
check_placement
estimate_parasitics -placement

# reports
report_design_area
report_clock_skew >> $reports/$step.skew.txt
stage_reports

write_db $env(LANE_DIR)/$step.odb
write_def $env(LANE_DIR)/$step.def
