# ============================================================================
# floorplan.tcl
# Outline, macros and pins of one level
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

source $block/floorplan.tcl

write_db $results/2_1_floorplan.odb
