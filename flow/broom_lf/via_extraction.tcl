# ============================================================================
# via_extraction.tcl
# Parasitics of a routed DEF with the vias' resistance
# ============================================================================

# The layout tool's own extraction takes no resistance for the cut layers,
# and the top's routed paths of many short hops then read up to 20 ps faster
# than the kit's resistances give. This session extracts the same wires with
# the platform's resistance on every cut, for the round in the ECO stage.
set platform $::env(FLOW_HOME)/platforms/asap7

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
read_def $::env(VIA_DEF)

# Cut resistance
# setRC.tcl gives each via layer in kilohms a cut
set file [open $platform/setRC.tcl]
set cuts 0
foreach line [split [read $file] "\n"] {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
        incr cuts
    }
}
close $file
if {$cuts == 0} { error "via extraction: no via resistance in $platform/setRC.tcl" }
puts "Via extraction: resistance on $cuts cut layers"

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(VIA_SPEF)
