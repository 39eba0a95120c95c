read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) { read_lef $lef }
read_lef $env(SRAM_LEF)
read_def $env(LANE_DEF)

# Tracks and supply wires hide the cells at this size.
save_image -width 3000 -display_option {Tracks/Pref false} -display_option {Tracks/Non\ Pref false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $env(LANE_IMAGE)
