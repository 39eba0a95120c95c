source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stripes.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# outline
# 285 rows hold the placed cells, taps and register files of the frozen RTL at 56% in the 283 inner rows.
set width 300.0
set rows 285
set site_name asap7sc7p5t
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set height [expr {$rows * $row_height}]
initialize_floorplan -site $site_name -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
make_tracks

# The rails on the south and north edges lie half outside the die, and the grid puts almost no vias on them, so
# the first and last rows are taken out. With cells there the edge rails dropped 5% of the supply.
foreach row [$block getRows] {
    set row_y [[$row getBBox] yMin]
    if {$row_y == 0 || $row_y >= round(($height - $row_height) * $dbu) - 1} { odb::dbRow_destroy $row }
}

# M6 tracks stand in step with the M4 tracks modulo 16 nm, the two pitches' common step, so that a copy of the lane
# mirrored about x finds both layers' pins on the top's tracks, provided that the top's own grids are in step too.
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
odb::dbTrackGrid_destroy [$block findTrackGrid [$tech findLayer M6]]
make_tracks M6 -y_offset [expr {double([lindex [$m4_grid getGridY] 0]) / $dbu}]
set_routing_layers -signal M2-M6 -clock M4-M6

# track coordinates of a layer across its direction, in um
set track_cache {}
proc tracks {layer} {
    if {![dict exists $::track_cache $layer]} {
        set grid [$::block findTrackGrid [$::tech findLayer $layer]]
        set across [expr {[[$::tech findLayer $layer] getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
        dict set ::track_cache $layer [lmap at $across { expr {double($at) / $::dbu} }]
    }
    return [dict get $::track_cache $layer]
}

# register files
# The three SRAMs stand at the east end, flush with the north edge (away from the spine), in branch order from
# west to east. Their pins, all on the west edge, face the deinterleaver logic, and each has a channel on that side.
set sram_master fakeregfile_128x64
set found {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} { dict set found [$inst getName] $inst }
}
set srams [lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }]
if {[llength $srams] != 3} { error "floorplan: [llength $srams] instances of $sram_master, 3 expected" }
set master [[lindex $srams 0] getMaster]
set sram_width [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]
set channel 5.0
set halo 1.0

# The SRAM's M4 pins must lie on M4 tracks, so its origin is the highest that does so and keeps it inside the die.
set pin_box [[lindex [[$master findMTerm {rdata_out[0]}] getMPins] 0] getBBox]
set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set m4 [tracks M4]
set m4_pitch [expr {[lindex $m4 1] - [lindex $m4 0]}]
set top [expr {$height - $sram_height + $pin_centre}]
set top [expr {[lindex $m4 0] + floor(($top - [lindex $m4 0]) / $m4_pitch + 1e-6) * $m4_pitch}]
set sram_y [expr {$top - $pin_centre}]

set east [expr {$width - $sram_width}]
set sram_x {}
foreach inst [lreverse $srams] {
    set x [expr {floor($east / $site_width + 1e-6) * $site_width}]
    place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    set east [expr {$x - $channel - $sram_width}]
    lappend sram_x $x
}
set sram_west [lindex $sram_x end]
puts [format "register files: x %s, y %.3f to %.3f" [lmap x [lsort -real $sram_x] { format %.3f $x }] $sram_y [expr {$sram_y + $sram_height}]]

# input registers
# The soft-bit registers stay in a column at the west edge, next to their pins. Left free, the placer drew about
# a quarter of them 200 um east towards the gearbox, and the wire back to the pins broke the input budget.
set input_width 8.0
set input_region [odb::dbRegion_create $block input_registers]
odb::dbBox_create $input_region 0 0 [expr {round($input_width * $dbu)}] [expr {round($height * $dbu)}]
$input_region setRegionType INCLUSIVE
set input_group [odb::dbGroup_create $input_region input_registers]
set input_count 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(beat_data\[\d+\]|beat_valid|beat_start)\$} $name]} {
        $input_group addInst $inst
        incr input_count
    }
}
if {$input_count != 642} { error "floorplan: $input_count input registers found, 642 expected" }

# rows and taps
# Rows are cut 1 um round each SRAM, which keeps cells off its pins and its edges.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -distance 25 \
    -halo_width_x $halo -halo_width_y $halo

# pins: free places on a layer along an edge, two tracks apart and clear of the supply stripes
proc pin_places {layer low high} {
    set places {}
    set last -1e9
    set spans [expr {[dict exists $::stripes $layer] ? [stripe_spans $layer $::width 0.15] : {}}]
    set all [tracks $layer]
    set least [expr {1.5 * ([lindex $all 1] - [lindex $all 0])}]
    foreach at $all {
        if {$at < $low || $at > $high} continue
        set clear 1
        foreach span $spans {
            if {$at > [lindex $span 0] && $at < [lindex $span 1]} { set clear 0; break }
        }
        if {$clear && $at - $last > $least} {
            lappend places [list $at $layer]
            set last $at
        }
    }
    return $places
}

# ports in bit order, spread evenly over the places that two layers offer
proc place_in_order {ports edge layers low high} {
    set places {}
    foreach layer $layers { lappend places {*}[pin_places $layer $low $high] }
    set places [lsort -real -index 0 $places]
    if {[llength $places] < [llength $ports]} { error "floorplan: [llength $ports] pins, [llength $places] places on $edge" }
    set step [expr {[llength $ports] > 1 ? double([llength $places] - 1) / ([llength $ports] - 1) : 0}]
    set index 0
    foreach port $ports {
        lassign [lindex $places [expr {round($index * $step)}]] at layer
        set location [expr {$edge eq "left" ? [list 0 $at] : [list $::width $at]}]
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

proc bits {bus} {
    lsort -dictionary [lmap port [get_ports "$bus\[*\]"] { get_full_name $port }]
}

# west edge: soft bits in bit order, their valid and start flags in the middle
set soft [bits soft_data]
set west [concat [lrange $soft 0 319] soft_valid soft_start [lrange $soft 320 end]]
place_in_order $west left {M4 M6} 0.2 [expr {$height - 0.2}]

# east edge: symbols and event counts, below the SRAMs
set east_ports [concat [bits sym_data] sym_valid [bits stat_words] [bits stat_bits] [bits stat_uncorr]]
place_in_order $east_ports right {M4 M6} 1.0 [expr {$sram_y - $halo - 1.0}]

# south edge: the clock at mid-length with reset, configuration and scan enable beside it, and each scan chain's
# ends over its eighth of the strip
set m5 [pin_places M5 0.5 [expr {$width - 0.5}]]
proc nearest {places x} {
    set best [lindex $places 0]
    foreach place $places {
        if {abs([lindex $place 0] - $x) < abs([lindex $best 0] - $x)} { set best $place }
    }
    return $best
}
set south [dict create core_clk [expr {$width / 2}] core_rst_n [expr {$width / 2 - 1.0}] scan_en [expr {$width / 2 + 1.0}]]
set index 0
foreach port [bits cfg_score_limit] {
    dict set south $port [expr {$width / 2 - 2.0 - $index}]
    incr index
}
set chains [llength [get_ports {scan_in[*]}]]
for {set chain 0} {$chain < $chains} {incr chain} {
    dict set south "scan_in\[$chain\]" [expr {($chain + 0.25) * $width / $chains}]
    dict set south "scan_out\[$chain\]" [expr {($chain + 0.75) * $width / $chains}]
}
dict for {port x} $south {
    lassign [nearest $m5 $x] at layer
    set m5 [lsearch -all -inline -not -exact $m5 [list $at $layer]]
    place_pin -pin_name $port -layer M5 -location [list $at 0] -force_to_die_boundary
}

# every port placed
foreach port [get_ports *] {
    set bterm [$block findBTerm [get_full_name $port]]
    if {![llength [$bterm getBPins]]} { error "floorplan: port [get_full_name $port] has no pin" }
}

report_design_area
write_db $env(LANE_DIR)/$step.odb
write_def $env(LANE_DIR)/$step.def
