# ============================================================================
# clock_slew.tcl
# Slew on clock paths against the SDC's limit, one mode and corner
# ============================================================================

# Reads the netlist and the parasitics that sign-off extracted for the level
# (its layout/final.v and parasitics/CORNER.spef) with the level's own SDC,
# as sign-off's timing does, and lists each pin whose slew passes the limit
# that the SDC sets on clock paths. Sign-off's electrical check passed 11
# such pins at the top and at the partition (run 24), so this one stands in.

set level     $::env(LEVEL)
set corner    $::env(CORNER)
set mode      $::env(MODE)
set signoff   $::env(SIGNOFF_DIR)
set build     [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set partition lf_engine

source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries $lib_dir $corner
# The top sees each partition through its timing view of the corner
if {$level ne $partition} {
    read_liberty $build/$partition/${partition}_$corner.lib
}

read_verilog $signoff/layout/final.v
link_design $level
read_spef $signoff/parasitics/$corner.spef

# The SDC's own clock-path limit is taken as it is set
rename set_max_transition clock_slew_set_max_transition
set ::clock_path_limit ""
proc set_max_transition {args} {
    if {"-clock_path" in $args} { set ::clock_path_limit [lindex [lsearch -all -inline -not -glob $args -*] 0] }
    uplevel 1 [list clock_slew_set_max_transition {*}$args]
}
set ::SIGNOFF_MODE     $mode
set ::SIGNOFF_ROLE     [dict get {SS slow TT typical FF fast} $corner]
set ::clock_tree_built 1
read_sdc flow/constraints/$level.sdc
set_propagated_clock [all_clocks]
if {![string is double -strict $::clock_path_limit]} {
    error "clock_slew: the SDC sets no limit on clock paths"
}

with_output_to_variable text { report_check_types -max_slew -violators }
set over {}
foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} continue
    if {abs($limit - $::clock_path_limit) > 0.005} continue
    lappend over [list $pin $slew]
}
set over [lsort -real -decreasing -index 1 $over]
foreach entry $over { puts [format "Over: %s %.2f ps" {*}$entry] }

# The slowest clock pin, over the limit or not: with the clock-path limit at
# a tenth of a picosecond every clock pin is listed, slowest first
set floor 0.1
clock_slew_set_max_transition $floor -clock_path [all_clocks]
with_output_to_variable text { report_check_types -max_slew -violators }
set slowest ""
foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]
        && abs($limit - $floor) < 0.005} {
        set slowest [format ", slowest %s %.2f ps" $pin $slew]
        break
    }
}
if {$slowest eq ""} { error "clock_slew: no clock pin found" }
puts [format "Clock slew %s %s %s: %d pins over %.0f ps%s" $level $mode $corner [llength $over] $::clock_path_limit $slowest]
