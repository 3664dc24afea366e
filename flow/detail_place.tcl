# ============================================================================
# detail_place.tcl
# Placement repair and legal placement
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

# The scan nets are new, and the scan enable gets its buffer tree here
estimate_parasitics -placement
repair_design

# The legalizer takes a density cap for a full blockage and would empty
# the pin channels, so the caps end with global placement.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_wns
report_tns
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db  $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
