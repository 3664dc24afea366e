# ============================================================================
# pdn.tcl
# Partition grid ending in M6 pins
# ============================================================================

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The M6 straps are the partition's power pins, which the top's M7 straps
# cross. The M5 straps also pass over the macros' M4 rails.
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $strap_pitch_m5 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch_m6 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Bank macros
# ----------------------------------------------------------------------------

define_pdn_grid -name banks -voltage_domains CORE -macro -cells $macro_master \
    -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid banks -layers {M4 M5}
