read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) { read_lef $lef }
read_lef $env(LANE_LEF)
read_def $env(ECO_INPUT)

# the router's own check of finished wires, where it offers one
set check $env(ECO_DIR)/reports/eco_3_check.rpt
if {[info exists env(TOP_HOOKS)] && $env(TOP_HOOKS) ne ""} { source $env(TOP_HOOKS) }
if {![llength [info commands top_route_check]]} {
    puts "route check: the router offers no check of finished wires"
    exit 1
}
top_route_check $check
set file [open $check]
set violations [llength [regexp -all -inline {violation type} [read $file]]]
close $file
puts "route check: $violations violations in the spliced wiring"
if {$violations > 0} { exit 1 }
