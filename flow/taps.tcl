# ============================================================================
# taps.tcl
# Row cuts at macros, end caps and well taps
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

# The kit has one tap cell, which also ends each row
tapcell -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo \
    -row_min_width $row_min_width

write_db $results/2_2_taps.odb
