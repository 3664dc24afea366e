# ============================================================================
# eco.tcl
# SLVT cells of the routed top back to LVT
# ============================================================================

# Repair reaches for SLVT on the top's long wires, and the routed top came to
# 27.1% SLVT against 25%. An LVT cell has the footprint and pins of its SLVT
# twin, so a swap needs no routing. Cells go over from the most setup slack
# down, a batch at a time. Where a batch leaves setup or hold short of its
# margin, the cells of the batch whose own slack fell short go back, and the
# whole batch if that is not enough.
set block_db [ord::get_db_block]
set physical {^(TAPCELL|FILLER|DECAP)}

proc slvt_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp $::physical $master] || ![string match *_ASAP7_75t_SL $master]} continue
        lappend cells $inst
    }
    return $cells
}

proc kit_cell_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match *_ASAP7_75t_* $master] && ![regexp $::physical $master]} { incr count }
    }
    return $count
}

proc output_slack {inst} {
    set slack 1e30
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set value [get_property $pin slack_max]
        if {$value ne "" && $value < $slack} { set slack $value }
    }
    return $slack
}

proc swap_flavor {insts from to} {
    foreach inst $insts {
        set name [regsub "_ASAP7_75t_$from\$" [[$inst getMaster] getName] "_ASAP7_75t_$to"]
        $inst swapMaster [[ord::get_db] findMaster $name]
    }
}

set total  [kit_cell_count]
set cells  [slvt_cells]
set excess [expr {[llength $cells] - int(floor($vt_share_target * $total))}]
puts [format "SLVT recovery: %d of %d cells SLVT, %d to move" [llength $cells] $total $excess]

# A swap also changes the load on the cells that drive the swapped cell, so
# those must have slack to spare too.
proc driver_slack {inst} {
    set slack 1e30
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
            set value [get_property $driver slack_max]
            if {$value ne "" && $value < $slack} { set slack $value }
        }
    }
    return $slack
}

set ranked {}
foreach inst $cells {
    set slack [output_slack $inst]
    if {$slack < $vt_slack_least || [driver_slack $inst] < $vt_slack_least / 2} continue
    lappend ranked [list $inst $slack]
}
set ranked [lsort -real -decreasing -index 1 $ranked]

# A batch may not take setup below the margin, nor below the worst slack
# that the routed repair left, where that is lower
set setup_floor [expr {min($vt_setup_margin, [worst_slack -max])}]

set moved 0
for {set first 0} {$moved < $excess && $first < [llength $ranked]} {incr first $vt_batch} {
    set batch [lmap entry [lrange $ranked $first [expr {$first + $vt_batch - 1}]] {lindex $entry 0}]
    swap_flavor $batch SL L
    if {[worst_slack -max] < $setup_floor || [worst_slack -min] < $vt_hold_margin} {
        # Cells of the batch whose own slack is now short go back first, and
        # the whole batch if that is not enough.
        set back {}
        foreach inst $batch {
            if {[output_slack $inst] < $vt_slack_least / 2} { lappend back $inst }
        }
        swap_flavor $back L SL
        if {[worst_slack -max] < $setup_floor || [worst_slack -min] < $vt_hold_margin} {
            swap_flavor [lmap inst $batch {expr {$inst in $back ? [continue] : $inst}}] L SL
            puts [format "SLVT recovery: batch at %d swapped back" $first]
            continue
        }
        incr moved [expr {[llength $batch] - [llength $back]}]
        continue
    }
    incr moved [llength $batch]
}
puts [format "SLVT recovery: setup %.1f ps, hold %.1f ps after the swaps" [worst_slack -max] [worst_slack -min]]
puts [format "SLVT recovery: %d cells to LVT, %d of %d cells SLVT now (%.1f%%)" $moved \
    [llength [slvt_cells]] $total [expr {100.0 * [llength [slvt_cells]] / $total}]]

# ----------------------------------------------------------------------------
# Round on parasitics with the vias
# ----------------------------------------------------------------------------

# The layout tool's extraction takes no resistance for the cut layers, and
# the routed top read up to 20 ps faster, with slews up to 20 ps lower, than
# the kit's resistances give. The same wires are extracted again with every
# cut's resistance, and cells on late paths and drivers of slow nets take a
# faster threshold flavour of the same footprint, which needs no new wires.
proc read_via_parasitics {} {
    set via_def  $::results/6_1_vias.def
    set via_spef $::results/6_1_vias.spef
    write_def $via_def
    exec env VIA_DEF=$via_def VIA_SPEF=$via_spef {*}$::env(VIA_EXTRACTION) $::block/via_extraction.tcl \
        >> $::results/6_1_vias.log 2>@ stderr
    foreach view_corner $::corners {
        read_spef -corner $view_corner $via_spef
    }
}
file delete $results/6_1_vias.log
read_via_parasitics

proc faster_twin {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavor]} { return NULL }
    if {[regexp $::physical $master] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]} { return NULL }
    [ord::get_db] findMaster "$stem[dict get {R L L SL} $flavor]"
}

# Port buffers are held by dont_touch, which refuses a new master. A twin
# keeps the cell's function and footprint, so the hold is lifted for the swap
# alone; without it the routed top kept two port pins over the slew limit.
proc swap_cell {inst master} {
    set held [$inst isDoNotTouch]
    if {$held} { $inst setDoNotTouch 0 }
    $inst swapMaster $master
    if {$held} { $inst setDoNotTouch 1 }
}

proc on_clock_net {inst} {
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    regexp {^(clkbuf|clock_|partition_clock|collector_input_delay)} [$inst getName]
}

proc via_figures {label} {
    set slews [with_output_to_variable text { report_check_types -max_slew -violators }]
    set count [regexp -all -line {\(VIOLATED\)$} $text]
    puts [format "Via round: %s, setup %.2f ps (SS), hold %.2f ps, %d slew violations" \
        $label [worst_slack -max] [worst_slack -min] $count]
}
via_figures before

# Pins whose slew comes within the margin of the data limit. An output port
# stands for the pin that drives it: scan_out[48] read 71.6 ps in sign-off
# with its port buffer left as it was.
proc slow_pins {} {
    set_max_transition [expr {$::data_slew_limit * (1.0 - $::via_slew_margin / 100.0)}] [current_design]
    with_output_to_variable text { report_check_types -max_slew -violators }
    read_constraints
    set pins {}
    foreach {- pin_name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $text] {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
        if {$pin eq ""} {
            set term [[ord::get_db_block] findBTerm $pin_name]
            if {$term ne "NULL" && [$term getNet] ne "NULL"} {
                set net [get_nets -quiet [string map {[ \\[ ] \\]} [[$term getNet] getName]]]
                set pin [get_pins -quiet -of_objects $net -filter "direction == output"]
            }
        }
        if {$pin ne ""} { lappend pins $pin }
    }
    return $pins
}

# Drivers of those pins' nets
set swapped {}
for {set round 0} {$round < 3} {incr round} {
    set changed 0
    foreach pin [slow_pins] {
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
            if {$inst eq "NULL" || [on_clock_net $inst]} continue
            set twin [faster_twin $inst]
            if {$twin eq "NULL"} continue
            swap_cell $inst $twin
            lappend swapped $inst
            incr changed
        }
    }
    if {!$changed} break
}
via_figures "slew drivers ([llength $swapped] cells)"

# Cells on paths short of the setup margin, the slowest of each path first,
# while hold keeps its floor
set hold_floor [expr {min($vt_hold_margin, [worst_slack -min])}]
for {set round 0} {$round < 8 && [worst_slack -max] < $via_setup_margin} {incr round} {
    set batch {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 \
                          -slack_max $via_setup_margin] {
        set best NULL
        set best_delay 0.0
        set previous ""
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && [get_property $pin direction] eq "output"} {
                set delay [expr {$arrival - $previous}]
                set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
                if {$inst ne "NULL" && $delay > $best_delay && $inst ni $batch && ![on_clock_net $inst]
                    && [faster_twin $inst] ne "NULL"} {
                    set best $inst
                    set best_delay $delay
                }
            }
            set previous $arrival
        }
        if {$best ne "NULL"} { lappend batch $best }
    }
    if {![llength $batch]} break
    set masters [lmap inst $batch {$inst getMaster}]
    foreach inst $batch { swap_cell $inst [faster_twin $inst] }
    if {[worst_slack -min] < $hold_floor} {
        foreach inst $batch master $masters { swap_cell $inst $master }
        puts "Via round: setup batch $round taken back for hold"
        break
    }
    lappend swapped {*}$batch
    via_figures "setup batch $round ([llength $batch] cells)"
}
puts [format "Via round: %d cells to a faster flavour, %d of %d cells SLVT now (%.1f%%)" [llength $swapped] \
    [llength [slvt_cells]] $total [expr {100.0 * [llength [slvt_cells]] / $total}]]

# ----------------------------------------------------------------------------
# Buffers on slow nets
# ----------------------------------------------------------------------------

# A net still over the limit has a driver at the fastest flavour already and
# a wire that detours round the macros' pin channels. Its loads move behind a
# new buffer halfway along, and only that net and the new one are routed again.
# A half that is still over the limit gets the same in the next round.
set count 0
for {set round 0} {$round < 3} {incr round} {
    set slow_nets {}
    foreach pin [slow_pins] {
        set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net in $slow_nets} continue
        set driver NULL
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq "NULL" || [llength [$net getBTerms]] || [on_clock_net [$driver getInst]]} continue
        lappend slow_nets $net
    }
    if {![llength $slow_nets]} break

    global_route -start_incremental
    set buffer_master [[ord::get_db] findMaster $slow_net_buffer]
    set first $count
    foreach net $slow_nets {
        set loads {}
        set x 0
        set y 0
        foreach iterm [$net getITerms] {
            set inst_box [[$iterm getInst] getBBox]
            set centre [list [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}] \
                [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]]
            if {[$iterm isOutputSignal]} {
                set from $centre
            } else {
                lappend loads $iterm
                incr x [lindex $centre 0]
                incr y [lindex $centre 1]
            }
        }
        set to [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
        set buffer [odb::dbInst_create [ord::get_db_block] $buffer_master slow_net_buffer$count]
        set behind [odb::dbNet_create [ord::get_db_block] slow_net$count]
        $behind setSigType SIGNAL
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $behind
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $behind
        $buffer setLocation [expr {([lindex $from 0] + [lindex $to 0]) / 2}] [expr {([lindex $from 1] + [lindex $to 1]) / 2}]
        $buffer setPlacementStatus PLACED
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr count
    }
    global_connect

    # Only the new buffers may move in legalization
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[regexp {^slow_net_buffer([0-9]+)$} [$inst getName] -> index] && $index >= $first} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }

    global_route -end_incremental
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -output_drc $results/6_1_eco_drc.rpt -verbose 1
    read_via_parasitics
    via_figures "buffers on slow nets, round $round ([expr {$count - $first}])"
}

# ----------------------------------------------------------------------------
# Clock trim
# ----------------------------------------------------------------------------

# Read flat at SS, the routed top's registers once arrived from 798 to 908 ps
# and the partitions' from 837 to 905 ps, so the top's earliest leaves set the
# spread across both levels, which must stay within 100 ps. Each leaf whose
# earliest register comes more than the trim spread ahead of the top's latest
# register gets a delay buffer ahead of its driver. A floor set from the mean
# instead trimmed leaves that set no spread, and their buffers made the top's
# latest registers later still (977.9 ps against the partitions' earliest at
# 861.0 ps, read flat). A leaf whose registers launch paths with less setup
# slack than the buffer would take keeps its place, and so does one whose
# latest register would pass the top's latest. Buffers whose registers
# still end short of the setup margin once timed are taken out again. The
# paths that the later clock leaves short of hold get hold cells once the
# buffers are routed.

proc clock_input_name {inst} {
    expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}
}

# Top registers of the clock by their leaf driver, with arrivals at SS
proc leaf_groups {clock} {
    set groups {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        if {![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} continue
        set arrival [pin_arrival $pin $::corner]
        if {$arrival eq ""} continue
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} continue
        dict lappend groups [get_full_name [get_cells -of_objects $driver]] [list $cell $arrival]
    }
    return $groups
}

# Least setup slack of the paths a group's registers launch, and least hold
# slack of the paths they capture
proc group_room {members} {
    set setup 1e30
    set hold 1e30
    foreach member $members {
        set cell [lindex $member 0]
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            set value [get_property $pin slack_max]
            if {[string is double -strict $value] && $value < $setup} { set setup $value }
        }
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] eq "CLK"} continue
            set value [get_property $pin slack_min]
            if {[string is double -strict $value] && $value < $hold} { set hold $value }
        }
    }
    list $setup $hold
}

proc group_span {members} {
    set arrivals [lmap member $members {lindex $member 1}]
    list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

proc untrim {buffer} {
    set inst   [[ord::get_db_block] findInst $buffer]
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

set groups [leaf_groups $clock_trim_clock]
set all_arrivals {}
dict for {driver members} $groups { lappend all_arrivals {*}[lmap member $members {lindex $member 1}] }
set ceiling [tcl::mathfunc::max {*}$all_arrivals]
set floor   [expr {$ceiling - $clock_trim_spread}]
puts [format "Clock trim: %d registers on %d leaves at %s from %.1f to %.1f ps, floor %.1f" \
    [llength $all_arrivals] [dict size $groups] $corner [tcl::mathfunc::min {*}$all_arrivals] $ceiling $floor]

set setup_floor [expr {min($via_setup_margin, [worst_slack -max])}]
set hold_floor  [expr {min($vt_hold_margin, [worst_slack -min])}]
set trims {}
set kept  {}
global_route -start_incremental
dict for {driver members} $groups {
    lassign [group_span $members] early late
    if {$early >= $floor} continue
    lassign [group_room $members] setup hold
    if {$setup < $clock_trim_setup_room || $late + $clock_trim_step > $ceiling} {
        lappend kept $driver
        puts [format "Clock trim: %s keeps its place, %d registers from %.1f ps, setup %.1f, hold %.1f ps" \
            $driver [llength $members] $early $setup $hold]
        continue
    }
    set inst [[ord::get_db_block] findInst $driver]
    set pin_name [clock_input_name $inst]
    set input_net [[$inst findITerm $pin_name] getNet]
    lassign [$inst getLocation] x y
    set buffer [get_full_name [insert_buffer -buffer_cell $clock_trim_buffer \
        -load_pins [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "lib_pin_name == $pin_name"] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clock_trim -net_name clock_trim]]
    dict set trims $buffer [list $driver $input_net]
}
puts "Clock trim: [dict size $trims] buffers ahead of early leaves, [llength $kept] leaves kept"

# Buffers whose registers end short of the setup margin go back. Hold is
# repaired once the buffers are routed.
for {set round 0} {$round < 3} {incr round} {
    set removed 0
    if {[worst_slack -max] >= $setup_floor} break
    dict for {buffer entry} $trims {
        lassign [group_room [dict get $groups [lindex $entry 0]]] setup hold
        if {$setup >= $setup_floor} continue
        untrim $buffer
        dict unset trims $buffer
        incr removed
    }
    puts [format "Clock trim: %d buffers taken back, setup %.1f ps, hold %.1f ps" $removed \
        [worst_slack -max] [worst_slack -min]]
    if {!$removed} break
}
if {[worst_slack -max] < $setup_floor} {
    error [format "clock trim: setup %.1f ps below the floor" [worst_slack -max]]
}

if {[dict size $trims]} {
    dict for {buffer entry} $trims {
        set net [lindex $entry 1]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_connect

    # Only the new buffers may move in legalization
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $trims [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
}
global_route -end_incremental
if {[dict size $trims]} {
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -output_drc $results/6_1_eco_drc.rpt -verbose 1
    read_via_parasitics
    via_figures "clock trim routed"
    if {[worst_slack -min] < $hold_floor} {
        repair_hold_on_extracted_wires $extraction_rules
        read_via_parasitics
    }
}
set after {}
dict for {driver members} [leaf_groups $clock_trim_clock] { lappend after {*}[lmap member $members {lindex $member 1}] }
set short 0
foreach arrival $after { if {$arrival < $floor} { incr short } }
puts [format "Clock trim: registers at %s from %.1f to %.1f ps after %d buffers, %d still under the floor" $corner \
    [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] [dict size $trims] $short]
via_figures "clock trim"

# ----------------------------------------------------------------------------
# Gate-only leaves
# ----------------------------------------------------------------------------

# Each leaf buffer that drives clock gates alone adds two pin stacks below
# the trunk layers. On the short entropy tree those stacks held the share on
# the trunk layers under 95%, so sibling leaves of that kind are merged here,
# where the rest of the layout stays as routed: the nearest pair of a net
# goes first, the weaker buffer's gates move to the stronger, and a merge
# stands only while the estimated slew at its gates keeps the via margin
# under the clock limit. The gates keep their depth in the tree.
proc gate_only_leaves {port_name} {
    set port [[ord::get_db_block] findBTerm $port_name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "gate-only leaves: no clock port $port_name" }
    set pending [list [$port getNet]]
    set seen {}
    set leaves {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
            set output [$inst findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            set loads 0
            set gates 0
            foreach load [[$output getNet] getITerms] {
                if {![$load isInputSignal]} continue
                incr loads
                if {[string match ICG* [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "CLK"} {
                    incr gates
                }
            }
            if {$loads && $gates == $loads && [regexp {^BUFx[0-9]+} [[$inst getMaster] getName]]} {
                dict lappend leaves [$net getName] $inst
            } else {
                lappend pending [$output getNet]
            }
        }
    }
    return $leaves
}

proc buffer_strength {inst} {
    regexp {^BUFx([0-9]+)} [[$inst getMaster] getName] -> size
    return $size
}

proc inst_distance {first second} {
    lassign [$first getLocation] first_x first_y
    lassign [$second getLocation] second_x second_y
    ord::dbu_to_microns [expr {abs($first_x - $second_x) + abs($first_y - $second_y)}]
}

proc load_pins {net} {
    lmap pin [$net getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }
}

proc worst_load_slew {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
        set value [get_property $pin slew_max_rise]
        if {[string is double -strict $value] && $value > $worst} { set worst $value }
    }
    return $worst
}

proc move_loads {pins net} {
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
}

if {[info exists clock_gate_leaf_clocks] && [llength $clock_gate_leaf_clocks]} {
    set hold_floor [expr {min($vt_hold_margin, [worst_slack -min])}]
    set slew_ceiling [expr {$clock_slew_limit * (1.0 - $via_slew_margin / 100.0)}]
    global_route -start_incremental
    estimate_parasitics -placement
    set merged {}
    set rerouted {}
    foreach port_name $clock_gate_leaf_clocks {
        dict for {parent insts} [gate_only_leaves $port_name] {
            while {[llength $insts] > 1} {
                set pair {}
                set nearest 1e30
                foreach first $insts {
                    foreach second $insts {
                        if {$first eq $second || [buffer_strength $first] < [buffer_strength $second]} continue
                        if {[buffer_strength $first] == [buffer_strength $second] \
                            && [string compare [$first getName] [$second getName]] > 0} continue
                        set distance [inst_distance $first $second]
                        if {$distance < $nearest} {
                            set nearest $distance
                            set pair [list $first $second]
                        }
                    }
                }
                lassign $pair keep drop
                set keep_net [[$keep findITerm Y] getNet]
                set drop_net [[$drop findITerm Y] getNet]
                set pins [load_pins $drop_net]
                move_loads $pins $keep_net
                estimate_parasitics -placement
                set slew [worst_load_slew $keep_net]
                set insts [lsearch -all -inline -not -exact $insts $drop]
                if {$slew > $slew_ceiling} {
                    move_loads $pins $drop_net
                    estimate_parasitics -placement
                    puts [format "Gate-only leaves: %s stays apart from %s, %.1f ps at %.1f um" \
                        [$drop getName] [$keep getName] $slew $nearest]
                    continue
                }
                puts [format "Gate-only leaves: %s into %s, %d gates at %.1f ps over %.1f um" \
                    [$drop getName] [$keep getName] [llength [load_pins $keep_net]] $slew $nearest]
                lappend merged $drop
                dict unset rerouted [$drop_net getName]
                dict set rerouted [$keep_net getName] $keep_net
            }
        }
    }
    foreach inst $merged {
        set input  [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        dict set rerouted [$input getName] $input
    }
    dict for {name net} $rerouted {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "Gate-only leaves: [llength $merged] buffers merged into their siblings"
    global_route -end_incremental
    if {[llength $merged]} {
        detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
            -output_drc $results/6_1_eco_drc.rpt -verbose 1
        read_via_parasitics
        via_figures "gate-only leaves routed"
        if {[worst_slack -min] < $hold_floor} {
            repair_hold_on_extracted_wires $extraction_rules
            read_via_parasitics
        }
        via_figures "gate-only leaves"
    }
}
