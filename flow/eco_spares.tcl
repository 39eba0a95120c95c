# spares for a metal-only change
# A spare is free while every input is on its group's tie nets and its output is open. Taking one moves pins
# from the tie nets to the change's nets, and the nets so touched are routed again by recover_route.
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match ${::spare_prefix}g*_?? [$net getName]])} { return 0 }
        if {[$iterm isOutputSignal] && $net ne "NULL"} { return 0 }
    }
    return 1
}

# nearest free spare of a kind (nand2, reg and so on) to {x y} in microns
proc spare_nearest {block kind x y} {
    set dbu [$block getDbUnitsPerMicron]
    set best NULL
    set distance Inf
    foreach inst [$block getInsts] {
        if {![regexp "^${::spare_prefix}g\\d+_${kind}_\\d+\$" [$inst getName]] || ![spare_free $inst]} continue
        lassign [$inst getLocation] ix iy
        set here [expr {hypot($ix / double($dbu) - $x, $iy / double($dbu) - $y)}]
        if {$here < $distance} {
            set distance $here
            set best $inst
        }
    }
    if {$best eq "NULL"} { error "spares: no free $kind is left" }
    return $best
}

# one pin of a spare onto a net; returns the nets whose pins changed
proc spare_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "spares: [$inst getName] has no pin $pin" }
    set touched [list [$net getName]]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend touched [$old getName]
        $iterm disconnect
    }
    $iterm connect $net
    $inst setDoNotTouch 1
    return $touched
}
