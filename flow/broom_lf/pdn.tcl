# ============================================================================
# pdn.tcl
# Top grid with M7 straps over the partitions
# ============================================================================

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M7 straps run north over the partitions and cross their M6 pins. The
# spine has M5 and M6 straps of its own. Each partition's current enters
# its M6 pins near the middle and leaves them through the nearest M7
# straps, so the M7 pitch sets the top's drop: 2.2% at 10.8 um, 1.45% at
# 5.4 um and 0.97% at 2.7 um, against the top's 1% share.
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $strap_pitch_m5 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch_m6 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.160 -pitch $strap_pitch_m7 -offset 2.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's own cut pitch on V6 breaks the deck's via spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ----------------------------------------------------------------------------
# Partitions and macros
# ----------------------------------------------------------------------------

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master \
    -halo [lrepeat 4 $partition_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

define_pdn_grid -name memories -voltage_domains CORE -macro -cells [concat $line_master $west_masters] \
    -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

# ----------------------------------------------------------------------------
# Placement guides
# ----------------------------------------------------------------------------

# Placed here, once the taps stand, and held through global placement
set guide_mode place
source $block/guides.tcl
