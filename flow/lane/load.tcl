# technology and cells
read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) { read_lef $lef }
read_lef $env(SRAM_LEF)

# one corner's Liberty; the register file's view is typical only and serves every corner
foreach lib $env(LIBS) { read_liberty $lib }
read_liberty $env(SRAM_LIB)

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

set step $env(LANE_STEP)
set reports $env(LANE_DIR)/reports
file mkdir $reports
