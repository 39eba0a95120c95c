read_db $env(EQUIV_DB)

# taps and fillers carry no logic
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $env(EQUIV_NETLIST)
