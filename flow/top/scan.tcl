source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# The reset synchroniser's two flops stay plain: with test_mode high the reset comes from the pin past them, so
# in test they drive nothing that a chain could observe.
set plain_flops {u_core_reset_sync[./]*}

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en
}

# flop swap
# Each flop is rebuilt under its own name as its SDFH twin, with SE on scan_en. The twin has only QN, as the
# plain flop, so the chains invert at every stage.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master]} continue
    set name [$inst getName]
    set plain 0
    foreach pattern $plain_flops {
        if {[string match $pattern $name]} { set plain 1 }
    }
    if {$plain} {
        lappend kept $name
        continue
    }
    if {![regexp {^DFFHQN(x[1-3]_ASAP7_75t_(L|R|SL))$} $master -> size]} { error "scan: $name is a $master, which has no scan twin" }
    set twin [$db findMaster SDFH$size]
    if {$twin eq "NULL"} { error "scan: no scan twin for $master" }
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SE] connect $scan_en
    incr swapped
}
puts "scan: $swapped flops swapped for scan flops, [llength $kept] left plain: [join $kept {, }]"
if {!$swapped} { error "scan: no flop was swapped" }
if {[llength $kept] != 2} { error "scan: the reset synchroniser's two flops were expected plain, [llength $kept] found" }

# supplies of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

report_design_area
save_step
