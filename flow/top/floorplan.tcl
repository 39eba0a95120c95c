source [file join [file dirname [info script]] load.tcl]
set block [ord::get_db_block]

# lanes by name, north to south
set lane_by_name [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ifec_lane"} {
        dict set lane_by_name [$inst getName] $inst
    }
}
set lane_names [lsort -dictionary [dict keys $lane_by_name]]
if {[llength $lane_names] != 4} {
    error "floorplan: four ifec_lane instances expected, [llength $lane_names] found"
}
set lane_master [[dict get $lane_by_name [lindex $lane_names 0]] getMaster]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]

# track grid of a layer across its direction, as {first pitch} in database units
proc track_grid {layer} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$::block findTrackGrid $tech_layer]
    if {[$tech_layer getDirection] eq "HORIZONTAL"} {
        set across [$grid getGridY]
    } else {
        set across [$grid getGridX]
    }
    list [lindex $across 0] [expr {[lindex $across 1] - [lindex $across 0]}]
}

# distance to move a pin at this coordinate onto the nearest track
proc track_shift {coordinate grid} {
    lassign $grid first pitch
    set shift [expr {($first - $coordinate) % $pitch}]
    if {$shift > $pitch / 2} {
        set shift [expr {$shift - $pitch}]
    }
    return $shift
}

# lane pins that set the grid: the commonest horizontal and vertical pin layers
set layer_pins [dict create]
foreach mterm [$lane_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    dict lappend layer_pins [[$shape getTechLayer] getDirection] [list $layer \
        [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
}
proc commonest {pins} {
    set counts [dict create]
    foreach pin $pins {
        dict incr counts [lindex $pin 0]
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    lindex $pins [lsearch -index 0 $pins $best]
}
lassign [commonest [dict get $layer_pins HORIZONTAL]] row_layer - row_pin_y
lassign [commonest [dict get $layer_pins VERTICAL]] column_layer column_pin_x -

# die
# The margins above lane 0 and below lane 3 only keep the strips off the die edge.
set west_margin 4.0
set east_margin 16.0
set channel 5.0
set spine 30.0
set edge_margin 1.88
set die_width [expr {$west_margin + $lane_width + $east_margin}]
set die_height [expr {4 * $lane_height + 2 * $channel + $spine + 2 * $edge_margin}]
set die [list 0 0 [format %.3f $die_width] [format %.3f $die_height]]
initialize_floorplan -die_area $die -core_area $die -site asap7sc7p5t
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# M6 tracks in step with the lane's
# A lane's M4 and M6 pins stay on the top's tracks in both orientations only if the two grids stand 0 or
# 8 nm apart modulo 16 nm at both levels. The platform's grids stand 4 nm apart, so the top's M6 tracks
# take the lane's own phase, which costs the top nothing because no cell has a pin on M6.
set horizontal [dict get $layer_pins HORIZONTAL]
set other_layers [lsort -unique [lmap pin $horizontal { lindex $pin 0 }]]
foreach layer [lsearch -all -inline -not -exact $other_layers $row_layer] {
    lassign [track_grid $row_layer] row_first row_pitch
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set pitch [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]
    set common $row_pitch
    set rest $pitch
    while {$rest} {
        lassign [list $rest [expr {$common % $rest}]] common rest
    }
    set pin_y [lindex [lindex $horizontal [lsearch -index 0 $horizontal $layer]] 2]
    set phase [expr {($pin_y - $row_pin_y) % $common}]
    if {(2 * $phase) % $common != 0} {
        error "floorplan: the lane's $layer pins stand $phase dbu off its $row_layer grid, so a mirrored lane cannot reach both"
    }
    set x_first [lindex [$grid getGridX] 0]
    set x_pitch [expr {[lindex [$grid getGridX] 1] - $x_first}]
    odb::dbTrackGrid_destroy $grid
    make_tracks $layer -x_offset [ord::dbu_to_microns $x_first] -x_pitch [ord::dbu_to_microns $x_pitch] \
        -y_offset [ord::dbu_to_microns [expr {($row_first + $phase) % $pitch}]] -y_pitch [ord::dbu_to_microns $pitch]
}

# height of a lane pin once the lane stands at y in this orientation
proc pin_height {y orientation pin_y} {
    if {$orientation eq "MX"} {
        return [expr {$y + [$::lane_master getHeight] - $pin_y}]
    }
    expr {$y + $pin_y}
}

# least move of a lane that puts one pin of every horizontal pin layer on its tracks
proc lane_shift {y orientation} {
    lassign [track_grid $::row_layer] - pitch
    set first [track_shift [pin_height $y $orientation $::row_pin_y] [track_grid $::row_layer]]
    set best {}
    for {set step -4} {$step <= 4} {incr step} {
        set shift [expr {$first + $step * $pitch}]
        set fits 1
        foreach pin $::horizontal {
            lassign $pin layer - pin_y
            if {[track_shift [pin_height [expr {$y + $shift}] $orientation $pin_y] [track_grid $layer]] != 0} {
                set fits 0
            }
        }
        if {$fits && ($best eq {} || abs($shift) < abs($best))} {
            set best $shift
        }
    }
    if {$best eq {}} {
        error "floorplan: no place near $y puts the lane's pins on the tracks"
    }
    return $best
}

# lanes
# Lanes 2 and 3 are mirrored about the spine, so every clock and control pin of lanes 1 and 2 faces it.
# Each lane is moved by under two track pitches so that its pins lie on the top's tracks, the mirrored
# ones too.
set spine_bottom [expr {$edge_margin + 2 * $lane_height + $channel}]
set spine_top [expr {$spine_bottom + $spine}]
set places [list \
    [expr {$spine_top + $lane_height + $channel}] R0 \
    $spine_top R0 \
    [expr {$spine_bottom - $lane_height}] MX \
    $edge_margin MX]
set x [ord::microns_to_dbu $west_margin]
set x [expr {$x + [track_shift [expr {$x + $column_pin_x}] [track_grid $column_layer]]}]
foreach name $lane_names {y orientation} $places {
    set y [ord::microns_to_dbu $y]
    set y [expr {$y + [lane_shift $y $orientation]}]
    place_macro -macro_name $name -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -orientation $orientation -exact
    [dict get $lane_by_name $name] setPlacementStatus FIRM
}

# lanes as placed, and signal pins that miss the top's tracks
foreach name $lane_names {
    set inst [dict get $lane_by_name $name]
    set box [$inst getBBox]
    set off_track [dict create]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
        set pin_box [$iterm getBBox]
        if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
            set at [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        } else {
            set at [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        }
        if {[track_shift $at [track_grid $layer]] != 0} {
            dict incr off_track $layer
        }
    }
    puts [format "floorplan: %s at %.3f %.3f to %.3f %.3f, %s, pins off the tracks: %s" $name \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] [$inst getOrient] \
        [expr {[dict size $off_track] ? $off_track : "none"}]]
}

# rows and taps
# A vertical halo over half a channel wide leaves the plain channels without rows, and a 1 um horizontal
# halo keeps rows in the west margin for the soft-bit port buffers.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.0 -halo_width_y 3.0

# soft-bit pins opposite their lane pins
# Each pin takes the layer and height of the lane pin that it feeds, so the mirrored lanes get the
# reversed bit order.
foreach name $lane_names lane {0 1 2 3} {
    foreach iterm [[dict get $lane_by_name $name] getITerms] {
        set mterm [$iterm getMTerm]
        set pin [$mterm getName]
        if {![string match soft_* $pin]} {
            continue
        }
        set port soft${lane}_[string range $pin 5 end]
        set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set layer [[$shape getTechLayer] getName]
        set box [$iterm getBBox]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        place_pin -pin_name $port -layer $layer -location [list 0 $y] -force_to_die_boundary
    }
}

# symbol pins on the east edge, centred on the spine
# Ports run from north to south, port 0 first, each from bit 0 to its valid, on M4 and M6 in turn.
set sym_ports {}
foreach port {0 1 2 3} {
    set bits [lsort -dictionary [lmap bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match sym${port}_data\\\[* $name]} continue
        set name
    }]]
    lappend sym_ports {*}$bits sym${port}_valid
}
set sym_pitch 0.096
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set sym_north [expr {$spine_middle + ([llength $sym_ports] - 1) * $sym_pitch / 2}]
set index 0
foreach port $sym_ports {
    set layer [lindex {M4 M6} [expr {$index % 2}]]
    set y [expr {$sym_north - $index * $sym_pitch}]
    place_pin -pin_name $port -layer $layer -location [list $die_width $y] -force_to_die_boundary
    incr index
}

# bus, clocks, resets, mode and scan at the spine's west end
# Each takes its layer and place from the pin map (doc/pin_map.csv), so that every layout of the top keeps the
# pins where the chip has them. These are on M4 alone, because the grid's M6 straps cross the spine from the
# west edge and would short pins placed on their tracks. A pin that the map lacks, or a row of another edge,
# stops the step.
set pin_map_path [file normalize [file join [file dirname [info script]] .. .. doc pin_map.csv]]
set pin_rows [dict create]
set pin_map [open $pin_map_path]
set header {}
while {[gets $pin_map line] >= 0} {
    if {[string match #* $line] || $line eq ""} continue
    set fields [split $line ,]
    if {$header eq {}} {
        set header $fields
        if {[lrange $header 0 7] ne {pin bus lane bit edge layer x_um y_um}} {
            error "floorplan: $pin_map_path has the columns '$header'"
        }
        continue
    }
    lassign $fields pin - - - edge layer x y
    dict set pin_rows $pin [list $edge $layer $x $y]
}
close $pin_map
if {![dict size $pin_rows]} { error "floorplan: no rows in $pin_map_path" }

set spine_pins 0
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] || [$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![dict exists $pin_rows $name]} { error "floorplan: pin $name is not in $pin_map_path" }
    lassign [dict get $pin_rows $name] edge layer x y
    if {$edge ne "west"} { error "floorplan: pin $name stands on the $edge edge in the pin map, not at the spine's west end" }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr spine_pins
}
puts "floorplan: $spine_pins pins placed from the pin map"

report_design_area
save_step
