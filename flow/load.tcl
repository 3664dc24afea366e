# ============================================================================
# load.tcl
# Kit views, corner libraries and wire values
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set results  $::env(RESULTS_DIR)
set design   $::env(DESIGN)
set block    $::env(BLOCK_DIR)

# ----------------------------------------------------------------------------
# Liberty of each corner
# ----------------------------------------------------------------------------

# SS at 0.63 V and 100 C by default, FF for the fast views. Only the
# dates in the kit's file names differ between groups. Timing repair
# loads both corners at once (CORNERS), each with its own libraries.
set corner  [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
set corner  [lindex $corners 0]
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach view_corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}]
    foreach vt {RVT LVT SLVT} {
        read_liberty {*}$scene $lib_dir/asap7sc7p5t_SEQ_${vt}_${view_corner}_nldm_220123.lib
        read_liberty {*}$scene $lib_dir/asap7sc7p5t_INVBUF_${vt}_${view_corner}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            read_liberty {*}$scene $lib_dir/asap7sc7p5t_${group}_${vt}_${view_corner}_nldm_211120.lib.gz
        }
    }
    foreach macro $::env(MACROS) {
        read_liberty {*}$scene $lib_dir/$macro.lib
    }
    foreach view $::env(BLOCK_LIBS) {
        read_liberty {*}$scene [format $view $view_corner]
    }
}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

# A stage that starts from a database has them already
if {[info exists ::env(START_DB)]} {
    read_db $::env(START_DB)
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach tag {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach macro $::env(MACROS) {
        read_lef $platform/lef/$macro.lef
    }
    foreach view $::env(BLOCK_LEFS) {
        read_lef $view
    }
    read_verilog $::env(NETLIST)
    link_design $design
}

# ----------------------------------------------------------------------------
# Constraints and wires
# ----------------------------------------------------------------------------

# Behind the tree the port delays count from the registers' mean clock
# arrival, which moves with the parasitics, so a stage reads the
# constraints again once its wires are estimated or extracted.
proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}
read_constraints
source $platform/setRC.tcl
source $block/settings.tcl

# ----------------------------------------------------------------------------
# Extraction and routed repair
# ----------------------------------------------------------------------------

# OpenROAD's forms, which the layout tool's hook may replace
proc extract_for_timing {rules} {
    extract_parasitics -ext_model_file $rules
    set spef $::results/extracted.spef
    write_spef $spef
    read_spef $spef
}

proc repair_on_extracted_wires {rules} {
    global_route -start_incremental
    repair_timing -setup_margin 0 -hold_margin $::hold_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer
    extract_for_timing $rules
}

if {[info exists ::env(EXTRACTION)] && $::env(EXTRACTION) ne ""} {
    source $::env(EXTRACTION)
}

# ----------------------------------------------------------------------------
# Cells barred from repair
# ----------------------------------------------------------------------------

# No flop, latch or clock gate is added by repair, and the fractional
# drives stay out for pin access.
set_dont_use {
    DFF* SDF* ICG* DHL* DLL*
    *x1p*_ASAP7* *xp*_ASAP7*
}

# The delay cells are freed for hold repair, which then needs about a
# third fewer cells on the scan paths between gated branches.
unset_dont_use {HB*xp67_ASAP7*}
