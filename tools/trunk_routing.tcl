# ============================================================================
# trunk_routing.tcl
# Trunk nets held to the trunk layers
# ============================================================================

# OpenROAD's layer range for clocks counts a clock gate's pin as a leaf, so
# nets into gates would route on any layer. laypnr's net rule holds every
# trunk net to the trunk layers in global and detailed routing.
set_net_routing -layers $clock_trunk_layers [get_nets [lmap net [clock_trunk_nets] {$net getName}]]
