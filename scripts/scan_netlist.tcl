read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) { read_lef $lef }
foreach lef $env(MACRO_LEFS) { read_lef $lef }
read_db $env(NETLIST_INPUT)

# taps and fillers carry no logic
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $env(NETLIST_OUTPUT)
