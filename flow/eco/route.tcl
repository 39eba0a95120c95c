# technology, cells and the lane's abstract
read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) { read_lef $lef }
read_lef $env(LANE_LEF)

# Every net of revision 1 is held as special wiring, so the router sees its wires as fixed shapes and lays
# only the new nets and branches.
read_def $env(ECO_INPUT)
set reports $env(ECO_DIR)/reports
file mkdir $reports

# below M6 only
set_routing_layers -signal $env(ECO_LAYERS)
global_route -verbose
detailed_route -output_drc $reports/eco_2_route.drc.rpt -verbose 1

set file [open $reports/eco_2_route.drc.rpt]
set violations [llength [regexp -all -inline {violation type} [read $file]]]
close $file
puts "route: $violations violations after routing"

write_def $env(ECO_OUTPUT)
