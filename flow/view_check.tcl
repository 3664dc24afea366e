# ============================================================================
# view_check.tcl
# Hand-off netlist, parasitics and constraints of one mode
# ============================================================================

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set views   $::env(VIEW_DIR)
set design  $::env(DESIGN)
set mode    $::env(MODE)

# Slow libraries, with the partition's view from the hand-off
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
foreach block $::env(BLOCKS) {
    read_liberty $views/${block}_SS.lib
}

read_verilog $views/$design.v
link_design $design

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

read_spef $views/$design.spef
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "view check: annotation report not understood"
}

# A driver whose net has no load has no wire, so the file rightly leaves it
# out. Only loaded ones count.
set loaded 0
foreach {- name} [regexp -all -inline -line {^\s+(\S+/\S+)\s*$} $annotation] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { incr loaded; continue }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    set ports [get_ports -quiet -of_objects [get_nets -of_objects $pin]]
    if {[llength $loads] || [llength $ports]} { incr loaded }
}
puts "View: $design SPEF, $loaded loaded drivers unannotated ($unannotated in all), $partial in part"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

puts "View: reading $design ${mode} SDC"
read_sdc $views/${design}_$mode.sdc
puts "View: $design $mode SDC read"
puts "View: $design $mode, [llength [all_clocks]] clocks, setup WNS [format %.1f [worst_slack -max]] ps, hold WNS [format %.1f [worst_slack -min]] ps"
