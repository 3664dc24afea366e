# ============================================================================
# trunk_report.tcl
# Clock trunk wire and insertion delay of one corner
# ============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

read_spef $results/$design.spef
read_constraints

# ----------------------------------------------------------------------------
# Trunk nets of each clock
# ----------------------------------------------------------------------------

# The walk is clock_trunk_nets of the flow's report, taken one clock at a
# time: from the port through buffers and inverters, ending at clock gates
# and at nets that reach a register or macro clock pin. It returns the
# trunk nets and the leaf nets.
proc trunk_of_clock {clock} {
    set block_db [ord::get_db_block]
    set pending {}
    foreach port [get_ports -quiet [get_property $clock sources]] {
        set term [$block_db findBTerm [get_full_name $port]]
        if {$term ne "NULL" && [$term getNet] ne "NULL"} { lappend pending [$term getNet] }
    }
    set trunk {}
    set leaves {}
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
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
        if {$leaf} { lappend leaves $net } else { lappend trunk $net }
    }
    list $trunk $leaves
}

proc net_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { return "[[$pin getInst] getName] [[[$pin getInst] getMaster] getName]" }
    }
    return "port -"
}

# Routed length of each shape, ends included, as in the flow's report
proc net_layers {net} {
    set lengths {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $lengths }
    set shape  [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set layer  [[$shape getTechLayer] getName]
        set length [ord::dbu_to_microns [expr {max([$shape getDX], [$shape getDY])}]]
        dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0) + $length}]
    }
    return $lengths
}

set leaf_nets {}
set tech [[ord::get_db] getTech]
lassign [split $clock_trunk_layers -] low high
set low_level  [[$tech findLayer $low] getRoutingLevel]
set high_level [[$tech findLayer $high] getRoutingLevel]

foreach clock [all_clocks] {
    set name [get_name $clock]
    set layers {}
    lassign [trunk_of_clock $clock] trunk leaves
    dict set leaf_nets $name $leaves
    foreach net $trunk {
        set lengths [net_layers $net]
        set total 0.0
        dict for {layer length} $lengths {
            set total [expr {$total + $length}]
            dict set layers $layer [expr {([dict exists $layers $layer] ? [dict get $layers $layer] : 0.0) + $length}]
        }
        puts [format "Trunk net %s %s %s %.1f %s" $name [$net getName] [net_driver $net] $total \
            [join [lmap {layer length} $lengths {format %s:%.1f $layer $length}] ,]]
    }
    set total 0.0
    set on_trunk 0.0
    foreach layer [lsort -dictionary [dict keys $layers]] {
        set length [dict get $layers $layer]
        set total [expr {$total + $length}]
        set level [[$tech findLayer $layer] getRoutingLevel]
        if {$level >= $low_level && $level <= $high_level} { set on_trunk [expr {$on_trunk + $length}] }
        puts [format "Trunk layer %s %s %.1f" $name $layer $length]
    }
    set share [expr {$total > 0 ? [format %.2f [expr {100.0 * $on_trunk / $total}]] : "none"}]
    puts [format "Trunk share %s %d %.1f %s %s" $name [llength $trunk] $total $share $clock_trunk_layers]
}

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------

# Midway between the early and the late rising arrival, with the corner's
# derates, as in the flow's clock report. Macros and memories are left out
# of the registers, and the partitions' clock pins are reported apart.
proc insertion {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early in {INF -INF ""} || $late in {INF -INF ""}} { return "" }
    expr {($early + $late) / 2.0}
}

proc spread_line {label clock values} {
    if {![llength $values]} {
        puts "Insertion $label $clock none"
        return
    }
    set least [tcl::mathfunc::min {*}$values]
    set most  [tcl::mathfunc::max {*}$values]
    puts [format "Insertion %s %s %d %.1f %.1f %.1f %.1f" $label $clock [llength $values] $least \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $most [expr {$most - $least}]]
}

set block_masters [expr {[info exists clock_block_masters] ? $clock_block_masters : {}}]
set block_pins 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set registers {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
        if {[get_property $cell ref_name] in $block_masters} continue
        set value [insertion $pin]
        if {$value ne ""} { lappend registers $value }
    }
    spread_line "registers $corner" $name $registers

    set blocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $block_masters} continue
        set net [[$inst findITerm $clock_block_pin] getNet]
        if {$net eq "NULL" || $net ni [dict get $leaf_nets $name]} continue
        set value [insertion [get_pins [$inst getName]/$clock_block_pin]]
        puts [format "Insertion pin %s %s %s/%s %s" $corner $name [$inst getName] $clock_block_pin \
            [expr {$value eq "" ? "none" : [format %.1f $value]}]]
        if {$value ne ""} { lappend blocks $value }
        incr block_pins
    }
    if {[llength $blocks]} { spread_line "partitions $corner" $name $blocks }
}

# A partition that no clock reaches leaves its figures out
if {[llength $block_masters] && !$block_pins} {
    puts "Insertion partitions $corner none"
}
