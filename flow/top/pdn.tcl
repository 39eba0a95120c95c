source [file join [file dirname [info script]] load.tcl]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# cell rows of the spine and margins
define_pdn_grid -name top -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.5
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# straps over the whole die
# The clock spurs to lanes 0 and 3 run on M7 across lanes 1 and 2 straight above the lanes' clock pins,
# so the M7 straps stand half their spacing to either side of that column.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "ifec_lane"} {
        set clock_pin [$inst findITerm core_clk]
        break
    }
}
set clock_box [$clock_pin getBBox]
set clock_x [ord::dbu_to_microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
set m7_width 0.544
set m7_step 5.4
set m7_offset [format %.3f [expr {fmod($clock_x + $m7_step / 2 - $m7_width / 2, $m7_step)}]]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_step - $m7_width}] \
    -pitch [expr {2 * $m7_step}] -offset $m7_offset -extend_to_boundary
# The drop analysis draws each lane's whole current at three points of every one of its M6 pins: the middle,
# which is the clock column, and the two ends. With the nearest straps 2.4 and 3.0 um from the middle,
# 3 to 5 mA a pin ran along 0.288 um of M6 and dropped 13 of the 22 mV seen at the lanes. One strap of each
# rail now stands beside the spur, 0.2 um clear of its double-width wire (ground to the west, power to the
# east), and straps of the rail whose regular strap lies over 1 um from a lane's end stand 0.35 um inside it.
set spur_clear [expr {0.032 + 0.2 + $m7_width / 2}]
set lane_box [[$clock_pin getInst] getBBox]
set lane_west [ord::dbu_to_microns [$lane_box xMin]]
set lane_east [ord::dbu_to_microns [$lane_box xMax]]
foreach {net at} [list VSS [expr {$clock_x - $spur_clear}] VDD [expr {$clock_x + $spur_clear}] \
        VDD [expr {$lane_west + 0.35}] VSS [expr {$lane_east - 0.35}] VDD [expr {$lane_east - 1.05}]] {
    add_pdn_stripe -grid top -layer M7 -nets $net -width $m7_width -pitch 400 -number_of_straps 1 \
        -offset [format %.3f $at] -extend_to_boundary
}

# M8 and M9 carry only the supplies, but no strap may be wider than 2 um, and M9 has 0.4 ohm a square.
# Single 1.6 um straps under each bump dropped 9 to 11% of the supply, so M8 is covered by pairs of 1.8 um
# straps every 5.6 um, and each bump column on M9 (VDD at x = 10 + 40k, VSS 20 um east of it) is a group of
# three 1.8 um straps 6 um apart that the bump's 16 um pad spans. Straps under 1.805 um need no second cut.
# The grid builder takes these offsets as centre lines, and it dropped every other strap of groups 3 um apart.
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 1.0 -extend_to_boundary
foreach net {VDD VSS} column {10.0 30.0} {
    foreach shift {-6.0 0.0 6.0} {
        add_pdn_stripe -grid top -layer M9 -nets $net -width 1.8 -pitch 40 \
            -offset [expr {$column + $shift}] -extend_to_boundary
    }
}

# Via arrays take wider cut pitches than pdngen's own, because its V6 cuts stand 34 nm apart where the
# rules want 45, and its V8 cuts break the GDS wire check.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# lanes
# Each lane's M6 supply pins are joined by stacked vias from the M7 straps above it.
define_pdn_grid -macro -cells ifec_lane -name lane -grid_over_boundary
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen

# M8 and M9 have no resistance in the platform, which stops the drop analysis, so they take the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

save_step
