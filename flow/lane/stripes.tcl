# supply stripes, which the pins keep clear of
# Each set is a ground and a power strap, ground first; offsets and pitches go from centre line to centre line.
set stripes {
    M5 {width 0.12 spacing 0.072 pitch 10.8 offset 5.4}
    M6 {width 0.288 spacing 0.096 pitch 10.8 offset 2.7}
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
