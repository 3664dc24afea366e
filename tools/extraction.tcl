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
# its new cells and extracts again
proc repair_on_extracted_wires {rules} {
    repair_routed_timing -setup_margin 0 -hold_margin $::hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -route_args [list -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer]
}
