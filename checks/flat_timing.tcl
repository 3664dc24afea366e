# ============================================================================
# flat_timing.tcl
# Setup and hold slack of one mode and corner, flat
# ============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

# Register paths are judged. Port paths are listed too, but their budgets
# count from the mean arrival of every register read flat, partitions'
# included, which is not the mean that the top's own sign-off times them
# against (sign-off times them with the partitions' views).
proc least_slack {side args} {
    with_output_to_variable text {
        report_checks -path_delay $side {*}$args -format end -group_path_count 1
    }
    set least ""
    foreach {- value} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
        if {$least eq "" || $value < $least} { set least $value }
    }
    if {$least eq ""} { error "flat_timing: no $side path found" }
    return $least
}

set registers [all_registers]
set figures {}
foreach {side label} {max setup min hold} {
    lappend figures [format "%s %.1f" $label [least_slack $side -from $registers -to $registers]]
}
lappend figures "; all paths"
foreach {side label} {max setup min hold} {
    lappend figures [format "%s WNS %.1f TNS %.1f" $label [worst_slack -$side] [total_negative_slack -$side]]
    report_checks -path_delay $side -from $registers -to $registers -group_path_count 3 -format full_clock_expanded
}
puts "Flat $level $::env(MODE) $corner registers [join $figures { }] ps"
