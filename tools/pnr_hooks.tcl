# Options of laypnr's own, which the layout scripts reach through these procedures. Under plain OpenROAD the
# scripts fall back to the stock commands.

# scan_en stays under case analysis in the flow's mode, and only -case_ports gives such a port a buffer tree.
# The margins keep slews 10% inside the limits, since the sign-off's extraction read 11 pins 1% over the 320 ps
# limit that the router's own extraction had met.
proc lane_repair_design {} {
    repair_design -case_ports -slew_margin 10 -cap_margin 10
}

proc lane_failing_paths {file} {
    report_failing_paths -format tsv -file $file
}

# Repairs keep the gates of synchronous resets, so that the equivalence checks still find each register's reset.
set_opt_config -keep_reset_gates 1

# Every port keeps its own buffer, which the sign-off's electrical check asks for. Without the aim, setup repair
# took out the lone buffer behind core_rst_n.
set_opt_config -keep_port_buffers 1

# The aim (set_signoff_aim) adds a coupling factor and a share on late data that the sign-off, which reads the
# tables alone, does not model: about 60 ps at the lane's 200 worst endpoints (run lane-10). No step sets it any
# more; lane-readings sets it once, to show that its check fails on that reading.
proc lane_signoff_aim {} {
    set_signoff_aim
    set_joint_inputs 1
}

# Every step behind the clock tree reads the layout as the sign-off does. Its timer takes a gate's arcs one by
# one, also where one net drives two of the gate's inputs. Timed as switching together, the router's default, the
# AO32 arcs on such nets came out up to 10 ps slower than the sign-off reads them (run lane-16).
proc lane_plain_reading {} {
    set_signoff_aim -off
    set_joint_inputs 0
}

# Estimates follow the kit's extraction rules rather than the platform's mean wire values.
proc lane_extraction_rules {rules} {
    set_extraction_rules_file -flow $rules
}

# repair on extracted wires after detailed routing, with new routing and extraction in each round, keeping the
# flow's setup margin (ps) in hand
proc lane_repair_routed {setup_margin} {
    repair_routed_timing -setup_margin $setup_margin -extract_args [list -ext_model_file $::env(RCX_RULES)] \
        -design_args {-case_ports -slew_margin 10 -cap_margin 10}
}

# Effort of placement, repair and routing. High effort took the lane's routed slack from -38 to -10 ps on the
# router's sign-off reading, in about five minutes more; the build sets LANE_EFFORT to try another.
set_effort [expr {[info exists ::env(LANE_EFFORT)] ? $::env(LANE_EFFORT) : "high"}]
