# ============================================================================
# settings.tcl
# Top settings by stage of the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set core_margin       1.08
set partition_master  lf_engine
set partition_channel 8.0       ;# between partitions and beside the outer two
set partition_halo    1.0
set line_master       fakeram7_256x256
set west_masters      {fakeram7_256x32 fakeram_256x64}
set macro_halo        1.0
set macro_edge_gap    4.0       ;# west edge to the mode-info macros
set macro_back_gap    2.0       ;# between the backs of two pairs
set pin_channel       8.0       ;# inside a facing pair of west macros
set pin_channel_least 6.0

# The band between the line buffer and the partitions carries the bank
# select, the crossbar and the spine's buses east and west, about 2,700
# wires across its middle on M2, M4 and M6. The run with a 38 um band
# overflowed there, so the band sets the die height.
set band_height       100.0
set line_pin_channel  20.0      ;# 500 wrapper registers and their hold cells per pair
# The clock gap holds the spine's control pins and the first buffers of the
# clock. Global placement may fill only a tenth of it: the placer had put
# the select's last stage there, where 240 wires from every pin channel met.
set clock_gap         10.0
set clock_gap_density 10        ;# percent
set line_channel_density 30     ;# percent of a line-buffer pin channel for cells

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_south   M5
set pin_layer_side    M4
set pin_corner_keep   5.0
set pin_side_pitch    0.288     ;# six M4 tracks
set pin_macro_keep    5.0       ;# south pins stay this far from the macro rows

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set min_routing_layer M2
set max_routing_layer M7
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
set tap_distance      25
set row_min_width     5.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set power_pin_layer   M7
set strap_pitch_m5    5.4
set strap_pitch_m6    5.4
set strap_pitch_m7    2.7

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The partitions' own chains pass through to scan ports 0 to 143
set scan_chains {
    {core_clk    144 24}
    {entropy_clk 168 4}
}
set scan_chain_limit  600

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The closing link's far stages start in a box beside each outer
# partition's outer corner, the near and middle stages at shares of the
# core's width from the sender
set link_guide_w      30.0      ;# um
set link_guide_h      40.0      ;# um
set link_near_share   0.30      ;# of the core's width from the sender
set link_middle_share 0.65

set place_density     0.55

# The buses between the line buffer and the partitions need their
# repeaters while cells spread: placed without them, the tree stage
# started 220 ps short at SS.
set place_keep_resize 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The trunk climbs from the south pin to M7 and runs east and west on M6
# along the logic band. The partitions' clock pins are sinks whose
# insertion delay comes from their timing views.
set clock_trunk_layers  M6-M7
set clock_wire_layer    M6
set clock_root_buffer   BUFx16f_ASAP7_75t_R
set clock_buffers       {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set clock_leaf_size     24
set clock_leaf_diameter 30
set macro_clock_buffer  BUFx16f_ASAP7_75t_R
set macro_lead_target   60      ;# ps, macro clock ahead of its drivers
set macro_tap_reach     60      ;# um, a longer tap gets a repeater halfway
set macro_tap_repeater  BUFx12f_ASAP7_75t_R
set macro_tap_spacing   50      ;# um, repeaters along a longer tap, for the 40 ps clock slew

# The partitions' clock pins hang on a trunk of their own, and the register
# tree waits at its root until the top's registers are clocked with the
# partitions' own, by the mean arrival that the abstract step writes (SS).
set clock_block_masters  {lf_engine}
set clock_block_pin      core_clk
set trunk_drop           8.0     ;# trunk buffers this far below the pins they drive
set trunk_repeater       BUFx12f_ASAP7_75t_R
set trunk_repeat         50.0    ;# um, longest trunk wire, for the 40 ps clock slew
set clock_delay_buffer   BUFx4_ASAP7_75t_R
set clock_port_buffer    BUFx16f_ASAP7_75t_R ;# beside the clock pin, so the port drives one short wire
set clock_balance_window 10      ;# ps
set clock_balance_steps  12

# Collector inputs clocked late, for partitions' outputs that cross the band
set delayed_input_partitions {0 1}
set input_delay_cell     BUFx6f_ASAP7_75t_R
set input_delay_cells    2

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set setup_margin        10      ;# ps
set slew_margin         10      ;# percent of each slew limit kept in hand
set hold_margin         6       ;# ps

# The routed repair's extraction leaves out the vias' resistance, and the
# top's routed paths of many short hops read 8 to 20 ps slower at sign-off,
# with slews up to 3 ps higher. The repair aims that much higher.
set routed_setup_margin 20      ;# ps
set routed_slew_margin  15      ;# percent

# Repair stopped 44 ps short on long wires across the band, where further
# steps cost more area than the default price of speed allows, while nine
# times the cells' area stood free. Area counts for little here, so repair
# may spend more of it, and long late nets may take wider room.
set repair_area_per_period 20
set wide_late_nets         1

# With both, the routed top still missed by 37 ps on the same long wires,
# buffered at 1.3 to 1.8 ns a millimetre against 0.34 for the best wires.
# A higher effort adds rounds of setup repair and places new logic again.
set layout_effort          high
if {[info exists ::env(REPAIR_OPTIONS)]} {
    source $::env(REPAIR_OPTIONS)
}

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

set vt_share_target     0.23    ;# SLVT share left after recovery, under the 25% limit
set vt_slack_least      60      ;# ps, setup slack of a cell that may move to LVT
set vt_batch            400     ;# cells swapped between timing updates
set vt_setup_margin     15      ;# ps, least setup slack after a batch
set vt_hold_margin      6       ;# ps, least hold slack after a batch

# Round on parasitics with the vias' resistance
set data_slew_limit     70      ;# ps, the SDC's
set via_slew_margin     8       ;# percent of the slew limit kept in hand; sign-off reads port nets 3.3% slower
set via_setup_margin    6       ;# ps
set slow_net_buffer     BUFx12f_ASAP7_75t_L   ;# halfway along a net still over the slew limit

# Clock trim of the top's earliest leaves (at SS, on parasitics with the vias)
set clock_trim_clock    core_clk
set clock_trim_buffer   BUFx4_ASAP7_75t_R
set clock_trim_step     30      ;# ps, the buffer's delay at SS, for the ceiling
set clock_trim_spread   86      ;# ps, leaves whose earliest register comes further ahead of the latest
set clock_trim_setup_room 40    ;# ps, least setup slack of the paths a trimmed leaf launches

# Clocks whose sibling leaf buffers ahead of clock gates alone merge after routing
set clock_gate_leaf_clocks {entropy_clk}
set clock_slew_limit       40      ;# ps, the SDC's

# Tree buffers and clock gates whose nets reach the clock slew limit, less
# the margin, take the next stronger of these in the tree stage; routed
# drivers still within the ECO margin take a faster flavour
set clock_tree_slew_margin 10      ;# percent, of the estimates after the tree
set clock_repair_buffers   {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set clock_repair_gates     {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
set clock_eco_slew_margin  3       ;# percent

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
