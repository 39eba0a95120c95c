# technology, cells and the lane's abstract
read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) { read_lef $lef }
read_lef $env(LANE_LEF)

# slow and fast corners, each with the lane's own view
define_corners slow fast
foreach lib $env(LIBS_SLOW) { read_liberty -corner slow $lib }
foreach lib $env(LIBS_FAST) { read_liberty -corner fast $lib }

# design
# Signals stay on M2 to M7, since M8 and M9 carry only the supplies. The floorplan sets the layers once
# it has made the tracks.
set signal_layers M2-M7
if {[string match *.v $env(TOP_INPUT)]} {
    read_verilog $env(TOP_INPUT)
    link_design ifec_top
} else {
    read_db $env(TOP_INPUT)
    set_routing_layers -signal $signal_layers
}
# Behind the clock tree the port budgets count from the registers' mean clock arrival, which the SDC finds.
set ::clock_tree_built [expr {[info exists env(TOP_CLOCK_TREE)] && $env(TOP_CLOCK_TREE)}]
read_sdc $env(TOP_SDC)
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
source $env(RC_TCL)

# cells for repair
# The smallest cells are kept out for pin access, and new flops and clock gates come only from synthesis and scan.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* SDF* DHL* DLL*}]

# the router's own options, where the build gives them
if {[info exists env(TOP_HOOKS)] && $env(TOP_HOOKS) ne ""} { source $env(TOP_HOOKS) }

set step $env(TOP_STEP)
set top_dir $env(TOP_DIR)
set reports $top_dir/reports
file mkdir $reports

proc save_step {} {
    write_db $::top_dir/$::step.odb
    write_def $::top_dir/$::step.def
}

source [file join [file dirname [info script]] .. reports.tcl]
