source [file join [file dirname [info script]] load.tcl]

# fill
# Plain fillers only, in every flavour so that each gap takes its neighbours' implant: decap cells added after
# routing can break the spacing to wires on M1.
filler_placement [concat {*}[lmap flavour {L R SL} { list FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour }]]
global_connect
check_placement

# The database and DEF are written before extraction, which would drop the router's patches.
write_db $env(LANE_DIR)/$step.odb
write_def $env(LANE_DIR)/$step.def
write_verilog -remove_cells {FILLER* TAPCELL*} $env(LANE_DIR)/$step.v

# extraction: the kit has one set of rules, which serves both corners
extract_parasitics -ext_model_file $env(RCX_RULES)
write_spef $env(LANE_DIR)/$step.spef
foreach corner {slow fast} { read_spef -corner $corner $env(LANE_DIR)/$step.spef }

# sign-off's reading
# The SDC is read again on the extracted wires, so that port budgets count from the registers' mean arrival on
# them.
read_sdc $env(LANE_SDC)
set_propagated_clock [all_clocks]
if {[llength [info commands lane_plain_reading]]} { lane_plain_reading }

# reports
report_design_area
report_clock_skew > $reports/$step.skew.txt
stage_reports
