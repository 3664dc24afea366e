# ============================================================================
# synth.tcl
# Synthesis script of one level
# ============================================================================

set design      $::env(DESIGN)
set results     $::env(RESULTS_DIR)
set platform    $::env(FLOW_HOME)/platforms/asap7
set lib_dir     $platform/lib/NLDM
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner only. The sequential RVT file comes first, so times are in ps
# and loads in fF, and the macro views (ns, pF) come last.
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
}
foreach macro $::env(MACROS) {
    read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# DFFHQx4 and DFFLQx4 have no scan twin. Scan flops come only from the
# scan swap. The fractional drives are kept out for pin access, as in the
# platform's own setup.
set_dont_use {
    DFFHQx4_* DFFLQx4_* DFFLQN* SDF* DHL* DLL*
    *x1p*_ASAP7* *xp*_ASAP7*
}
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}

# Keep SLVT a small share of the cells
set_layout_estimate -figures [list leak_price $::env(LEAK_PRICE)]

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Registers keep their names and polarity, and constant or equal registers
# stay, so that the register-level checks can pair every flop with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# The transpose buffer is 5,120 bits of flops by design
set_memory_limit 16384

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Enables become ICG cells. Their SE pins are tied low here and go to
# test_mode in the scan swap, so gated registers shift in scan mode.
set_clock_gating -min_bits 4

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

foreach box $::env(BLACKBOXES) {
    read_rtl -blackbox $box
}
read_rtl -top $design {*}$::env(RTL_FILES)

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

synthesize -effort $::env(EFFORT) -stages $results/1_stages

report_results                  > $results/1_synth_results.txt
report_estimate                 > $results/1_synth_estimate.txt
report_cell_usage -flat         > $results/1_synth_cells.txt
write_register_record -flat $results/1_synth_registers.tsv
write_netlist -flat $results/1_synth.v
