# Placement of speed grade 1600's lane: the release's script (place.tcl), with its setup repair ahead of the
# clock tree narrowed to threshold swaps.
#
# The grade starts from the release's synthesised netlist on the release's outline, where the placed utilisation
# band (56.0 +- 0.5%) leaves about 0.3% of cell area (specification, Speed grades). Here no cell is added, sized or
# moved for setup: cells on the paths that miss, or come within GRADE_SWAP_MARGIN of missing, on the placed timing
# take a faster threshold of the same function and drive. The flavours share footprints and pin shapes, so a swap
# changes neither the area nor the pin access. Sizing and buffering come after the clock tree.

# ps of setup slack that a path may have and still take swaps: the grade's setup margin behind the tree and the
# spread between placed and routed timing that the release's lane showed at the tree (run lane-13)
set ::grade_swap_margin 25

# Swaps go to SLVT alone, so that the SLVT share stays on the paths that need it. The smallest sizes and the clock
# gate are barred for pin access and from new logic, which a swap keeps, so their SLVT twins are free here.
proc grade_swap {} {
    set slower [get_lib_cells -quiet {*_ASAP7_75t_L *_ASAP7_75t_R}]
    set twins [get_lib_cells -quiet {*xp*_ASAP7_75t_SL *x1p*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}]
    set twins [lsearch -all -inline -not -regexp [lmap cell $twins { get_full_name $cell }] {/(HB|DFF|SDFL|DHL|DLL)}]
    set_dont_use $slower
    unset_dont_use [get_lib_cells $twins]
    grade_full_repair_timing -setup -sequence vt_swap -setup_margin $::grade_swap_margin
    unset_dont_use $slower
    set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* SDFL* DHL* DLL*}]

    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {_ASAP7_75t_(SL|L|R)$} $master - flavour]} { dict incr counts $flavour }
    }
    puts "place_1600: cells by threshold after the swaps: $counts"
}

rename repair_timing grade_full_repair_timing
proc repair_timing {args} {
    if {$args ne "-setup"} { error "place_1600: repair_timing $args where place.tcl calls repair_timing -setup" }
    grade_swap
}

# The spare groups and the last legalisation move cells on the paths that the swaps served, so the cells that they
# leave short take swaps once more.
rename improve_placement grade_improve_placement
proc improve_placement {args} {
    grade_improve_placement {*}$args
    estimate_parasitics -placement
    grade_swap
}

source [file join [file dirname [info script]] place.tcl]
