read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) { read_lef $lef }
read_lef $env(LANE_LEF)
read_def $env(TOP_DEF)

# The supply straps would hide the cells, so this session drops them before drawing.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}
save_image -resolution 0.25 $env(TOP_IMAGE)
