source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] .. recover.tcl]

set block [ord::get_db_block]
set ::recover_sdc $env(TOP_SDC)
set ::recover_rules $env(PLATFORM_DIR)/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock M4-M7
set route_options [list -output_drc $reports/$step.drc.rpt -verbose 1]
if {[llength [info commands top_detailed_route]]} {
    proc recover_detailed_route {options} { top_detailed_route $options }
}
set log [open $reports/$step.txt w]
puts $log "hold margin $::recover_margin ps, slack in ps at SS (slow) and FF (fast) on the router's extraction"

# routed layout as it stands
recover_extract $top_dir/$step.spef
recover_readings routed $log

# hold buffers whose paths meet the margin without them
# Only cells added here may move, so that the routed placement stays as it was.
set removable [removable_chains $block $log]
set locked [lock_placement $block]
global_route -start_incremental
set nets [remove_hold_buffers $block $removable]
puts "recover: removed [llength $removable] hold buffers"
puts $log "removed [llength $removable] hold buffers, [llength $nets] nets routed again"
recover_route $block $nets $route_options

# hold again where a path fell under the margin, in both modes
recover_extract $top_dir/$step.spef
set readings [recover_readings removed $log]
set short 0
foreach mode {func shift} {
    foreach corner {slow fast} {
        set hold [dict get $readings $mode hold.$corner]
        if {$hold ne "none" && $hold < $::recover_margin} { set short 1 }
    }
}
set added {}
if {$short} {
    set before [cell_names $block]
    global_route -start_incremental
    repair_timing -hold -hold_margin $::recover_margin
    recover_mode shift
    repair_timing -hold -hold_margin $::recover_margin
    recover_mode func
    detailed_placement
    set added [new_cells $block $before]
    recover_route $block [cell_nets $added] $route_options
    recover_extract $top_dir/$step.spef
    recover_readings repaired $log
}
puts "recover: inserted [llength $added] hold cells"
puts $log "inserted [llength $added] hold cells"
unlock_placement $locked
check_placement

set violations [route_violations $reports/$step.check.rpt]
puts $log "violations $violations"
set summary [open $reports/$step.violations.txt w]
puts $summary "violations $violations"
close $summary
puts "recover: $violations violations after routing"
close $log
file delete $top_dir/$step.spef

save_step
