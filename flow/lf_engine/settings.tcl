# ============================================================================
# settings.tcl
# Partition settings by stage of the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set utilization       0.56      ;# cells, taps and macros over the routed core
set cell_growth       1.43      ;# routed over synthesized cell area, routed run of 01:24
set aspect_ratio      1.5       ;# core width over height
set frozen_core       {275.400 183.600} ;# core at RTL freeze, 59,222 synthesized cells at 56%
set core_margin       1.08      ;# die edge to core, 20 sites or 4 rows
set macro_master      fakeram_256x128
set macro_halo        1.0       ;# keep-out around every macro
set macro_edge_gap    4.0       ;# west and east edges to the outer macros
set macro_back_gap    4.0       ;# between the backs of two pairs
set pin_channel_least 8.0       ;# narrowest pin channel inside a pair
set pin_channel_density 60      ;# percent of a pin channel for cells

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layers_south  {M5 M3}   ;# taken in turn along the edge
set pin_layer_side    M4
set pin_corner_keep   5.0       ;# no pin this close to a corner
set pin_side_pitch    0.240     ;# strip pins, five M4 tracks

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set min_routing_layer M2
set max_routing_layer M6
set route_adjustment  0.25      ;# global routing capacity held back on each layer
set port_buffer       BUFx4_ASAP7_75t_R
set filler_masters    {
    DECAPx*_ASAP7_75t_R DECAPx*_ASAP7_75t_L DECAPx*_ASAP7_75t_SL
    FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set tap_master        TAPCELL_ASAP7_75t_R
set tap_distance      25        ;# sign-off allows 30 um to a tap
set row_min_width     6.0       ;# drops the rows of the gaps between pairs

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set power_pin_layer   M6
set strap_pitch_m5    5.4
set strap_pitch_m6    5.4

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# clock port, first scan port bit, chain count
set scan_chains {
    {core_clk 0 36}
}
set scan_chain_limit  600

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density     0.62

# Buffers that global placement puts in while cells still spread were
# mostly taken out again by the repair after the tree, so repair alone
# buffers on the final places.
set place_keep_resize 0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Nets that reach no clock pin form the trunk, which global routing keeps
# to M5 and M6. Estimates use M5, which has 19 ohm/um against the
# platform's 51 for clock wires.
set clock_trunk_layers  M5-M6
set clock_wire_layer    M5
set clock_root_buffer   BUFx12f_ASAP7_75t_R
set clock_buffers       {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_leaf_size     24
set clock_leaf_diameter 30
set macro_clock_buffer  BUFx16f_ASAP7_75t_R

# Each macro's clock gate taps the tree above the leaf buffer nearest to
# it, high enough that the macro is clocked this far ahead of the
# registers that drive it.
set macro_lead_target   60      ;# ps
set macro_tap_reach     60      ;# um, a longer tap gets a repeater halfway
set macro_tap_repeater  BUFx12f_ASAP7_75t_R
set macro_tap_stub      10      ;# um, first repeater from the tap's driver, for the 40 ps clock slew
set macro_tap_spacing   50      ;# um, repeaters along the rest of a longer tap

# Clock gates whose nets reach the SDC's clock slew limit, less the margin,
# take the next stronger of these. Tree buffers keep their sizes: upsizing
# them as well brought the registers' mean insertion 15.8 ps earlier, which
# the top's paths into the partition paid for in setup.
set clock_slew_limit       40      ;# ps, the SDC's
set clock_tree_slew_margin 10      ;# percent
set clock_repair_buffers   {}
set clock_repair_gates     {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
set clock_eco_slew_margin  3       ;# percent, routed drivers still this near the limit take a faster flavour

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set setup_margin        10      ;# ps
set slew_margin         10      ;# percent of each slew limit kept in hand
set hold_margin         6       ;# ps, flat timing reads block hold a little worse

# ----------------------------------------------------------------------------
# Floorplan checks
# ----------------------------------------------------------------------------

# Sized for 56% after routing, so placement sits below it by the tree and
# the hold buffers still to come
set utilization_window {0.46 0.58}
set clock_pin_offset  5.0       ;# core_clk from the middle of the south edge
set paired_masters    {fakeram_256x128}
set pin_sides {
    strip_west_*  W
    strip_east_*  E
    *             S
}
set pin_partners {
    strip_west_in_*  strip_east_out_*
    strip_west_out_* strip_east_in_*
}
