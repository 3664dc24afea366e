# ============================================================================
# global_place.tcl
# First global placement, ahead of scan stitching
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

global_placement -density $place_density -timing_driven -routability_driven \
    -keep_resize_below_overflow $place_keep_resize

write_db $results/3_1_global.odb
