source [file join [file dirname [info script]] load.tcl]

# port buffers
# Every switching port needs a buffer of its own, and the soft-bit buffers land in the west margin's rows.
buffer_ports -inputs -outputs

# The mode pins are held by case analysis, which buffer_ports passes by, and their buffers are kept
# from later repairs, which would take them out again.
foreach port {scan_en test_mode} {
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [[[ord::get_db_block] findBTerm $port] getNet] \
        -buffer_name ${port}_buffer -net_name ${port}_buffered]
    set_dont_touch [get_cells [$buffer getName]]
}

# density at the spine's east end
# The switch settles where the lanes' outputs come up the east margin and the symbols leave east, and at
# full density the margin beside the corners of lanes 1 and 2 asked the router for about 119% of its tracks.
# A soft, partial blockage keeps the cells there at half density.
set block [ord::get_db_block]
set reach [ord::microns_to_dbu 8.0]
foreach name {u_lane1 u_lane2} {
    set box [[$block findInst $name] getBBox]
    set edge [expr {$name eq "u_lane1" ? [$box yMin] : [$box yMax]}]
    set blockage [odb::dbBlockage_create $block [expr {[$box xMax] - $reach}] [expr {$edge - $reach}] \
        [[$block getDieArea] xMax] [expr {$edge + $reach}]]
    $blockage setSoft
    $blockage setMaxDensity 50
}

# placement
global_placement -timing_driven -density 0.6

estimate_parasitics -placement
if {[llength [info commands top_repair_design]]} { top_repair_design } else { repair_design }

# setup repair
# The outer lanes' reset and scan pins lie 80 to 300 um from the spine, further than the repair of
# slew alone buffers well.
repair_timing -setup

# spare groups, planned to 21 um as in the lane, after the repairs
source [file join [file dirname [info script]] .. spares.tcl]
add_spares $block 21.0 [file join [file dirname [info script]] spare_mix.txt] \
    $reports/$step.spare_groups.tsv
detailed_placement
improve_placement

# The annealing moves port buffers away from the far lanes' pins, so setup is repaired once more on the
# legal placement.
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# The blockages go once the cells stand, because a DEF may not give one placement blockage both SOFT and
# PARTIAL, and the sign-off's reader stops at it.
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}
check_placement

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
    > $reports/3_place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_limits.rpt

# slack summary for the flow's own check, in ps
set summary [open $reports/3_place.slack.txt w]
puts $summary "setup [worst_slack -max]"
puts $summary "hold [worst_slack -min]"
close $summary

write_spares $block $reports/$step.spares.tsv
save_step
