# ============================================================================
# fill.tcl
# Filler and decap cells in the free sites
# ============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

filler_placement $filler_masters
global_connect
check_placement -verbose

write_db $results/5_3_fill.odb
