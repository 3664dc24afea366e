# ============================================================================
# grade.tcl
# Long-life derates on top of the kit's variation
# ============================================================================

# Corner role
# Sign-off names the role of the corner it loads. The flow's sessions name at
# most a corner, and without one take the slow derates, the larger each way.
set grade_role   slow
set grade_corner SS
if {[info exists ::SIGNOFF_ROLE]} {
  set grade_role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
  set grade_role $::env(SIGNOFF_ROLE)
} else {
  foreach name {SIGNOFF_CORNER CORNER} {
    if {[info exists ::env($name)]} {
      set grade_corner $::env($name)
      break
    }
  }
  switch -glob -- $grade_corner {
    TT* - TC* { set grade_role typical }
    FF* - BC* { set grade_role fast }
  }
}

# Kit variation
# On-chip variation of the kit on cells and nets, and the extra margin of a
# cell that is timed by a view of another corner.
set kit_cell_ocv        0.05
set kit_net_ocv         0.05
set kit_view_margin     0.10

# Grade additions
# Aging slows cells over seven years of service, so it adds to the late derate
# wherever setup is judged. Hold at the fast corner is checked fresh.
set grade_cell_ocv      0.05
set grade_net_ocv       0.05
set grade_view_margin   0.10
set grade_aging         [expr {$grade_role eq "fast" ? 0.0 : 0.04}]

# The grade only tightens: each margin is the larger of the kit's and its own.
set cell_ocv            [expr {max($kit_cell_ocv, $grade_cell_ocv)}]
set net_ocv             [expr {max($kit_net_ocv, $grade_net_ocv)}]
set view_margin         [expr {max($kit_view_margin, $grade_view_margin)}]

set cell_early          [expr {1.0 - $cell_ocv}]
set cell_late           [expr {1.0 + $cell_ocv + $grade_aging}]
set net_early           [expr {1.0 - $net_ocv}]
set net_late            [expr {1.0 + $net_ocv}]

# Cells and nets
set_timing_derate -early -cell_delay $cell_early
set_timing_derate -late  -cell_delay $cell_late
set_timing_derate -early -net_delay  $net_early
set_timing_derate -late  -net_delay  $net_late

# Typical-only macros
# Every fakeram has only a typical Liberty view, which the slow and fast
# corners time as it is, so those corners give it the extra view margin.
if {$grade_role ne "typical"} {
  set typical_only [get_lib_cells -quiet {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x256 */fakeram7_256x32}]
  if {[llength $typical_only]} {
    set_timing_derate -early -cell_delay [expr {$cell_early - $view_margin}] $typical_only
    set_timing_derate -late  -cell_delay [expr {$cell_late + $view_margin}]  $typical_only
  }
}
