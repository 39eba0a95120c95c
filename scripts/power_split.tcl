read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) { read_lef $lef }
read_lef $env(SRAM_LEF)
read_db $env(POWER_DB)
set block [ord::get_db_block]

# clock network
# Buffers, inverters and clock gates from core_clk to the registers and macros. The registers' own clock power
# stays with the logic.
set clock_cells [dict create]
set queue [list [[$block findBTerm core_clk] getNet]]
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
if {$gates == 0} { error "power_split: no clock gate behind core_clk" }

# sign-off's table of instance power, in W
set classes {clock hold sram logic}
foreach class $classes {
    dict set power $class 0.0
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
set line_number 1
while {[gets $table line] >= 0} {
    incr line_number
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
        error "power_split: line $line_number of $env(POWER_TABLE) is not an instance's power: $line"
    }
    lassign $fields name cell internal switching leakage total
    if {![dict exists $instances $name]} { error "power_split: $name of the table is not in $env(POWER_DB)" }
    set inst [dict get $instances $name]
    if {[[$inst getMaster] getName] ne $cell} { error "power_split: $name is a $cell in the table" }
    dict set seen [$inst getName] 1
    if {[regexp {^(FILLER|TAPCELL)} $cell]} continue
    if {[dict exists $clock_cells [$inst getName]]} {
        set class clock
    } elseif {[string match hold* $name]} {
        set class hold
    } elseif {[[$inst getMaster] isBlock]} {
        set class sram
    } else {
        set class logic
    }
    dict set power $class [expr {[dict get $power $class] + $total}]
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

# report
set total [tcl::mathop::+ {*}[dict values $power]]
set report [open $env(POWER_OUT) w]
puts $report "table $env(POWER_TABLE)"
puts $report "database $env(POWER_DB)"
puts $report "clock tree: [dict size $clock_cells] cells, $gates of them clock gates"
puts $report [format "%-8s %8s %10s %10s %7s" class cells "area um2" mW share]
foreach class $classes {
    set watts [dict get $power $class]
    puts $report [format "%-8s %8d %10.1f %10.2f %6.1f%%" $class [dict get $count $class] [dict get $area $class] \
        [expr {$watts * 1e3}] [expr {100.0 * $watts / $total}]]
}
puts $report [format "%-8s %8d %10.1f %10.2f" total [tcl::mathop::+ {*}[dict values $count]] \
    [tcl::mathop::+ {*}[dict values $area]] [expr {$total * 1e3}]]
close $report
