source [file join [file dirname [info script]] load.tcl]

# port buffers
# scan_en stays under case analysis, so port buffering leaves it out, and repair builds its tree.
buffer_ports -inputs -outputs

# placement
set density [expr {[info exists env(PLACE_DENSITY)] ? $env(PLACE_DENSITY) : 0.68}]
global_placement -timing_driven -density $density

estimate_parasitics -placement
if {[llength [info commands lane_repair_design]]} { lane_repair_design } else { repair_design }
detailed_placement

# setup repair ahead of the tree, which may rebuild logic cones; registers keep their names
estimate_parasitics -placement
repair_timing -setup

# spare groups
# Every site must lie within 25 um of a group, and the groups are planned to 21 um, leaving 4 um for their
# own width and legalisation. They come in after the repairs, which they would otherwise steer: put in ahead
# of them, they took the placed utilisation from 56.2% to 56.5%, 0.14 points more than their own area.
source [file join [file dirname [info script]] .. spares.tcl]
add_spares [ord::get_db_block] 21.0 [file join [file dirname [info script]] spare_mix.txt] \
    $reports/$step.spare_groups.tsv
detailed_placement
improve_placement
check_placement

# reports
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 20 -format full -fields {fanout capacitance} > $reports/$step.setup.txt
report_checks -path_delay min -group_path_count 10 > $reports/$step.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$step.electrical.txt
if {[llength [info commands lane_failing_paths]]} { lane_failing_paths $reports/$step.failing.tsv }

# worst path of each port group, against the budgets
set ports $reports/$step.ports.txt
close [open $ports w]
foreach {group direction names} {
    soft -from {soft_data[*] soft_valid soft_start}
    control -from {core_rst_n cfg_score_limit[*]}
    scan_in -from {scan_in[*]}
    symbols -to {sym_data[*] sym_valid}
    counts -to {stat_words[*] stat_bits[*] stat_uncorr[*]}
    scan_out -to {scan_out[*]}
} {
    foreach delay {max min} {
        set heading [open $ports a]
        puts $heading "== $group $delay"
        close $heading
        report_checks -path_delay $delay -format end -group_path_count 1 $direction [get_ports $names] >> $ports
    }
}

report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# slack summary for the flow's own check, in ps
set summary [open $reports/$step.slack.txt w]
puts $summary "setup [worst_slack -max]"
puts $summary "hold [worst_slack -min]"
close $summary

write_spares [ord::get_db_block] $reports/$step.spares.tsv
write_db $env(LANE_DIR)/$step.odb
write_def $env(LANE_DIR)/$step.def
