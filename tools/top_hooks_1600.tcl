# Router options of speed grade 1600's top: the release's (tools/top_hooks.tcl), and one setting of the lanes'
# balance that differs by grade. The release's layout reads this file nowhere.
source [file join [file dirname [info script]] top_hooks.tcl]

# The global route stage adds delay cells ahead of a lane's spur while the lane's registers, read through the
# lane's view, come more than 5 ps ahead of the top's mean arrival. On the grade's first top the lanes came out
# 19 ps later in flat timing than that balance aimed, and the lane's input registers sit 21 ps behind its output
# registers, so lane 3's inputs ended 30.4 ps behind the switch registers against the 30 ps that the port budgets
# allow (run top-22). The grade's top stops adding delay cells once a lane is within 25 ps.
set ::grade_lane_tolerance 25.0

# balance_lanes comes with clock_lanes.tcl, which the stages source after this file
rename source grade_source
proc source {args} {
    set result [uplevel 1 [list grade_source {*}$args]]
    if {[file tail [lindex $args end]] eq "clock_lanes.tcl"} {
        if {[llength [info commands grade_balance_lanes]]} { rename grade_balance_lanes {} }
        rename balance_lanes grade_balance_lanes
        proc balance_lanes {estimate cells tolerance} {
            grade_balance_lanes $estimate $cells [expr {max($tolerance, $::grade_lane_tolerance)}]
        }
    }
    return $result
}
