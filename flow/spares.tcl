# spare cell groups for metal-only changes
# Every spare instance and tie net is named spare_g<group>_..., and the flow's clean-up steps pass that prefix by.

set ::spare_prefix spare_

# row segments as {y x0 x1}, in microns, y at the row's middle
proc spare_segments {block} {
    set dbu [$block getDbUnitsPerMicron]
    set segments {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend segments [list [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
    lsort -real -index 0 $segments
}

# Rows of the same extent that follow one another make a rectangle {x0 y0 x1 y1}: the lane's strip below the
# register files, the strip beside them and the rows between them; at the top the west margin and the spine's
# east end on either side of the spine, and the spine.
proc spare_rectangles {block} {
    set dbu [$block getDbUnitsPerMicron]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
    set rectangles {}
    set open [dict create]
    foreach row [lsort -integer -index 2 $rows] {
        lassign $row x0 x1 y0 y1
        set key "$x0 $x1"
        if {[dict exists $open $key] && [lindex [dict get $open $key] 1] == $y0} {
            dict set open $key [list [lindex [dict get $open $key] 0] $y1]
        } else {
            if {[dict exists $open $key]} { lappend rectangles [list $x0 {*}[dict get $open $key] $x1] }
            dict set open $key [list $y0 $y1]
        }
    }
    dict for {key span} $open { lappend rectangles [list [lindex $key 0] {*}$span [lindex $key 1]] }
    lmap rectangle $rectangles {
        lassign $rectangle x0 y0 y1 x1
        list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]
    }
}

# Each rectangle is cut into nx by ny equal cells and takes a group at each cell's middle, so that every site
# lies within the radius of a group where the cell's half diagonal is at most the radius. Of the cuts that
# allow that, the one with the fewest cells is taken. Returns {x y} in microns.
proc spare_points {block radius} {
    set points {}
    foreach rectangle [lsort -real -index 1 [lsort -real -index 0 [spare_rectangles $block]]] {
        lassign $rectangle x0 y0 x1 y1
        set width [expr {$x1 - $x0}]
        set height [expr {$y1 - $y0}]
        set best {}
        for {set ny 1} {$ny <= 100} {incr ny} {
            set half_y [expr {$height / $ny / 2.0}]
            if {$half_y >= $radius} continue
            set nx [expr {int(ceil($width / (2.0 * sqrt($radius ** 2 - $half_y ** 2)) - 1e-9))}]
            if {$best eq {} || $nx * $ny < [lindex $best 0] * [lindex $best 1]} { set best [list $nx $ny] }
        }
        lassign $best nx ny
        for {set j 0} {$j < $ny} {incr j} {
            for {set i 0} {$i < $nx} {incr i} {
                lappend points [list [expr {$x0 + ($i + 0.5) * $width / $nx}] [expr {$y0 + ($j + 0.5) * $height / $ny}]]
            }
        }
    }
    return $points
}

# One group at {x y}: the cells of the mix side by side on three rows about x, every input on
# the group's tie nets. Registers are clocked by the low tie, so no clock tree reaches them, and they are kept
# out of dont_touch, which stops the tree builder. Returns the new instances.
proc spare_group {block index x y mix} {
    set dbu [$block getDbUnitsPerMicron]
    set db [ord::get_db]
    set name [format "%sg%02d" $::spare_prefix $index]
    set nets [dict create]
    foreach level {lo hi} master {TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R} {
        set net [odb::dbNet_create $block ${name}_$level]
        set tie [odb::dbInst_create $block [$db findMaster $master] ${name}_tie$level]
        [$tie getFirstOutput] connect $net
        dict set nets $level [list $net $tie]
    }

    set cells {}
    foreach {kind master count level} $mix {
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_${kind}_$copy]
            if {$inst eq "NULL"} { error "spares: cannot make $master" }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect [lindex [dict get $nets $level] 0] }
            }
            lappend cells $inst
        }
    }
    set ties [lmap level {lo hi} { lindex [dict get $nets $level] 1 }]

    # three rows, the wider cells first
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set members [concat $cells $ties]
    set widths [lmap inst $members { [$inst getMaster] getWidth }]
    set total [tcl::mathop::+ {*}$widths]
    set left [expr {round($x * $dbu - $total / 6.0)}]
    set bottom [expr {$row_height * round(($y * $dbu - 1.5 * $row_height) / $row_height)}]
    set offsets {0 0 0}
    foreach inst [lsort -command {apply {{a b} {
        expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
    }}} $members] {
        set row [lsearch -exact $offsets [tcl::mathfunc::min {*}$offsets]]
        $inst setLocation [expr {$left + [lindex $offsets $row]}] [expr {$bottom + $row * $row_height}]
        $inst setPlacementStatus PLACED
        lset offsets $row [expr {[lindex $offsets $row] + [[$inst getMaster] getWidth]}]
    }

    foreach inst $members {
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
    }
    foreach level {lo hi} { [lindex [dict get $nets $level] 0] setDoNotTouch 1 }
    return $members
}

proc is_spare {inst} {
    string match ${::spare_prefix}* [$inst getName]
}

# spares by group, instance, cell and place in microns
proc write_spares {block file} {
    set dbu [$block getDbUnitsPerMicron]
    set channel [open $file w]
    puts $channel "group\tinstance\tcell\tx_um\ty_um"
    foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getInsts]] {
        if {![is_spare $inst]} continue
        regexp {^spare_g(\d+)_} [$inst getName] -> group
        lassign [$inst getLocation] x y
        puts $channel [format "%s\t%s\t%s\t%.3f\t%.3f" $group [$inst getName] [[$inst getMaster] getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    close $channel
}

# a mix file: kind, cell, count and tie on each line
proc read_spare_mix {path} {
    set channel [open $path]
    set mix {}
    foreach line [split [read $channel] \n] {
        set line [string trim [regsub {#.*} $line {}]]
        if {$line eq {}} continue
        if {[llength $line] != 4 || ![string is integer -strict [lindex $line 2]] || [lindex $line 3] ni {lo hi}} {
            error "spares: $path: cannot read '$line'"
        }
        lappend mix {*}$line
    }
    close $channel
    if {$mix eq {}} { error "spares: $path holds no cells" }
    return $mix
}

# all groups of a level, after global placement
proc add_spares {block radius mix_file file} {
    set mix [read_spare_mix $mix_file]
    set dbu [$block getDbUnitsPerMicron]
    set db [ord::get_db]
    set area 0
    foreach {kind master count level} $mix {
        set cell [$db findMaster $master]
        set area [expr {$area + $count * [$cell getWidth] * [$cell getHeight]}]
    }
    foreach master {TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R} {
        set cell [$db findMaster $master]
        set area [expr {$area + [$cell getWidth] * [$cell getHeight]}]
    }
    set points [spare_points $block $radius]
    set index 0
    foreach point $points {
        spare_group $block $index {*}$point $mix
        incr index
    }
    set channel [open $file w]
    puts $channel "group\tx_um\ty_um"
    set index 0
    foreach point $points {
        puts $channel [format "%02d\t%.2f\t%.2f" $index {*}$point]
        incr index
    }
    close $channel
    puts "spares: [llength $points] groups of [format %.3f [expr {$area / double($dbu) / $dbu}]] um2"
    return [llength $points]
}
