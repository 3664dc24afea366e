# ============================================================================
# block_clocks.tcl
# Partition clock trunk and balance against their insertion
# ============================================================================

# The tree builder would put the partitions on a macro tree of their own and
# then delay every register by their whole insertion, which gave a register
# latency of 750 ps. Their pins are held out instead and get a short trunk
# from the port, and the register tree waits for them at its root, where the
# delay is common to all its registers.

proc hold_out_block_clocks {} {
    global block_pins clock_block_masters clock_block_pin
    set block_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $clock_block_masters} continue
        set pin [$inst findITerm $clock_block_pin]
        set net [$pin getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
            error "block clocks: [$inst getName]/$clock_block_pin is not on a clock port"
        }
        dict set block_pins $pin $net
        $pin disconnect
    }
    puts "Clock tree: [dict size $block_pins] partition clock pins held out"
}

# ----------------------------------------------------------------------------
# Measures
# ----------------------------------------------------------------------------

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_point {iterm} {
    set box [$iterm getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
         [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Mean arrival at the registers of one clock, from every tenth clock pin
proc register_mean {clock corner} {
    set blocks [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        [$inst getMaster] getName
    }]]
    set arrivals {}
    set index 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[incr index] % 10} continue
        if {[get_property [$pin instance] ref_name] in $blocks} continue
        set arrival [pin_arrival $pin $corner]
        if {$arrival ne ""} { lappend arrivals $arrival }
    }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Mean arrival at the partitions' clock pins
proc block_mean {corner} {
    global block_pins
    set arrivals [lmap pin [dict keys $block_pins] {pin_arrival [get_pins [iterm_name $pin]] $corner}]
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Mean clock arrival at a partition's registers, which its abstract step
# writes for each corner at a range of transitions on its clock pin. The
# slowest scene's transition at the pins is read, which is the slow corner
# that the balance is set at.
proc view_insertion {corner} {
    global block_pins
    set path [format [lindex $::env(BLOCK_CLOCKS) 0] $corner]
    set file [open $path]
    set text [read $file]
    close $file
    set table [regexp -all -inline {slew (-?[0-9.]+) mean (-?[0-9.]+)} $text]
    if {[llength $table] < 6} {
        error "block clocks: no register mean table in $path"
    }
    set slews [lmap pin [dict keys $block_pins] {get_property [get_pins [iterm_name $pin]] slew_max_rise}]
    set slew [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}]

    set points [lmap {- at mean} $table {list $at $mean}]
    set mean [lindex $points 0 1]
    foreach low [lrange $points 0 end-1] high [lrange $points 1 end] {
        lassign $low low_slew low_mean
        lassign $high high_slew high_mean
        if {$slew >= $low_slew} {
            set share [expr {min(1.0, double($slew - $low_slew) / ($high_slew - $low_slew))}]
            set mean [expr {$low_mean + $share * ($high_mean - $low_mean)}]
        }
    }
    puts [format "Clock tree: partitions' registers %.1f ps behind their pins at %s, %.1f ps transition there" \
        $mean $corner $slew]
    return $mean
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# One buffer for all pins, split west and east at each level, each placed
# between the pins it drives and a little below them. Repeaters on the way
# from the buffer above keep every trunk wire under the clock slew limit;
# they go in from the far end back, each ahead of the one placed before.
proc build_trunk {pins name from} {
    global clock_root_buffer trunk_drop trunk_repeater trunk_repeat
    set xs [lmap pin $pins {lindex [iterm_point $pin] 0}]
    set ys [lmap pin $pins {lindex [iterm_point $pin] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathfunc::min {*}$ys] - $trunk_drop}]
    set buffer [get_full_name [insert_buffer -buffer_cell $clock_root_buffer \
        -load_pins [get_pins [lmap pin $pins {iterm_name $pin}]] \
        -location [list $x $y] -buffer_name ${name}_buffer -net_name ${name}_net]]

    lassign $from from_x from_y
    set length [expr {abs($x - $from_x) + abs($y - $from_y)}]
    set repeaters [expr {int(ceil($length / $trunk_repeat)) - 1}]
    set load $buffer
    for {set index $repeaters} {$index > 0} {incr index -1} {
        set share [expr {double($index) / ($repeaters + 1)}]
        set load [get_full_name [insert_buffer -buffer_cell $trunk_repeater -load_pins [get_pins $load/A] \
            -location [list [expr {$from_x + $share * ($x - $from_x)}] [expr {$from_y + $share * ($y - $from_y)}]] \
            -buffer_name ${name}_repeater -net_name ${name}_wire]]
    }
    puts [format "Clock tree: trunk buffer %s at %.1f %.1f for %d pins, %d repeaters over %.0f um" \
        $buffer $x $y [llength $pins] $repeaters $length]

    if {[llength $pins] > 1} {
        set sorted [lsort -real -index 1 [lmap pin $pins pin_x $xs {list $pin $pin_x}]]
        set half [expr {[llength $sorted] / 2}]
        build_trunk [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}] ${name}_west [list $x $y]
        build_trunk [lmap entry [lrange $sorted $half end] {lindex $entry 0}] ${name}_east [list $x $y]
    }
    return $load
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# Delay buffers go ahead of the register tree's root, or ahead of the trunk
# where the registers come out later, until the registers are clocked
# within the window of the partitions' own.
proc feed_block_clocks {} {
    global block_pins corners clock_delay_buffer clock_balance_window clock_balance_steps
    if {![dict size $block_pins]} return

    set port_net  [lindex [dict values $block_pins] 0]
    set port_name [[lindex [$port_net getBTerms] 0] getName]
    foreach clock [all_clocks] {
        if {[get_full_name [get_property $clock sources]] eq $port_name} { set clock_name [get_full_name $clock] }
    }
    set register_roots [lmap pin [$port_net getITerms] {
        if {![$pin isInputSignal]} continue
        iterm_name $pin
    }]
    dict for {pin net} $block_pins { $pin connect $net }
    set port_box [[lindex [$port_net getBTerms] 0] getBBox]
    set port_point [list [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]]
    set trunk_root [build_trunk [dict keys $block_pins] partition_clock $port_point]

    estimate_parasitics -placement
    # A delay cell is a step of about 30 ps, so the loop also ends once the
    # side that is late changes.
    set corner    [lindex $corners 0]
    set insertion [view_insertion $corner]
    set previous  0.0
    for {set step 0} {1} {incr step} {
        set blocks    [block_mean $corner]
        set registers [register_mean $clock_name $corner]
        set late      [expr {$blocks + $insertion - $registers}]
        puts [format "Clock tree: balance %d at %s, partitions at %.1f ps plus %.1f ps inside, registers at %.1f ps" \
            $step $corner $blocks $insertion $registers]
        if {abs($late) <= $clock_balance_window || $late * $previous < 0 || $step >= $clock_balance_steps} break
        set previous $late

        if {$late > 0} {
            set loads [get_pins $register_roots]
        } else {
            set loads [get_pins $trunk_root/A]
        }
        set inst  [[ord::get_db_block] findInst [get_full_name [[lindex $loads 0] instance]]]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $clock_delay_buffer -load_pins $loads \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name clock_balance_$step -net_name clock_balance_$step
        estimate_parasitics -placement
    }

    # The port's driver sees a long net to the trunk and the register tree,
    # which broke the 40 ps clock slew at the port. One strong buffer beside
    # the pin now drives both.
    insert_buffer -buffer_cell $::clock_port_buffer -net [get_nets [$port_net getName]] -location $port_point \
        -buffer_name clock_port_buffer -net_name clock_port_net

    delay_block_input_clocks
}

# ----------------------------------------------------------------------------
# Collector inputs
# ----------------------------------------------------------------------------

# The collector's input registers for the western partitions take outputs
# that leave the partition about 600 ps after its clock pin and cross over
# 500 um of the band (u_engine0 missed setup at SS by 19 ps). Their clock
# comes a few delay cells after the tree's leaf, as the registers they feed
# stand beside them in the collector. One chain serves each leaf net.
proc delay_block_input_clocks {} {
    global delayed_input_partitions input_delay_cell input_delay_cells
    set by_net {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        set name [string map {\\ ""} [$inst getName]]
        if {![regexp {^u_collector\.port_data\[(\d+)\]} $name - flat]} continue
        if {[expr {$flat / 165}] ni $delayed_input_partitions} continue
        set clock_pin [$inst findITerm CLK]
        dict lappend by_net [[$clock_pin getNet] getName] $clock_pin
    }
    if {![dict size $by_net]} { error "block clocks: no collector input register found" }

    set count 0
    dict for {net pins} $by_net {
        set xs [lmap pin $pins {lindex [iterm_point $pin] 0}]
        set ys [lmap pin $pins {lindex [iterm_point $pin] 1}]
        set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        set loads [get_pins [lmap pin $pins {iterm_name $pin}]]
        for {set cell 0} {$cell < $input_delay_cells} {incr cell} {
            set delay [get_full_name [insert_buffer -buffer_cell $input_delay_cell -load_pins $loads \
                -location $location -buffer_name collector_input_delay -net_name collector_input_delay]]
            set loads [get_pins $delay/A]
            incr count
        }
    }
    puts [format "Clock tree: %d delay cells ahead of the collector inputs of partitions %s on %d leaf nets" \
        $count $delayed_input_partitions [dict size $by_net]]
}
