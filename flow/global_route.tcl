# ============================================================================
# global_route.tcl
# Global routing and repair on routed estimates
# ============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
if {[info exists ::env(TRUNK_ROUTING)] && $::env(TRUNK_ROUTING) ne ""} {
    source $::env(TRUNK_ROUTING)
}

global_route -congestion_report_file $results/5_1_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
read_constraints
report_stage_timing groute

global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
read_constraints
report_design_area
report_stage_clocks grt
report_stage_timing grt

write_db $results/5_1_grt.odb
