# supply stripes, which the pins keep clear of
# Each set is a ground and a power strap, ground first; offsets and pitches go from centre line to centre line.
# The M1 and M2 rails are only 18 nm wide, so most of the drop is along them: M5 straps every 5.4 um keep each
# cell within 2.7 um of rail from a strap. At 10.8 um the drop reached 1.5 to 2% of the supply. The M6 straps,
# which are the lane's supply pins, stand as close, so that the SRAMs' M5 straps reach M6 every 5.4 um.
set stripes {
    M5 {width 0.12 spacing 0.072 pitch 5.4 offset 2.7}
    M6 {width 0.288 spacing 0.096 pitch 5.4 offset 2.7}
}

# spans {low high} across a layer's direction that its straps take, widened by a margin
proc stripe_spans {layer extent margin} {
    set plan [dict get $::stripes $layer]
    set half [expr {[dict get $plan width] / 2.0 + $margin}]
    set spans {}
    for {set at [dict get $plan offset]} {$at < $extent} {set at [expr {$at + [dict get $plan pitch]}]} {
        foreach centre [list $at [expr {$at + [dict get $plan width] + [dict get $plan spacing]}]] {
            lappend spans [list [expr {$centre - $half}] [expr {$centre + $half}]]
        }
    }
    return $spans
}
