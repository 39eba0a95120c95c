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

# M9 puts each rail on a 40 um pitch, VDD at x = 10 + 40k and VSS 20 um east of it, under the bumps.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 8.4 -pitch 20 -offset 4.2 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 18.4 -pitch 40 -offset 9.2 -extend_to_boundary -starts_with POWER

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
