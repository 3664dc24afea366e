# ============================================================================
# abstract.tcl
# Partition LEF and timing view of one corner
# ============================================================================

# The SDC leaves out its driving cells under BOUNDARY_VIEWS, because a view
# would count the clock port's driver into every arc. One corner is loaded
# a session, so the fast view keeps its own clock-to-output times.
set ::env(BOUNDARY_VIEWS) 1
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

read_spef $results/$design.spef
write_timing_model -library_name ${design}_$corner $results/${design}_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
