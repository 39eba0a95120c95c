read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) { read_lef $lef }
read_lef $env(SRAM_LEF)
read_def $env(LANE_DEF)

# Tracks and supply wires hide the cells at this size.
set width [expr {[info exists env(LANE_IMAGE_WIDTH)] ? $env(LANE_IMAGE_WIDTH) : 3000}]
save_image -width $width -display_option {Tracks/Pref false} -display_option {Tracks/Non\ Pref false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $env(LANE_IMAGE)
