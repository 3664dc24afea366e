# ============================================================================
# final.tcl
# Extraction, final reports and hand-off files
# ============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl

check_placement -verbose
check_antennas -report_file $results/6_antenna.rpt

extract_for_timing $platform/rcx_patterns.rules
write_spef $results/$design.spef
read_constraints

report_design_area
report_stage_clocks final
report_stage_timing final
report_clock_trunks final
report_power -corner [lindex $corners 0]

write_db      $results/6_final.odb
write_def     $results/final.def
write_verilog $results/final.v
write_sdc     $results/final.sdc
