source [file join [file dirname [info script]] load.tcl]

set views $env(LANE_DIR)/abstract
file mkdir $views

# Each corner's view is written in a session that has only that corner's Liberty, so that no view takes another
# corner's clock-to-output. The SDC is read without drivers (LANE_TIMING_VIEW), whose delay would enter every arc.
if {[info exists env(LANE_CORNER)]} {
    if {[info exists env(LANE_SPEF)] && [file exists $env(LANE_SPEF)]} {
        read_spef $env(LANE_SPEF)
    } else {
        estimate_parasitics -placement
    }
    write_timing_model -library_name ifec_lane_$env(LANE_CORNER) -cell_name ifec_lane $views/ifec_lane_$env(LANE_CORNER).lib
} else {
    write_abstract_lef -bloat_occupied_layers $views/ifec_lane.lef
}
