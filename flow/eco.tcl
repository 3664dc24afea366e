# ============================================================================
# eco.tcl
# Repair of the routed and filled database
# ============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl

set extraction_rules $platform/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Timing before
# ----------------------------------------------------------------------------

extract_for_timing $extraction_rules
read_constraints
report_stage_timing filled

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# The route stage repairs under incremental global routing, which times its
# new cells on estimates. This round times on extracted wires, routes its own
# cells and extracts again. Fillers come out first to free the sites.
remove_fillers
if {[info exists ::env(TRUNK_ROUTING)] && $::env(TRUNK_ROUTING) ne ""} {
    source $::env(TRUNK_ROUTING)
}
repair_on_extracted_wires $extraction_rules

source $block/eco.tcl

# ----------------------------------------------------------------------------
# Clock pins over the slew limit
# ----------------------------------------------------------------------------

# The tree stage sizes clock drivers on estimates. A driver whose routed net
# still reaches the SDC's clock slew limit, less clock_eco_slew_margin, takes
# the faster threshold flavour of its footprint, which needs no new wires.
# A swap moves the clock of the registers below it, so it stands only while
# setup and hold keep their floors: no lower than before, or than zero for
# setup and the hold margin for hold.
proc clock_slew_over {ceiling} {
    set_max_transition $ceiling -clock_path [all_clocks]
    with_output_to_variable text { report_check_types -max_slew -violators }
    read_constraints
    set over {}
    foreach {- pin_name limit slew} [regexp -all -inline -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)$} $text] {
        if {abs($limit - $ceiling) > 0.005} continue
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
        if {$pin eq ""} continue
        lappend over [list $pin $slew]
    }
    return [lsort -real -decreasing -index 1 $over]
}

# After a swap the timer moves the clock's arrivals only once the SDC is read
# again: on the routed top the incremental update read setup 8.7 ps better
# than a new reading of the SDC, which equalled a fresh session. The top's
# ECO session, where placement estimates had run, read the same swap 25.7 ps
# worse than a fresh session on the same wires and extraction. The wires
# stay as they are, so the last extraction and the SDC are read again
# before each judgement.
proc reload_parasitics {} {
    if {[llength [info procs read_via_parasitics]]} {
        foreach view_corner $::corners {
            read_spef -corner $view_corner $::results/6_1_vias.spef
        }
    } else {
        extract_for_timing $::extraction_rules
    }
    read_constraints
}

proc clock_faster_twin {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {^((BUF|ICG)[^_]*_ASAP7_75t_)(R|L)$} $master -> stem - flavor]} { return NULL }
    [ord::get_db] findMaster "$stem[dict get {R L L SL} $flavor]"
}

if {[info exists clock_eco_slew_margin]} {
    set ceiling     [expr {$clock_slew_limit * (1.0 - $clock_eco_slew_margin / 100.0)}]
    set setup_floor [expr {min(0.0, [worst_slack -max])}]
    set hold_floor  [expr {min($hold_margin, [worst_slack -min])}]
    set swapped 0
    set refused {}
    for {set round 0} {$round < 3} {incr round} {
        set changed {}
        foreach entry [clock_slew_over $ceiling] {
            lassign $entry pin slew
            foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
                set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
                if {$inst eq "NULL" || $inst in $refused || $inst in $changed} continue
                set twin [clock_faster_twin $inst]
                if {$twin eq "NULL"} continue
                set master [$inst getMaster]
                $inst swapMaster $twin
                reload_parasitics
                if {[worst_slack -max] < $setup_floor || [worst_slack -min] < $hold_floor} {
                    $inst swapMaster $master
                    reload_parasitics
                    lappend refused $inst
                    puts [format "Clock slew: %s stays %s, %s at %.1f ps" [$inst getName] [$master getName] \
                        [get_full_name $pin] $slew]
                    continue
                }
                puts [format "Clock slew: %s to %s for %s at %.1f ps" [$inst getName] [$twin getName] \
                    [get_full_name $pin] $slew]
                incr swapped
                lappend changed $inst
            }
        }
        if {![llength $changed]} break
    }
    set left [clock_slew_over $clock_slew_limit]
    puts [format "Clock slew: %d drivers swapped, %d clock pins over %.0f ps, setup %.2f ps, hold %.2f ps" \
        $swapped [llength $left] $clock_slew_limit [worst_slack -max] [worst_slack -min]]
}

filler_placement $filler_masters
global_connect
check_placement -verbose
check_antennas -report_file $results/6_1_antenna.rpt

extract_for_timing $extraction_rules
read_constraints
report_stage_timing eco

write_db $results/6_1_eco.odb
