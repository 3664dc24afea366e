# ============================================================================
# settings.tcl
# Top settings by stage of the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set die_height        295.0
set core_margin       1.08
set partition_master  lf_engine
set partition_channel 8.0       ;# between partitions and beside the outer two
set partition_halo    1.0
set line_master       fakeram7_256x256
set west_masters      {fakeram7_256x32 fakeram_256x64}
set macro_halo        1.0
set macro_edge_gap    4.0       ;# west edge to the mode-info macros
set macro_back_gap    2.0       ;# between the backs of two pairs
set pin_channel       8.0       ;# inside a facing pair
set pin_channel_least 6.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_south   M5
set pin_layer_side    M4
set pin_corner_keep   5.0
set pin_side_pitch    0.240

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set min_routing_layer M2
set max_routing_layer M7

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set tap_master        TAPCELL_ASAP7_75t_R
set tap_distance      25
set row_min_width     5.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set power_pin_layer   M7
set strap_pitch_m5    5.4
set strap_pitch_m6    5.4
set strap_pitch_m7    10.8

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The partitions' own chains pass through to scan ports 0 to 95
set scan_chains {
    {core_clk    96 12}
    {entropy_clk 108 4}
}
set scan_chain_limit  600

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density     0.55

# ----------------------------------------------------------------------------
# Floorplan checks
# ----------------------------------------------------------------------------

set clock_pin_offset  5.0
set paired_masters    {fakeram7_256x256 fakeram7_256x32 fakeram_256x64}
set channel_masters   {lf_engine}
set channel_limit     10.0
set pin_sides {
    pixel_in_*    W
    mode_info_*   W
    pixel_out_*   E
    *             S
}
set pin_partners {}
