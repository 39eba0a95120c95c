# Floorplan of speed grade 1600's top: the release's (floorplan.tcl), with the pins that the release leaves to the
# pin placer put where release 1.3 has them.
#
# The release fixes the soft-bit and symbol pins by script and lets the pin placer order the bus, clock, reset,
# mode and scan pins at the spine's west end by the cells that they reach, which moved 68 of them in each of
# releases 1.1 and 1.2. A grade is a drop-in for the chip, so every one of those pins takes its layer and place
# from the pin map (doc/pin_map.csv, release 1.3's top) instead. The placer is not called: a pin that the map
# lacks, or a map row of an edge other than west, stops the step.

set ::grade_pin_map [file normalize [file join [file dirname [info script]] .. .. doc pin_map.csv]]

proc grade_read_pin_map {path} {
    set rows [dict create]
    set file [open $path]
    set header {}
    while {[gets $file line] >= 0} {
        if {[string match #* $line] || $line eq ""} continue
        set fields [split $line ,]
        if {$header eq {}} {
            set header $fields
            if {[lrange $header 0 7] ne {pin bus lane bit edge layer x_um y_um}} {
                error "floorplan: $path has the columns '$header'"
            }
            continue
        }
        lassign $fields pin - - - edge layer x y
        dict set rows $pin [list $edge $layer $x $y]
    }
    close $file
    if {![dict size $rows]} { error "floorplan: no rows in $path" }
    return $rows
}

# stands in for the pin placer, which floorplan.tcl calls once for the spine's pins
proc place_pins {args} {
    set rows [grade_read_pin_map $::grade_pin_map]
    set placed 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[llength [$bterm getBPins]]} continue
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![dict exists $rows $name]} { error "floorplan: pin $name is not in $::grade_pin_map" }
        lassign [dict get $rows $name] edge layer x y
        if {$edge ne "west"} { error "floorplan: pin $name stands on the $edge edge in the pin map, not at the spine's west end" }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        incr placed
    }
    puts "floorplan: $placed pins placed from the pin map"
}

source [file join [file dirname [info script]] floorplan.tcl]
