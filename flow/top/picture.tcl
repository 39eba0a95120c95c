read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) { read_lef $lef }
read_lef $env(LANE_LEF)
read_def $env(TOP_DEF)

# spare groups alone, beside the lanes, where asked
if {[info exists env(PICTURE_SPARES)] && $env(PICTURE_SPARES)} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]] && ![[$inst getMaster] isBlock]} { odb::dbInst_destroy $inst }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    }
}

# The supply straps would hide the cells, so this session drops them before drawing.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}
save_image -resolution 0.25 $env(TOP_IMAGE)
