source [file join [file dirname [info script]] .. flow lane load.tcl]

# the final stage's reading of the routed lane
foreach corner {slow fast} { read_spef -corner $corner $env(READINGS_SPEF) }
read_sdc $env(LANE_SDC)
set_propagated_clock [all_clocks]
switch -- $env(READINGS_AIM) {
    plain { if {[llength [info commands lane_plain_reading]]} { lane_plain_reading } }
    router { lane_signoff_aim }
    default { error "readings: READINGS_AIM is plain or router, not $env(READINGS_AIM)" }
}

# setup slack at each endpoint that the sign-off names, in ns
set endpoints [open $env(READINGS_ENDPOINTS)]
set out [open $env(READINGS_OUT) w]
puts $out "worst\t[expr {[worst_slack -max] * 1e-3}]"
while {[gets $endpoints name] >= 0} {
    set object [get_pins -quiet $name]
    if {$object eq ""} { set object [get_ports -quiet $name] }
    if {$object eq ""} { error "readings: no pin or port $name in the routed lane" }
    puts $out "slack\t$name\t[expr {[get_property $object slack_max] * 1e-3}]"
}
close $endpoints
close $out
