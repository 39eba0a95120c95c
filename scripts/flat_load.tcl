# one corner's Liberty, both netlists
foreach lib $env(FLAT_LIBS) { read_liberty $lib }
read_liberty $env(SRAM_LIB)
read_verilog $env(LANE_NETLIST)
read_verilog $env(TOP_NETLIST)
link_design ifec_top

# lanes by their module, each with its parasitics under its instance
set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == ifec_lane" *] { get_full_name $cell }]]
if {[llength $lanes] != 4} { error "flat_load: [llength $lanes] instances of ifec_lane, 4 expected" }
read_spef $env(TOP_SPEF)
foreach lane $lanes { read_spef -path $lane $env(LANE_SPEF) }

# the timer's own reading options, where the build gives them
if {[info exists env(FLAT_HOOKS)] && $env(FLAT_HOOKS) ne ""} { source $env(FLAT_HOOKS) }
