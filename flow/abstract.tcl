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
# registers against this mean.
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_macro] || [get_property $inst is_memory]} continue
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {[regexp {\(\S+ \^\) r\s+(-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        lappend arrivals [expr {($early + $late) / 2.0}]
    }
}
if {![llength $arrivals]} { error "abstract: no register clock arrival" }
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set file [open $results/${design}_$corner.clock w]
puts $file [format "registers %d mean %.1f" [llength $arrivals] $mean]
close $file
puts [format "Abstract: %d registers clocked at %.1f ps on average at %s" [llength $arrivals] $mean $corner]

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
