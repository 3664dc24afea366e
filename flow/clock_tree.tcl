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
proc tap_gate {gate tap} {
    set clock_pin [$gate findITerm CLK]
    $clock_pin connect $tap
    set driver [driver_of $tap]
    if {$driver eq "NULL"} { return "" }
    lassign [$driver getLocation] driver_x driver_y
    lassign [$gate getLocation] gate_x gate_y
    set reach [ord::dbu_to_microns [expr {abs($driver_x - $gate_x) + abs($driver_y - $gate_y)}]]
    if {$reach <= $::macro_tap_reach} { return "" }
    set count 1
    if {[info exists ::macro_tap_spacing]} {
        set count [expr {max(1, int(ceil($reach / $::macro_tap_spacing)) - 1)}]
    }
    set name [string map {\\ "" [ _ ] "" . _} [$gate getName]]
    set loads [get_pins [pin_name $clock_pin]]
    set repeaters {}
    for {set index $count} {$index > 0} {incr index -1} {
        if {$count == 1} {
            set x [ord::dbu_to_microns [expr {($driver_x + $gate_x) / 2}]]
            set y [ord::dbu_to_microns [expr {($driver_y + $gate_y) / 2}]]
        } else {
            set share [expr {double($index) / ($count + 1)}]
            set x [ord::dbu_to_microns [expr {round($driver_x + $share * ($gate_x - $driver_x))}]]
            set y [ord::dbu_to_microns [expr {round($driver_y + $share * ($gate_y - $driver_y))}]]
        }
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
