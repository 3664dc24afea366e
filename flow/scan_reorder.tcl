# ============================================================================
# scan_reorder.tcl
# Scan chains restitched by clock leaf after the tree
# ============================================================================

# Chains stitched by location before the tree change clock leaf at two
# flops in three, and each change between the leaves of two clock gates
# with more skew than a flop's clock-to-output time needs hold cells. Once
# the tree stands, the chains of each clock are taken apart and stitched
# again by leaf: whole leaves from west to east, a leaf's registers in a
# row.

proc reorder_flop_point {inst} {
    lassign [$inst getLocation] x y
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

proc reorder_is_repeater {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# Loads of a net, through repeaters, as pins and ports
proc reorder_fanout {net} {
    set pins {}
    set ports {}
    set repeaters {}
    set work [list $net]
    while {[llength $work]} {
        set work [lassign $work net]
        foreach term [$net getBTerms] { lappend ports $term }
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} continue
            set inst [$pin getInst]
            if {[reorder_is_repeater $inst]} {
                lappend repeaters $inst
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend work [$out getNet] }
                }
            } else {
                lappend pins $pin
            }
        }
    }
    list $pins $ports $repeaters
}

# Next flop of a chain: the one scan input among the loads of a net
proc reorder_next {net out_term} {
    lassign [reorder_fanout $net] pins ports repeaters
    set next {}
    foreach pin $pins {
        if {[[$pin getMTerm] getName] eq "SI" && [string match SDFH* [[[$pin getInst] getMaster] getName]]} {
            lappend next [$pin getInst]
        }
    }
    set ends [lsearch -all -exact $ports $out_term]
    if {[llength $next] + [llength $ends] != 1} {
        error "scan reorder: [$net getName] reaches [llength $next] scan inputs and [llength $ends] chain ends"
    }
    list [lindex $next 0] $repeaters
}

# Drops repeaters that drive nothing, back to the first shared net
proc reorder_drop_unloaded {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} return
    }
    set upstream {}
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {![reorder_is_repeater $inst]} return
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend upstream [$input getNet] }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach next $upstream { reorder_drop_unloaded $next }
}

# Registers of one leaf, each next the nearest to the last
proc reorder_nearest {flops point} {
    lassign $point px py
    set order {}
    while {[llength $flops]} {
        set best 0
        set least Inf
        set index 0
        foreach item $flops {
            lassign $item flop x y
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$distance < $least} {
                set least $distance
                set best $index
            }
            incr index
        }
        lassign [lindex $flops $best] flop px py
        lappend order $flop
        set flops [lreplace $flops $best $best]
    }
    return $order
}

# West to east by leaf centroid, cut into chains at whole leaves; each chain
# runs north on its west half and back south on its east half
proc reorder_chains {leaves count limit} {
    set total 0
    dict for {leaf flops} $leaves { incr total [llength $flops] }
    set entries {}
    dict for {leaf flops} $leaves {
        set sx 0.0
        set sy 0.0
        foreach flop $flops {
            lassign [reorder_flop_point $flop] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set n [llength $flops]
        lappend entries [list $leaf [expr {$sx / $n}] [expr {$sy / $n}] $n]
    }
    set entries [lsort -real -index 1 $entries]

    set groups {}
    set group {}
    set size 0
    set done 0
    foreach entry $entries {
        set n [lindex $entry 3]
        set target [expr {double($total) * ([llength $groups] + 1) / $count}]
        if {[llength $group] && [llength $groups] < $count - 1 &&
            ($size + $n > $limit || $done + $n / 2.0 > $target)} {
            lappend groups $group
            set group {}
            set size 0
        }
        lappend group $entry
        incr size $n
        incr done $n
    }
    lappend groups $group

    set chains {}
    foreach group $groups {
        set half [expr {[llength $group] / 2}]
        set up   [lsort -real -index 2 [lrange $group 0 [expr {$half - 1}]]]
        set down [lsort -real -decreasing -index 2 [lrange $group $half end]]
        set order {}
        set point {}
        foreach entry [concat $up $down] {
            set flops [lmap flop [dict get $leaves [lindex $entry 0]] {list $flop {*}[reorder_flop_point $flop]}]
            if {![llength $point]} { set point [lrange [lindex [lsort -real -index 2 $flops] 0] 1 2] }
            foreach flop [reorder_nearest $flops $point] { lappend order $flop }
            set point [reorder_flop_point [lindex $order end]]
        }
        lappend chains $order
    }
    return $chains
}

proc reorder_scan_chains {block_db chain_specs limit} {
    set old_repeaters {}
    set steps_before 0
    set steps_after 0
    foreach spec $chain_specs {
        lassign $spec clock first count

        # Present chains, traced from their scan inputs
        set heads {}
        set tails {}
        set leaves {}
        set leaf_of {}
        for {set bit $first} {$bit < $first + $count} {incr bit} {
            set in_term  [$block_db findBTerm "scan_in\[$bit\]"]
            set out_term [$block_db findBTerm "scan_out\[$bit\]"]
            set net [$in_term getNet]
            dict set heads $bit $net
            dict set tails $bit $out_term
            set previous_leaf ""
            while {1} {
                lassign [reorder_next $net $out_term] flop repeaters
                lappend old_repeaters {*}$repeaters
                if {$flop eq ""} break
                set leaf [[[$flop findITerm CLK] getNet] getName]
                if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr steps_before }
                set previous_leaf $leaf
                dict lappend leaves $leaf $flop
                set net [[$flop findITerm QN] getNet]
            }
        }

        # Taken apart
        set old_nets {}
        dict for {leaf flops} $leaves {
            foreach flop $flops {
                set pin [$flop findITerm SI]
                lappend old_nets [$pin getNet]
                $pin disconnect
            }
        }
        dict for {bit out_term} $tails {
            lappend old_nets [$out_term getNet]
            $out_term disconnect
        }

        # Stitched again, chains in the order of their scan-in pins
        set bits [lsort -real -index 1 [lmap bit [dict keys $heads] {
            lassign [[$block_db findBTerm "scan_in\[$bit\]"] getFirstPinLocation] found x y
            list $bit [ord::dbu_to_microns $x]
        }]]
        set chains [reorder_chains $leaves $count $limit]
        foreach entry $bits order $chains {
            set bit [lindex $entry 0]
            if {[llength $order] > $limit} { error "scan reorder: chain $bit holds [llength $order] flops" }
            set net [dict get $heads $bit]
            set previous_leaf ""
            foreach flop $order {
                [$flop findITerm SI] connect $net
                set net [[$flop findITerm QN] getNet]
                set leaf [[[$flop findITerm CLK] getNet] getName]
                if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr steps_after }
                set previous_leaf $leaf
            }
            [dict get $tails $bit] connect $net
            puts [format "Scan reorder: chain %3d on %-12s %4d flops" $bit $clock [llength $order]]
        }
        foreach net $old_nets { reorder_drop_unloaded $net }
    }
    puts "Scan reorder: leaf changes along the chains from $steps_before to $steps_after"
}
