# ============================================================================
# abstract.tcl
# Partition LEF and timing view of one corner
# ============================================================================

# The SDC leaves out its driving cells under BOUNDARY_VIEWS, because a view
# would count the clock port's driver into every arc. One corner is loaded
# a session, so the fast view keeps its own clock-to-output times.
set ::env(BOUNDARY_VIEWS) 1
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

read_spef $results/$design.spef
write_timing_model -library_name ${design}_$corner $results/${design}_$corner.lib

# Mean clock arrival at the registers
# The view gives only the shortest and the longest clock path, and the
# shortest ends ahead of every register, so the top balances its own
# registers against this mean. The view leaves the clock port without a
# driver, and an ideal edge there reads the mean 6 to 7 ps early at SS, so
# the mean is written for a range of transitions at the port and the top
# reads it at the transition that its trunk gives.
proc register_mean {} {
    set arrivals {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set inst [$pin instance]
        if {[get_property $inst is_macro] || [get_property $inst is_memory]} continue
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {$early in {INF -INF} || $late in {INF -INF}} continue
        lappend arrivals [expr {($early + $late) / 2.0}]
    }
    if {![llength $arrivals]} { error "abstract: no register clock arrival" }
    list [llength $arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set clock_ports [get_ports [get_full_name [get_property [lindex [all_clocks] 0] sources]]]
set file [open $results/${design}_$corner.clock w]
foreach slew {0 10 20 30 40} {
    set_input_transition $slew $clock_ports
    lassign [register_mean] count mean
    puts $file [format "registers %d slew %d mean %.1f" $count $slew $mean]
    puts [format "Abstract: %d registers clocked at %.1f ps on average at %s, %d ps at the clock port" \
        $count $mean $corner $slew]
}
close $file

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
