set top [expr {[info exists env(POWER_LEVEL)] && $env(POWER_LEVEL) eq "top"}]
read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) { read_lef $lef }
read_lef [expr {$top ? $env(LANE_LEF) : $env(SRAM_LEF)}]
read_db $env(POWER_DB)
set block [ord::get_db_block]

# spare mix of this level
source [file join [file dirname [info script]] .. flow spares.tcl]
set spare_cells [dict create]
foreach {kind master number level} [read_spare_mix $env(POWER_SPARE_MIX)] { dict set spare_cells $kind $master }

# clock network
# Buffers, inverters and clock gates from the clock ports to the registers and macros. The registers' own clock
# power stays with the logic.
set clock_ports [expr {$top ? {core_clk hclk} : {core_clk}}]
set clock_cells [dict create]
set queue [lmap port $clock_ports { [$block findBTerm $port] getNet }]
while {$queue ne {}} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|ICG)} $master] || [dict exists $clock_cells [$inst getName]]} continue
        if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
        dict set clock_cells [$inst getName] 1
        lappend queue [[$inst getFirstOutput] getNet]
    }
}
set gates [llength [lsearch -all [lmap name [dict keys $clock_cells] { [[$block findInst $name] getMaster] getName }] ICG*]]
if {!$top && $gates == 0} { error "power_split: no clock gate behind core_clk" }

# sign-off's figures, in mW
proc figure {path key} {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp "\"$key\": (\[-+0-9.eE\]+)" $text -> value] || ![string is double -strict $value]} {
        error "power_split: no $key figure in $path"
    }
    return $value
}

# sign-off's table of instance power, in W
set macro_class [expr {$top ? "lanes" : "sram"}]
set classes [list clock hold spare $macro_class logic]
foreach class $classes {
    dict set power $class 0.0
    dict set leakage $class 0.0
    dict set count $class 0
    dict set area $class 0.0
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set table [open $env(POWER_TABLE)]
if {[gets $table] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "power_split: $env(POWER_TABLE) does not start with the heading of an instance power table"
}
# The table writes names without the escapes that the database keeps.
set instances [dict create]
foreach inst [$block getInsts] { dict set instances [string map {\\ {}} [$inst getName]] $inst }
set seen [dict create]
set groups [dict create]
set table_total 0.0
set line_number 1
while {[gets $table line] >= 0} {
    incr line_number
    set fields [split $line \t]
    if {[llength $fields] != 6 || 0 in [lmap value [lrange $fields 2 5] { string is double -strict $value }]} {
        error "power_split: line $line_number of $env(POWER_TABLE) is not an instance's power: $line"
    }
    lassign $fields name cell internal switching cell_leakage total
    if {![dict exists $instances $name]} { error "power_split: $name of the table is not in $env(POWER_DB)" }
    set inst [dict get $instances $name]
    if {[[$inst getMaster] getName] ne $cell} { error "power_split: $name is a $cell in the table" }
    if {[dict exists $seen [$inst getName]]} { error "power_split: $name has a second row on line $line_number" }
    dict set seen [$inst getName] 1
    set table_total [expr {$table_total + $total}]
    if {[regexp {^(FILLER|TAPCELL)} $cell]} continue

    # Hold buffers and spares are known by name alone, so a name that starts like either must fit it exactly.
    if {[string match hold* $name] && ![regexp {^hold\d+$} $name]} {
        error "power_split: $name starts like a hold buffer but is not named hold<N>"
    }
    if {[string match spare* $name] && ![regexp {^spare_g(\d+)_(?:tie(lo|hi)|([a-z0-9]+)_\d+)$} $name -> group tie kind]} {
        error "power_split: $name starts like a spare but is not named spare_g<N>_<kind>_<copy> or spare_g<N>_tielo/tiehi"
    }
    if {[dict exists $clock_cells [$inst getName]]} {
        set class clock
    } elseif {[string match hold* $name]} {
        if {![regexp {^(BUF|HB)} $cell]} { error "power_split: hold buffer $name is a $cell" }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [string match spare* [[$iterm getNet] getName]]} {
                error "power_split: hold buffer $name hangs on the spare tie net [[$iterm getNet] getName]"
            }
        }
        set class hold
    } elseif {[string match spare* $name]} {
        if {$tie ne ""} {
            set expected TIE[string toupper $tie]*
        } elseif {[dict exists $spare_cells $kind]} {
            set expected [dict get $spare_cells $kind]
        } else {
            error "power_split: spare $name is of a kind that $env(POWER_SPARE_MIX) does not list"
        }
        if {![string match $expected $cell]} { error "power_split: spare $name is a $cell, not $expected" }
        dict set groups $group 1
        set class spare
    } elseif {[[$inst getMaster] isBlock]} {
        if {$top && $cell ne "ifec_lane"} { error "power_split: block $name at the top is a $cell, not a lane" }
        set class $macro_class
    } else {
        set class logic
    }
    dict set power $class [expr {[dict get $power $class] + $total}]
    dict set leakage $class [expr {[dict get $leakage $class] + $cell_leakage}]
    dict incr count $class
    set master [$inst getMaster]
    dict set area $class [expr {[dict get $area $class] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
close $table

# every placed instance but fillers and taps must have a row
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|TAPCELL)} $master]} continue
    if {![dict exists $seen [$inst getName]]} { error "power_split: [$inst getName] ($master) has no row" }
}

# Fillers and taps join no class, so the classes must still add up to the table.
set total [tcl::mathop::+ {*}[dict values $power]]
if {abs($total - $table_total) > 1e-9 * abs($table_total) + 1e-15} {
    error [format "power_split: the classes add up to %.6f mW, the table to %.6f mW" [expr {$total * 1e3}] \
        [expr {$table_total * 1e3}]]
}

# The top's table gives each lane nothing, and the sign-off adds the power of the lane's own run to every copy,
# so the lanes take that run's power and the sum is held to the top's own figure.
if {$top} {
    set lane_mw [figure $env(POWER_LANE_REPORT) power_mw]
    set lane_leakage_mw [figure $env(POWER_LANE_REPORT) leakage_power_mw]
    set copies [dict get $count lanes]
    if {$copies == 0} { error "power_split: no lane in $env(POWER_DB)" }
    dict set power lanes [expr {[dict get $power lanes] + $copies * $lane_mw / 1e3}]
    dict set leakage lanes [expr {[dict get $leakage lanes] + $copies * $lane_leakage_mw / 1e3}]
    set total [tcl::mathop::+ {*}[dict values $power]]
    set signoff_mw [figure $env(POWER_REPORT) power_mw]
    if {abs($total * 1e3 - $signoff_mw) > 1e-9 * abs($signoff_mw) + 1e-12} {
        error [format "power_split: the classes with %d lanes of %.4f mW add up to %.6f mW, the sign-off to %.6f mW" \
            $copies $lane_mw [expr {$total * 1e3}] $signoff_mw]
    }
}

# report
set all_leakage [tcl::mathop::+ {*}[dict values $leakage]]
set report [open $env(POWER_OUT) w]
puts $report "table $env(POWER_TABLE)"
puts $report "database $env(POWER_DB)"
if {$top} {
    puts $report [format "lanes %d, each %.2f mW of its own run (%s), as the sign-off counts them" \
        $copies $lane_mw $env(POWER_LANE_REPORT)]
}
puts $report "clock tree from [join $clock_ports {, }]: [dict size $clock_cells] cells, $gates of them clock gates"
puts $report [format "%-8s %8s %10s %10s %7s %12s" class cells "area um2" mW share "leakage uW"]
foreach class $classes {
    set watts [dict get $power $class]
    puts $report [format "%-8s %8d %10.1f %10.2f %6.1f%% %12.2f" $class [dict get $count $class] [dict get $area $class] \
        [expr {$watts * 1e3}] [expr {100.0 * $watts / $total}] [expr {[dict get $leakage $class] * 1e6}]]
}
puts $report [format "%-8s %8d %10.1f %10.2f %7s %12.2f" total [tcl::mathop::+ {*}[dict values $count]] \
    [tcl::mathop::+ {*}[dict values $area]] [expr {$total * 1e3}] "" [expr {$all_leakage * 1e6}]]
puts $report ""
puts $report [format "spares: %d cells in %d groups, %.3f uW of leakage (%.2f%% of all leakage) and %.3f uW in all" \
    [dict get $count spare] [dict size $groups] [expr {[dict get $leakage spare] * 1e6}] \
    [expr {$all_leakage > 0 ? 100.0 * [dict get $leakage spare] / $all_leakage : 0.0}] [expr {[dict get $power spare] * 1e6}]]
puts $report [format "the classes add up to the table's %.4f mW%s" [expr {$table_total * 1e3}] \
    [expr {$top ? [format " and, with the lanes, to the sign-off's %.4f mW" $signoff_mw] : ""}]]
close $report
