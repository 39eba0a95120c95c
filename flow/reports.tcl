# timing reports and the slack summary of a stage behind the clock tree, at both corners
# Extra options of report_checks (the top's -digits 1) come from the caller.
proc stage_reports {args} {
    set reports $::reports
    set step $::step
    report_checks -path_delay max -scenes slow -group_path_count 20 -fields {fanout capacitance slew} {*}$args \
        > $reports/$step.setup.txt
    report_checks -path_delay min -scenes fast -group_path_count 10 {*}$args > $reports/$step.hold_fast.txt
    report_checks -path_delay min -scenes slow -group_path_count 10 {*}$args > $reports/$step.hold_slow.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$step.electrical.txt
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1

    set summary [open $reports/$step.slack.txt w]
    puts $summary "setup [worst_slack -max]"
    puts $summary "hold [worst_slack -min]"
    close $summary
}
