# ============================================================================
# report.tcl
# Timing and clock summaries shared by the stages
# ============================================================================

# One line of setup and hold slack at each loaded corner, then the worst
# paths in full. A stage passes its name.
proc report_stage_timing {stage} {
    foreach corner $::corners {
        foreach {side label} {max setup min hold} {
            with_output_to_variable text {
                report_checks -path_delay $side -corner $corner -format end -group_path_count 1
            }
            # -format end lists one path a group, so take the least
            set slack "none"
            foreach {- value} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
                if {$slack eq "none" || $value < $slack} { set slack $value }
            }
            puts [format "Timing %-8s %-3s %-6s worst %8s ps" $stage $corner $label $slack]
        }
    }
    with_output_to_variable setup_tns { report_tns -max }
    with_output_to_variable hold_tns { report_tns -min }
    puts "Timing $stage [string trim $setup_tns], [string trim $hold_tns]"
    report_checks -path_delay max -corner [lindex $::corners 0] -group_path_count 2 -format full_clock_expanded
    report_checks -path_delay min -corner [lindex $::corners end] -group_path_count 2 -format full_clock_expanded
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Skew and latency of every clock, and where each macro is clocked against
# the mean of the registers
proc report_stage_clocks {stage} {
    report_clock_skew
    report_clock_latency
    set macro_masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock]} { lappend macro_masters [$master getName] }
        }
    }
    foreach corner $::corners {
        set registers {}
        set macros {}
        foreach pin [all_registers -edge_triggered -clock_pins] {
            set arrival [pin_arrival $pin $corner]
            if {$arrival eq ""} continue
            if {[get_property [$pin instance] ref_name] in $macro_masters} {
                lappend macros [get_full_name $pin] $arrival
            } else {
                lappend registers $arrival
            }
        }
        if {![llength $registers]} continue
        set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
        puts [format "Clock %-8s %-3s registers %d, latency mean %.1f ps, spread %.1f to %.1f ps" $stage $corner \
            [llength $registers] $mean [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
        foreach {name arrival} $macros {
            puts [format "Clock %-8s %-3s macro %s at %.1f ps, %.1f ps ahead" $stage $corner $name $arrival [expr {$mean - $arrival}]]
        }
    }
}

# Rising clock arrival at a pin, midway between early and late
proc pin_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {[regexp {\(\S+ \^\) r\s+(-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Clock trunk nets. The trunk runs from each clock port through buffers
# and inverters to the leaf clusters, and ends at clock gates, whose own
# small trees are left out. A net that reaches a register or macro clock
# pin is a leaf net.
proc clock_trunk_nets {} {
    set block_db [ord::get_db_block]
    set pending {}
    foreach clock [all_clocks] {
        foreach port [get_ports -quiet [get_property $clock sources]] {
            set term [$block_db findBTerm [get_full_name $port]]
            if {$term ne "NULL" && [$term getNet] ne "NULL"} { lappend pending [$term getNet] }
        }
    }
    set trunk {}
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        set leaf 0
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set master [[$pin getInst] getMaster]
            if {[$master isBlock] || [regexp {^(DFF|SDF)} [$master getName]]} {
                set leaf 1
            } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
                foreach out [[$pin getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
                }
            }
        }
        if {!$leaf} { lappend trunk $net }
    }
    return $trunk
}

# Routed length of the clock trunk on each layer
proc report_clock_trunks {stage} {
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    set lengths {}
    set trunk [clock_trunk_nets]
    foreach net $trunk {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} continue
            set layer  [[$shape getTechLayer] getName]
            set length [ord::dbu_to_microns [expr {max([$shape getDX], [$shape getDY])}]]
            if {![dict exists $lengths $layer]} { dict set lengths $layer 0.0 }
            dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
        }
    }
    lassign [split $::clock_trunk_layers -] low high
    set tech [[ord::get_db] getTech]
    set low_level  [[$tech findLayer $low] getRoutingLevel]
    set high_level [[$tech findLayer $high] getRoutingLevel]
    set total 0.0
    set on_trunk 0.0
    dict for {layer length} $lengths {
        set total [expr {$total + $length}]
        set level [[$tech findLayer $layer] getRoutingLevel]
        if {$level >= $low_level && $level <= $high_level} { set on_trunk [expr {$on_trunk + $length}] }
        puts [format "Trunk %-8s %-3s %9.1f um" $stage $layer $length]
    }
    if {$total > 0} {
        puts [format "Trunk %-8s %d nets, %.1f um, %.1f%% on %s" $stage [llength $trunk] $total \
            [expr {100.0 * $on_trunk / $total}] $::clock_trunk_layers]
    } else {
        puts "Trunk $stage [llength $trunk] nets, no routed wire"
    }
}
