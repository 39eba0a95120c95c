read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) { read_lef $lef }
read_lef $env(SRAM_LEF)
read_def $env(LANE_DEF)

# spare groups alone, beside the register files, where asked
if {[info exists env(PICTURE_SPARES)] && $env(PICTURE_SPARES)} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]] && ![[$inst getMaster] isBlock]} { odb::dbInst_destroy $inst }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    }
}

# Tracks and supply wires hide the cells at this size.
set width [expr {[info exists env(LANE_IMAGE_WIDTH)] ? $env(LANE_IMAGE_WIDTH) : 3000}]
save_image -width $width -display_option {Tracks/Pref false} -display_option {Tracks/Non\ Pref false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $env(LANE_IMAGE)
