# ============================================================================
# eco.tcl
# Changes to the routed and filled database
# ============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

source $block/eco.tcl

write_db $results/6_1_eco.odb
