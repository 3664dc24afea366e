# ============================================================================
# detail_route.tcl
# Detailed routing, antenna repair and repair on extracted wires
# ============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl

set extraction_rules $platform/rcx_patterns.rules
set route_options [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $results/5_2_route_drc.rpt -verbose 1]

if {[info exists ::env(TRUNK_ROUTING)] && $::env(TRUNK_ROUTING) ne ""} {
    source $::env(TRUNK_ROUTING)
}
detailed_route {*}$route_options

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's LEF has no antenna rules, so a clean check is expected. A
# violation gets bridges and another route.
if {[check_antennas -report_file $results/5_2_antenna.rpt] > 0} {
    repair_antennas -jumper_only
    detailed_route {*}$route_options
    check_antennas -report_file $results/5_2_antenna.rpt
}

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# The new cells are placed and routed incrementally.
extract_for_timing $extraction_rules
read_constraints
report_stage_timing routed

global_route -start_incremental

# Port buffers
# Sign-off wants a buffer, delay cell or inverter between every switching
# port and the logic. Repair leaves one on most ports, and the rest get a
# buffer here, kept from later repair. Clock ports have their trees.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set port_buffers 0
foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$term getName] in $clock_ports} continue
    set pins [$net getITerms]
    if {[llength $pins] == 0} continue
    if {[$term getIoType] eq "INPUT"} {
        if {[llength $pins] == 1 && [regexp {^(BUF|HB|INV)} [[[[lindex $pins 0] getInst] getMaster] getName]]} continue
    } else {
        set buffered 0
        foreach pin $pins {
            if {[$pin isOutputSignal] && [regexp {^(BUF|HB|INV)} [[[$pin getInst] getMaster] getName]]} { set buffered 1 }
        }
        if {$buffered} continue
    }
    set box [$term getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -location [list $x $y] \
        -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    incr port_buffers
}
puts "Routing: $port_buffers port buffers added"

repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
set before [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin $hold_margin
puts "Routing: hold repair added [expr {[llength [[ord::get_db_block] getInsts]] - $before}] cells"
detailed_placement
global_route -end_incremental
detailed_route {*}$route_options
check_antennas -report_file $results/5_2_antenna.rpt

extract_for_timing $extraction_rules
read_constraints
report_stage_timing repaired
report_stage_clocks route
report_clock_trunks route

write_db $results/5_2_route.odb
