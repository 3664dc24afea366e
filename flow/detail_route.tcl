# ============================================================================
# detail_route.tcl
# Detailed routing, antenna repair and repair on extracted wires
# ============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl

set extraction_rules $platform/rcx_patterns.rules
set route_options [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $results/5_2_route_drc.rpt -verbose 1]

if {[info exists ::env(TRUNK_ROUTING)] && $::env(TRUNK_ROUTING) ne ""} {
    source $::env(TRUNK_ROUTING)
}
detailed_route {*}$route_options

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's LEF has no antenna rules, so a clean check is expected. A
# violation gets bridges and another route.
if {[check_antennas -report_file $results/5_2_antenna.rpt] > 0} {
    repair_antennas -jumper_only
    detailed_route {*}$route_options
    check_antennas -report_file $results/5_2_antenna.rpt
}

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# Without -for_timing an extraction reaches the timer only through a SPEF,
# and the reports would time a design without wires. The new cells are
# placed and routed incrementally.
extract_parasitics -for_timing -ext_model_file $extraction_rules
read_constraints
report_stage_timing routed

global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
set before [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin $hold_margin
puts "Routing: hold repair added [expr {[llength [[ord::get_db_block] getInsts]] - $before}] cells"
detailed_placement
global_route -end_incremental
detailed_route {*}$route_options
check_antennas -report_file $results/5_2_antenna.rpt

extract_parasitics -for_timing -ext_model_file $extraction_rules
read_constraints
report_stage_timing repaired
report_stage_clocks route
report_clock_trunks route

write_db $results/5_2_route.odb
