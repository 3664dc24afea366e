# ============================================================================
# repair_options.tcl
# laypnr's price of speed and room for late wires
# ============================================================================

# Values come from the level's settings (repair_area_per_period,
# wide_late_nets, layout_effort). The first is the area that repair may
# spend for one percent of the period, the second lets long late nets take
# wider room, and the third is the session's effort, which the database
# does not keep.
if {[info exists ::repair_area_per_period]} {
    set_opt_config -area_per_period $::repair_area_per_period
}
if {[info exists ::wide_late_nets] && $::wide_late_nets} {
    set_opt_config -wide_late_nets 1
}
if {[info exists ::layout_effort]} {
    set_effort $::layout_effort
}
