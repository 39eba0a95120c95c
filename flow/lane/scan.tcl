source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# Flops whose names match are left plain: the reset synchroniser's, of which the lane has none.
set plain_flops [expr {[info exists env(SCAN_EXCLUDE)] ? $env(SCAN_EXCLUDE) : {}}]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en
}

# flop swap
# The SDFH twin has the same D, CLK and QN, so each flop is rebuilt under its own name with SE on scan_en. SDFH has
# no Q output, so chains invert at every stage, which the stitching allows for.
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx[123]_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} { lappend flops $inst }
}
set swapped 0
set kept 0
foreach inst $flops {
    set name [$inst getName]
    set excluded 0
    foreach pattern $plain_flops {
        if {[string match $pattern $name]} { set excluded 1 }
    }
    if {$excluded} {
        incr kept
        continue
    }
    set twin [$db findMaster [regsub {^DFFHQN} [[$inst getMaster] getName] SDFH]]
    if {$twin eq "NULL"} { error "scan: no scan twin for [[$inst getMaster] getName]" }
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    if {$group ne "NULL"} { $group addInst $scan_flop }
    dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SE] connect $scan_en
    incr swapped
}
puts "scan: $swapped flops swapped for scan flops, $kept left plain"
if {!$swapped} { error "scan: no flop was swapped" }

# supplies of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

report_design_area
write_db $env(LANE_DIR)/$step.odb
write_def $env(LANE_DIR)/$step.def
