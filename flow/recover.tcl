# edits of a routed database: readings, hold buffers that paths no longer need, and incremental routing
# The procedures take the level's SDC and extraction rules from ::recover_sdc and ::recover_rules. A metal-only
# change calls the same reading, editing and routing procedures on its spare cells.

set ::recover_margin 5.0

# extraction of the routed wires, one file for both corners
proc recover_extract {spef} {
    extract_parasitics -ext_model_file $::recover_rules
    write_spef $spef
    foreach corner {slow fast} { read_spef -corner $corner $spef }
}

# The shift constraints are read with scan_en free, and func again with its case analysis. Constraints read
# later add to the earlier ones, so the case analysis is taken off first.
proc recover_mode {mode} {
    if {$mode eq "shift"} { unset_case_analysis [get_ports scan_en] }
    set ::SIGNOFF_MODE $mode
    read_sdc $::recover_sdc
    set_propagated_clock [all_clocks]
}

# worst setup and hold slack of each corner in ps, and slew and capacitance violations, in the present mode
proc recover_reading {} {
    set reading [dict create]
    foreach corner {slow fast} {
        foreach {key delay} {setup max hold min} {
            set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] 0]
            dict set reading $key.$corner [expr {$path eq "" ? "none" : [format %.1f [expr {[$path slack] * 1e12}]]}]
        }
    }
    dict set reading slew [sta::max_slew_violation_count]
    dict set reading capacitance [sta::max_capacitance_violation_count]
    return $reading
}

# readings of both modes, logged under a label, as {mode reading ...}
proc recover_readings {label channel} {
    set readings [dict create]
    foreach mode {func shift} {
        recover_mode $mode
        dict set readings $mode [recover_reading]
        puts $channel [format "%-22s %-6s %s" $label $mode [dict get $readings $mode]]
    }
    recover_mode func
    return $readings
}

# hold buffers (repair_timing -hold names them hold<N>) in chains: each chain's head is driven by another cell or a
# port, and its sinks are the pins and ports that its last buffers drive
proc hold_chains {block} {
    set buffers [dict create]
    foreach inst [$block getInsts] {
        if {[string match hold* [$inst getName]]} { dict set buffers [$inst getName] $inst }
    }
    set chains [dict create]
    dict for {name inst} $buffers {
        set driver [[[recover_input $inst] getNet] getFirstOutput]
        if {$driver ne "NULL" && [dict exists $buffers [[$driver getInst] getName]]} continue
        set members {}
        set sinks {}
        set queue [list $inst]
        while {[llength $queue]} {
            set queue [lassign $queue member]
            lappend members [$member getName]
            set net [[$member getFirstOutput] getNet]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[dict exists $buffers [[$iterm getInst] getName]]} {
                    lappend queue [$iterm getInst]
                } else {
                    lappend sinks [sta::db_to_sta_pin $iterm]
                }
            }
            foreach bterm [$net getBTerms] { lappend sinks [sta::find_pin [$bterm getName]] }
        }
        dict set chains $name [dict create members $members sinks $sinks]
    }
    return $chains
}

proc recover_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    error "recover: [$inst getName] has no input"
}

# delay of the hold buffers on a path, with the wires between them
proc hold_delay {path} {
    set delay 0.0
    set previous {0 0}
    foreach point [$path points] {
        set inst [[$point pin] instance]
        set here [expr {$inst ne "NULL" && [string match hold* [get_full_name $inst]]}]
        if {$here && ([lindex $previous 1] || [get_property [$point pin] direction] eq "output")} {
            set delay [expr {$delay + ([$point arrival] - [lindex $previous 0]) * 1e12}]
        }
        set previous [list [$point arrival] $here]
    }
    return $delay
}

# Least hold slack of a chain's sinks without the hold buffers on their worst paths, in ps, at both corners in
# the present mode; a chain whose sinks have no hold path reads none.
proc chain_margin {chain} {
    set least none
    foreach pin [dict get $chain sinks] {
        foreach corner {slow fast} {
            set path [lindex [find_timing_paths -path_delay min -through $pin -scenes $corner -group_path_count 1] 0]
            if {$path eq ""} continue
            set margin [expr {[$path slack] * 1e12 - [hold_delay $path]}]
            if {$least eq "none" || $margin < $least} { set least $margin }
        }
    }
    return $least
}

# chains whose sinks meet hold by the margin without them, in func and in shift at SS and FF; a chain that no
# mode times stays
proc removable_chains {block channel} {
    set chains [hold_chains $block]
    set margins [dict create]
    foreach mode {func shift} {
        recover_mode $mode
        dict for {name chain} $chains {
            set margin [chain_margin $chain]
            if {$margin eq "none"} continue
            if {![dict exists $margins $name] || $margin < [dict get $margins $name]} { dict set margins $name $margin }
        }
    }
    recover_mode func

    set removable {}
    set kept 0
    set untimed 0
    dict for {name chain} $chains {
        if {![dict exists $margins $name]} {
            incr untimed
        } elseif {[dict get $margins $name] >= $::recover_margin} {
            lappend removable {*}[dict get $chain members]
        } else {
            incr kept
        }
    }
    puts $channel "chains [dict size $chains], buffers [llength [concat {*}[lmap chain [dict values $chains] { dict get $chain members }]]]"
    puts $channel "removable buffers [llength $removable], chains kept [expr {$kept + $untimed}] ($untimed with no hold path)"
    return $removable
}

# cells that stand keep their places: only new cells move in legalisation
proc lock_placement {block} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock_placement {locked} {
    foreach inst $locked {
        if {![catch {$inst getName}]} { $inst setPlacementStatus PLACED }
    }
}

# Buffers go with their output nets, and the input net takes their loads, so its wires are routed again.
proc remove_hold_buffers {block names} {
    if {![llength $names]} { return {} }
    set nets [lsort -unique [lmap name $names { [[recover_input [$block findInst $name]] getNet] getName }]]
    remove_buffers {*}[lmap name $names { get_cells $name }]
    foreach name $names {
        if {[$block findInst $name] ne "NULL"} { error "recover: $name is still in the design" }
    }
    return $nets
}

# nets whose pins changed lose their wires, and the global routes of the session's edits are brought up to
# date before the router routes them
proc recover_route {block nets route_options} {
    foreach name [lsort -unique $nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    if {[llength [info commands recover_detailed_route]]} {
        recover_detailed_route $route_options
    } else {
        detailed_route {*}$route_options
    }
}

# nets of instances that a step added, by name prefix against the names before it
proc new_cells {block before} {
    set known [dict create]
    foreach name $before { dict set known $name 1 }
    lmap inst [$block getInsts] { expr {[dict exists $known [$inst getName]] ? [continue] : $inst} }
}

proc cell_names {block} {
    lmap inst [$block getInsts] { $inst getName }
}

proc cell_nets {insts} {
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                set net [$iterm getNet]
                if {$net ne "NULL"} { lappend nets [$net getName] }
            }
        }
    }
    lsort -unique $nets
}

# router violations from a fresh check of the finished wires
proc route_violations {file} {
    detailed_route -check_only -output_drc $file
    set report [open $file]
    set violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
    return $violations
}
