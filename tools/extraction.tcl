# ============================================================================
# extraction.tcl
# laypnr's extraction into the timer and routed repair
# ============================================================================

# laypnr's -for_timing hands an extraction to the timer at once, where
# OpenROAD needs a SPEF written and read back.
proc extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# Repair on extracted wires, with laypnr's own round that places and routes
# its new cells and extracts again. laypnr's extraction takes no resistance
# for the cut layers, so a level may keep setup and slew margins here
# (routed_setup_margin, routed_slew_margin) for what the vias add.
proc repair_on_extracted_wires {rules} {
    set setup_margin [expr {[info exists ::routed_setup_margin] ? $::routed_setup_margin : 0}]
    set design_args {}
    if {[info exists ::routed_slew_margin]} {
        set design_args [list -design_args [list -slew_margin $::routed_slew_margin]]
    }
    repair_routed_timing -setup_margin $setup_margin -hold_margin $::hold_margin {*}$design_args \
        -extract_args [list -ext_model_file $rules] \
        -route_args [list -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer]
}

# Hold alone on extracted wires, after a change of the clock's leaves. Setup
# is aimed at no margin, so that only hold cells go in.
proc repair_hold_on_extracted_wires {rules} {
    repair_routed_timing -setup_margin 0 -hold_margin $::hold_margin -skip_design \
        -extract_args [list -ext_model_file $rules] \
        -route_args [list -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer]
}
