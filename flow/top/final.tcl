source [file join [file dirname [info script]] load.tcl]

# fill
# Plain fillers only, since decap cells added after routing can break the spacing to wires on M1. Every
# threshold flavour is offered, because a gap takes the implant of the cells beside it.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
    FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement

# The database and DEF are written before extraction, which would drop the router's patches.
save_step
write_verilog -remove_cells {FILLER* TAPCELL*} $top_dir/$step.v

# extraction
# The kit's rules hold no via resistance, and the router's extraction takes none from the technology either
# (a resistance set on each cut layer left the SPEF byte-identical), so vias count only in the sign-off's own
# extraction. The one set of rules serves both corners.
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {slow fast} {
    write_spef $top_dir/$step.$corner.spef
    read_spef -corner $corner $top_dir/$step.$corner.spef
}

# sign-off's reading
# The SDC is read again on the extracted wires, so that port budgets count from the registers' mean arrival on
# them.
read_sdc $env(TOP_SDC)
set_propagated_clock [all_clocks]

# reports
report_design_area
source [file join [file dirname [info script]] clock_lanes.tcl]
clock_report $reports/$step.lanes.txt
report_clock_skew -digits 1 > $reports/$step.skew.txt
report_clock_skew -hold -digits 1 >> $reports/$step.skew.txt
report_clock_latency -include_internal_latency -digits 1 > $reports/$step.latency.txt
stage_reports -digits 1
