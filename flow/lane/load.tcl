# technology and cells
read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) { read_lef $lef }
read_lef $env(SRAM_LEF)

# Liberty: one corner, or from the clock tree on the slow and fast corners together, so that hold is repaired
# at FF. The register file's view is typical only and serves every corner.
if {[info exists env(LIBS_FAST)] && $env(LIBS_FAST) ne ""} {
    define_corners slow fast
    foreach lib $env(LIBS) { read_liberty -corner slow $lib }
    read_liberty -corner slow $env(SRAM_LIB)
    foreach lib $env(LIBS_FAST) { read_liberty -corner fast $lib }
    read_liberty -corner fast $env(SRAM_LIB)
} else {
    foreach lib $env(LIBS) { read_liberty $lib }
    read_liberty $env(SRAM_LIB)
}

# design
if {[string match *.v $env(LANE_INPUT)]} {
    read_verilog $env(LANE_INPUT)
    link_design ifec_lane
} else {
    read_db $env(LANE_INPUT)
}
# Behind the clock tree the port budgets count from the registers' mean clock arrival, which the SDC finds.
set ::clock_tree_built [expr {[info exists env(LANE_CLOCK_TREE)] && $env(LANE_CLOCK_TREE)}]
read_sdc $env(LANE_SDC)
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
source $env(RC_TCL)

# cells for repair
# The smallest cells are kept out for pin access, and new flops and clock gates come only from synthesis and scan.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* SDFL* DHL* DLL*}]

# the router's own options, where the build gives them
if {[info exists env(PNR_HOOKS)] && $env(PNR_HOOKS) ne ""} { source $env(PNR_HOOKS) }
if {[llength [info commands lane_extraction_rules]]} { lane_extraction_rules $env(RCX_RULES) }
# Behind the clock tree every step reads the layout as the sign-off does, by the tables alone: no aim is kept in
# the database. Setup repairs keep LANE_SETUP_MARGIN (ps) in hand instead, derived in flow/lane.mk from the gap
# between the router's final reading and the sign-off's.
if {$::clock_tree_built && [llength [info commands lane_plain_reading]]} { lane_plain_reading }
set ::lane_setup_margin [expr {[info exists env(LANE_SETUP_MARGIN)] ? $env(LANE_SETUP_MARGIN) : 0}]

# Hold repair may also take the library's hold cells (HB1 to HB4), whose one delay does the work of a chain of
# buffers. The bar on the smallest cells stays for every other repair.
proc lane_repair_hold {margin} {
    set hold_cells [get_lib_cells HB*xp67_ASAP7*]
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $hold_cells
}

set step $env(LANE_STEP)
set reports $env(LANE_DIR)/reports
file mkdir $reports

source [file join [file dirname [info script]] .. reports.tcl]
