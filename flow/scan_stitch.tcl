# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

set block_db [ord::get_db_block]

# Placement guides of the level, ahead of stitching by location
if {[file exists $block/guides.tcl]} {
    source $block/guides.tcl
}

proc point {inst} {
    lassign [$inst getLocation] x y
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

proc net_of {block_db name} {
    set term [$block_db findBTerm $name]
    if {$term eq "NULL"} { error "scan stitch: no port $name" }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block_db $name]
        $term connect $net
    }
    return $net
}

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------

# Walks from a clock pin back through clock gates and buffers to a port
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach term [$net getBTerms] { return [$term getName] }
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq "NULL"} break
        set input NULL
        foreach name {CLK A} {
            if {[set input [$driver findITerm $name]] ne "NULL"} break
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

set domains {}
foreach inst [$block_db getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend domains [clock_port [$inst findITerm CLK]] $inst
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Each domain is cut into stripes of equal flop counts from west to east,
# one stripe a chain, and chains are given stripes in the order of their
# scan-in pins. A chain runs north on the west half of its stripe and back
# south on the east half, so it starts and ends near its pins on the south
# edge.
proc stripe_order {flops} {
    set by_x [lsort -real -index 1 [lmap flop $flops {list $flop {*}[point $flop]}]]
    set half [expr {[llength $by_x] / 2}]
    set up   [lsort -real -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
    lmap entry [concat $up $down] {lindex $entry 0}
}

set stitched {}
foreach spec $scan_chains {
    lassign $spec clock first count
    if {![dict exists $domains $clock]} { error "scan stitch: no scan flop on $clock" }
    set flops [dict get $domains $clock]
    dict unset domains $clock

    set chains {}
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        lassign [[$block_db findBTerm "scan_in\[$bit\]"] getFirstPinLocation] found x y
        lappend chains [list $bit [ord::dbu_to_microns $x]]
    }
    set chains [lsort -real -index 1 $chains]
    set by_x [lsort -real -index 1 [lmap flop $flops {list $flop {*}[point $flop]}]]
    set total [llength $by_x]
    set index 0
    foreach chain $chains {
        set bit [lindex $chain 0]
        set start [expr {$index * $total / $count}]
        set end   [expr {($index + 1) * $total / $count - 1}]
        set order [stripe_order [lmap entry [lrange $by_x $start $end] {lindex $entry 0}]]
        if {[llength $order] > $scan_chain_limit} {
            puts "Warning: scan chain $bit holds [llength $order] flops, over $scan_chain_limit"
        }

        set previous [net_of $block_db "scan_in\[$bit\]"]
        foreach flop $order {
            [$flop findITerm SI] connect $previous
            set output [$flop findITerm QN]
            if {[set previous [$output getNet]] eq "NULL"} {
                set previous [odb::dbNet_create $block_db "scan_[$flop getName]"]
                $output connect $previous
            }
        }

        set out_term [$block_db findBTerm "scan_out\[$bit\]"]
        set tied [$out_term getNet]
        $out_term connect $previous
        if {$tied ne "NULL"} { lappend stitched $tied }
        puts [format "Scan chain %3d on %-12s %4d flops from %s" $bit $clock [llength $order] [[lindex $order 0] getName]]
        incr index
    }
}
if {[dict size $domains]} {
    error "scan stitch: flops on clocks with no chain: [dict keys $domains]"
}

# ----------------------------------------------------------------------------
# Tie-offs of the scan outputs
# ----------------------------------------------------------------------------

# The RTL ties the scan outputs to 0. Buffers and tie cells that now drive
# nothing go, back to the first cell with another load.
proc drop_unloaded {net} {
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} return
        lappend drivers [$pin getInst]
    }
    set upstream {}
    foreach inst $drivers {
        if {![regexp {^(BUF|HB|INV|TIE)} [[$inst getMaster] getName]]} continue
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend upstream [$pin getNet] }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach next $upstream { drop_unloaded $next }
}
foreach net $stitched { drop_unloaded $net }

write_db $results/3_2_scan.odb
