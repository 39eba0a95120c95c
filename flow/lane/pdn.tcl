source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stripes.tcl]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2 follow the rows; M5 straps tie them to the M6 straps, which are the lane's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach layer {M5 M6} {
    set plan [dict get $stripes $layer]
    add_pdn_stripe -grid core -layer $layer -width [dict get $plan width] -spacing [dict get $plan spacing] \
        -pitch [dict get $plan pitch] -offset [dict get $plan offset] -extend_to_boundary
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# register files
# Their supply pins are M4 bars across the whole macro. Four sets of M5 straps cross them; each SRAM draws about
# 8 mW, and with two sets the drop at its pins was 1.1% of the supply.
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.09 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# supply pins
# The grid's shapes at the edges of the die become pins on every layer they use. Only the M6 straps stay pins,
# so that the top joins the lane from above and nothing abuts the rails at the edges.
set block [ord::get_db_block]
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    foreach bpin [$bterm getBPins] {
        set boxes {}
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getName] eq "M6"} { lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        }
        odb::dbBPin_destroy $bpin
        set pin [odb::dbBPin_create $bterm]
        foreach box $boxes { odb::dbBox_create $pin {*}$box }
        $pin setPlacementStatus FIRM
    }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $env(LANE_DIR)/$step.odb
write_def $env(LANE_DIR)/$step.def
