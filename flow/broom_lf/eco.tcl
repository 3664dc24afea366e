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

set moved 0
for {set first 0} {$moved < $excess && $first < [llength $ranked]} {incr first $vt_batch} {
    set batch [lmap entry [lrange $ranked $first [expr {$first + $vt_batch - 1}]] {lindex $entry 0}]
    swap_flavor $batch SL L
    if {[worst_slack -max] < $vt_setup_margin || [worst_slack -min] < $vt_hold_margin} {
        # Cells of the batch whose own slack is now short go back first, and
        # the whole batch if that is not enough.
        set back {}
        foreach inst $batch {
            if {[output_slack $inst] < $vt_slack_least / 2} { lappend back $inst }
        }
        swap_flavor $back L SL
        if {[worst_slack -max] < $vt_setup_margin || [worst_slack -min] < $vt_hold_margin} {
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
