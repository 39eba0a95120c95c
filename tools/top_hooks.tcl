# Options of laypnr's own, which the top's layout scripts reach through these procedures. Under plain OpenROAD
# the scripts fall back to the stock commands.

# scan_en and test_mode stay under case analysis in the flow's mode, and only -case_ports gives such a port a
# buffer tree.
proc top_repair_design {} {
    repair_design -case_ports
}

# Estimates of wires follow the platform's extraction rules, so that the balance of the tree found on global
# routes holds once the wires are extracted.
set_extraction_rules_file $env(PLATFORM_DIR)/rcx_patterns.rules

# Two inputs of a gate on one net are timed one arc at a time, as the sign-off's timer takes them; timed as
# switching together, the lane's AO32 and OA332 arcs on such nets read up to 10 ps slow (run lane-16).
set_joint_inputs 0

# Repairs keep the gates of synchronous resets, so that the equivalence checks still find each register's reset.
set_opt_config -keep_reset_gates 1

# The tree builder spends skew on timing unless a limit bounds it, and aims at the slew given here.
proc top_clock_tree {options} {
    clock_tree_synthesis {*}$options -max_skew 20 -max_slew 45
}

# A route that does not close ends after an hour with its violations, rather than running on.
# finish_route then mends the markers that the route left where it can.
proc top_detailed_route {options} {
    detailed_route {*}$options -droute_time_limit 3600
    finish_route
}

proc top_route_check {file} {
    detailed_route -check_only -output_drc $file
}
