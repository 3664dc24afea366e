# ============================================================================
# top_views.tcl
# Top-level LEF and timing view of one corner
# ============================================================================

# The SDC leaves out its driving cells under BOUNDARY_VIEWS, because a view
# would count the clock port's driver into every arc. One corner is loaded
# a session, as for the partition.
set ::env(BOUNDARY_VIEWS) 1
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

read_spef $results/$design.spef
write_timing_model -library_name ${design}_$corner $results/${design}_$corner.lib
puts "Views: $design timing view written at $corner"

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results/$design.lef
    puts "Views: $design LEF written"
}
