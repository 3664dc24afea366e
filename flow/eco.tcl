# ============================================================================
# eco.tcl
# Repair of the routed and filled database
# ============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl

set extraction_rules $platform/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Timing before
# ----------------------------------------------------------------------------

extract_for_timing $extraction_rules
read_constraints
report_stage_timing filled

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# The route stage repairs under incremental global routing, which times its
# new cells on estimates. This round times on extracted wires, routes its own
# cells and extracts again. Fillers come out first to free the sites.
remove_fillers
if {[info exists ::env(TRUNK_ROUTING)] && $::env(TRUNK_ROUTING) ne ""} {
    source $::env(TRUNK_ROUTING)
}
repair_on_extracted_wires $extraction_rules

source $block/eco.tcl

filler_placement $filler_masters
global_connect
check_placement -verbose
check_antennas -report_file $results/6_1_antenna.rpt

extract_for_timing $extraction_rules
read_constraints
report_stage_timing eco

write_db $results/6_1_eco.odb
