# ============================================================================
# flat_timing.tcl
# Setup and hold slack of one mode and corner, flat
# ============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

set figures {}
foreach {side label} {max setup min hold} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    lappend figures [format "%s WNS %.1f TNS %.1f" $label $worst $total]
    report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded
}
puts "Flat $level $::env(MODE) $corner [join $figures {, }] ps"
