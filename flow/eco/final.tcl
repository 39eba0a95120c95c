# technology, cells and the lane's abstract
read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) { read_lef $lef }
read_lef $env(LANE_LEF)

# slow and fast corners, each with the lane's own view
define_corners slow fast
foreach lib $env(LIBS_SLOW) { read_liberty -corner slow $lib }
foreach lib $env(LIBS_FAST) { read_liberty -corner fast $lib }

# revision 2 with its spliced wiring
read_def $env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $env(TOP_SDC)
set_propagated_clock [all_clocks]
source $env(RC_TCL)
if {[info exists env(TOP_HOOKS)] && $env(TOP_HOOKS) ne ""} { source $env(TOP_HOOKS) }

set step 6_final
set top_dir $env(ECO_DIR)
set reports $top_dir/reports
file mkdir $reports
source [file join [file dirname [info script]] .. reports.tcl]

# Nothing is placed here, so the check only confirms that every cell of revision 1 is still legal.
check_placement

write_db $top_dir/$step.odb
write_def $top_dir/$step.def
write_verilog -remove_cells {FILLER* TAPCELL*} $top_dir/$step.v

# extraction, as for revision 1
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {slow fast} {
    write_spef $top_dir/$step.$corner.spef
    read_spef -corner $corner $top_dir/$step.$corner.spef
}
read_sdc $env(TOP_SDC)
set_propagated_clock [all_clocks]

# reports
report_design_area
stage_reports -digits 1

# the new paths: into and out of the flag, and into the two read-data bits
set flag [get_cells spare_g12_reg_0]
set ends [get_pins -of_objects [get_cells {u_register_bank.response_rdata[3]$_DFF_P_ u_register_bank.response_rdata[9]$_DFF_P_ u_register_bank.response_rdata[13]$_DFF_P_}] -filter "direction == input"]
set new_paths $reports/$step.revision2.txt
file delete $new_paths
set to_flag [get_pins -of_objects $flag -filter "direction == input"]
foreach {kind scene} {max slow min fast min slow} {
    report_checks -path_delay $kind -scenes $scene -to $to_flag -fields {slew capacitance} -digits 1 >> $new_paths
    report_checks -path_delay $kind -scenes $scene -from $flag -fields {slew capacitance} -digits 1 >> $new_paths
    report_checks -path_delay $kind -scenes $scene -to $ends -fields {slew capacitance} -digits 1 >> $new_paths
}

# the flag's clock path, which must hold no clock gate
report_checks -path_delay max -scenes slow -to [get_pins spare_g12_reg_0/D] \
    -format full_clock_expanded -digits 1 >> $new_paths
