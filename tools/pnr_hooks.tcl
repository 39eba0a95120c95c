# Options of laypnr's own, which the layout scripts reach through these procedures. Under plain OpenROAD the
# scripts fall back to the stock commands.

# scan_en stays under case analysis in the flow's mode, and only -case_ports gives such a port a buffer tree.
proc lane_repair_design {} {
    repair_design -case_ports
}

proc lane_failing_paths {file} {
    report_failing_paths -format tsv -file $file
}
