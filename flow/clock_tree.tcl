# ============================================================================
# clock_tree.tcl
# Clock tree, macro clock taps and timing repair
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl

set block_db [ord::get_db_block]

set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -clock $clock_trunk_layers

# ----------------------------------------------------------------------------
# Macro clock gates
# ----------------------------------------------------------------------------

# The gate beside each macro's clock pin is taken off the tree while it is
# built, because the builder would balance it against the registers on a
# macro tree of its own. It is tapped back once the tree stands.
set macro_gates {}
foreach inst [$block_db getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    foreach pin [$gated getITerms] {
        if {[[[$pin getInst] getMaster] isBlock]} {
            [$inst findITerm CLK] disconnect
            dict set macro_gates $inst $pin
            break
        }
    }
}
puts "Clock tree: [dict size $macro_gates] macro clock gates held out"

# Blocks whose clock pins are fed apart from the register tree
if {[file exists $block/block_clocks.tcl]} {
    source $block/block_clocks.tcl
    hold_out_block_clocks
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

set tree_options [expr {[info exists ::env(CLOCK_TREE_OPTIONS)] ? $::env(CLOCK_TREE_OPTIONS) : ""}]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_leaf_size -sink_clustering_max_diameter $clock_leaf_diameter \
    {*}$tree_options

# ----------------------------------------------------------------------------
# Macro clock drivers
# ----------------------------------------------------------------------------

# A 25 fF macro clock pin takes over 80 ps of slew from any ICG at SS, so a
# strong buffer beside the pin drives it behind the gate.
dict for {gate macro_pin} $macro_gates {
    set box  [$macro_pin getBBox]
    set x    [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set name [string map {\\ "" [ _ ] "" . _} [[$macro_pin getInst] getName]]
    insert_buffer -buffer_cell $macro_clock_buffer -net [get_nets [[[$gate findITerm GCLK] getNet] getName]] \
        -location [list $x $y] -buffer_name ${name}_clock -net_name ${name}_clock
}

if {[llength [info procs feed_block_clocks]]} {
    feed_block_clocks
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ----------------------------------------------------------------------------
# Macro taps
# ----------------------------------------------------------------------------

# Leaf buffers drive register clock pins straight from the tree of a port,
# with no gate between. Each macro gate first takes the input net of the
# nearest one, and climbs the tree until the macro is clocked far enough
# ahead of the registers that drive its inputs.
proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { return [$pin getInst] }
    }
    return NULL
}

proc input_net {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { return [$pin getNet] }
    }
    return NULL
}

proc is_tree_buffer {inst} {
    expr {$inst ne "NULL" && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]}
}

proc on_port_tree {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} { return 1 }
        set driver [driver_of $net]
        if {![is_tree_buffer $driver]} { return 0 }
        set net [input_net $driver]
    }
    return 0
}

# A tap far from its gate feeds it through a repeater halfway along, because
# the long wire behind a tree buffer breaks the clock slew limit at the gate.
# With macro_tap_spacing set, repeaters stand at most that far apart instead.
# With macro_tap_stub set, the first repeater stands that far from the tap's
# driver, so that the tree net, which the builder sized without the tap,
# takes only a short stub; the rest of the way is split as above.
proc tap_positions {reach} {
    set positions {}
    set start 0.0
    if {[info exists ::macro_tap_stub] && $reach > 2 * $::macro_tap_stub} {
        set start $::macro_tap_stub
        lappend positions $start
    } elseif {$reach <= $::macro_tap_reach} {
        return {}
    }
    set rest [expr {$reach - $start}]
    set count [expr {$rest > $::macro_tap_reach ? 1 : 0}]
    if {[info exists ::macro_tap_spacing]} {
        set count [expr {max(0, int(ceil($rest / $::macro_tap_spacing)) - 1)}]
    }
    for {set index 1} {$index <= $count} {incr index} {
        lappend positions [expr {$start + $rest * $index / ($count + 1)}]
    }
    return $positions
}

proc tap_gate {gate tap} {
    set clock_pin [$gate findITerm CLK]
    $clock_pin connect $tap
    set driver [driver_of $tap]
    if {$driver eq "NULL"} { return "" }
    lassign [$driver getLocation] driver_x driver_y
    lassign [$gate getLocation] gate_x gate_y
    set reach [ord::dbu_to_microns [expr {abs($driver_x - $gate_x) + abs($driver_y - $gate_y)}]]
    set positions [tap_positions $reach]
    set name [string map {\\ "" [ _ ] "" . _} [$gate getName]]
    set loads [get_pins [pin_name $clock_pin]]
    set repeaters {}
    # From the gate back to the driver, each repeater driving the one before
    foreach distance [lreverse $positions] {
        set share [expr {$distance / $reach}]
        set x [ord::dbu_to_microns [expr {round($driver_x + $share * ($gate_x - $driver_x))}]]
        set y [ord::dbu_to_microns [expr {round($driver_y + $share * ($gate_y - $driver_y))}]]
        set repeater [get_full_name [insert_buffer -buffer_cell $::macro_tap_repeater -load_pins $loads \
            -location [list $x $y] -buffer_name ${name}_tap -net_name ${name}_tap]]
        set loads [get_pins $repeater/A]
        lappend repeaters $repeater
    }
    return $repeaters
}

proc untap_gate {gate repeaters} {
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    foreach repeater $repeaters {
        set inst [[ord::get_db_block] findInst $repeater]
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

set leaves {}
foreach inst [$block_db getInsts] {
    if {![is_tree_buffer $inst]} continue
    set output NULL
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} { set output [$pin getNet] }
    }
    if {$output eq "NULL"} continue
    foreach pin [$output getITerms] {
        if {[[$pin getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[[$pin getInst] getMaster] getName]]} {
            if {[on_port_tree [input_net $inst]]} { lappend leaves $inst }
            break
        }
    }
}
puts "Clock tree: [llength $leaves] leaf buffers on the port tree"

estimate_parasitics -placement
set tap_corner [lindex $corners 0]
dict for {gate macro_pin} $macro_gates {
    lassign [$gate getLocation] gate_x gate_y
    set nearest NULL
    set best 1e30
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$distance < $best} { set best $distance; set nearest $leaf }
    }
    if {$nearest eq "NULL"} { error "clock tree: no leaf buffer for [$gate getName]" }

    # Registers that drive the macro's address
    set macro_name [[$macro_pin getInst] getName]
    set drivers {}
    foreach start [get_fanin -to [get_pins $macro_name/addr_in*] -startpoints_only -flat] {
        if {![string match */CLK [get_full_name $start]]} continue
        set arrival [pin_arrival $start $tap_corner]
        if {$arrival ne ""} { lappend drivers $arrival }
    }
    set driver_mean [expr {[llength $drivers] ? [tcl::mathop::+ {*}$drivers] / [llength $drivers] : 0.0}]

    set tap [input_net $nearest]
    for {set level 1} {1} {incr level} {
        set repeater [tap_gate $gate $tap]
        estimate_parasitics -placement
        set lead [expr {$driver_mean - [pin_arrival [get_pins [pin_name $macro_pin]] $tap_corner]}]
        set upper [driver_of $tap]
        if {$lead >= $macro_lead_target || ![is_tree_buffer $upper] || [input_net $upper] eq "NULL"} break
        untap_gate $gate $repeater
        set tap [input_net $upper]
    }
    puts [format "Clock tree: %s taps %s, %d levels above its leaf%s, %.1f ps ahead of %d drivers at %s" \
        [$gate getName] [$tap getName] $level [expr {$repeater eq "" ? "" : " through $repeater"}] \
        $lead [llength $drivers] $tap_corner]
}

# ----------------------------------------------------------------------------
# Clock nets over the slew limit
# ----------------------------------------------------------------------------

# The builder sizes its buffers for the kit's slew limits, not for the SDC's
# limit on clock paths, and the taps hang their stubs on nets that it sized
# without them. Each buffer or clock gate whose net reaches the clock limit,
# less a margin for what routing changes, takes the next stronger cell of
# its list (clock_repair_buffers, clock_repair_gates), for a few rounds.
proc clock_slew_drivers {ceiling} {
    set_max_transition $ceiling -clock_path [all_clocks]
    with_output_to_variable text { report_check_types -max_slew -violators }
    read_constraints
    set drivers {}
    foreach {- pin_name limit} [regexp -all -inline -line {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $text] {
        if {abs($limit - $ceiling) > 0.01} continue
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
        if {$pin eq ""} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
            if {$inst ne "NULL" && $inst ni $drivers} { lappend drivers $inst }
        }
    }
    return $drivers
}

if {[info exists clock_repair_buffers]} {
    set ceiling [expr {$clock_slew_limit * (1.0 - $clock_tree_slew_margin / 100.0)}]
    for {set round 0} {$round < 4} {incr round} {
        estimate_parasitics -placement
        set drivers [clock_slew_drivers $ceiling]
        set resized 0
        foreach inst $drivers {
            set master [[$inst getMaster] getName]
            set stronger ""
            foreach sizes [list $clock_repair_buffers $clock_repair_gates] {
                set index [lsearch -exact $sizes $master]
                if {$index >= 0} { set stronger [lindex $sizes [expr {$index + 1}]] }
            }
            if {$stronger eq ""} {
                puts [format "Clock slew: %s (%s) stays over %.1f ps" [$inst getName] $master $ceiling]
                continue
            }
            $inst swapMaster [[ord::get_db] findMaster $stronger]
            puts "Clock slew: [$inst getName] from $master to $stronger"
            incr resized
        }
        puts [format "Clock slew: round %d, %d drivers of nets over %.1f ps, %d resized" \
            $round [llength $drivers] $ceiling $resized]
        if {!$resized} break
    }
}

# ----------------------------------------------------------------------------
# Scan chains by leaf
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scan_reorder.tcl
reorder_scan_chains $block_db $scan_chains $scan_chain_limit

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------

# Port delays now count from the registers' mean clock arrival
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

report_stage_clocks tree
report_stage_timing tree

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
set before [llength [$block_db getInsts]]
repair_timing -hold -hold_margin $hold_margin
puts "Clock tree: hold repair added [expr {[llength [$block_db getInsts]] - $before}] cells"

detailed_placement
check_placement -verbose

estimate_parasitics -placement
read_constraints
report_design_area
report_stage_clocks cts
report_stage_timing cts

write_db $results/4_cts.odb
