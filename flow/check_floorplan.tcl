# ============================================================================
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

set block_db [ord::get_db_block]
set failures 0

proc result {name passed detail} {
    global failures
    puts [format "Check %-14s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
    if {!$passed} { incr failures }
}

proc microns {value} { ord::dbu_to_microns $value }

proc box {object} {
    set bbox [expr {[catch {$object getBBox} found] ? $object : $found}]
    lmap edge [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] {microns $edge}
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

set die  [box [$block_db getDieArea]]
set core [box [$block_db getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1

set macros {}
set cells  {}
foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Cells, taps and macros over the core, as sign-off counts it
set used 0.0
foreach inst [concat $cells $macros] {
    lassign [box $inst] x0 y0 x1 y1
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    set used [expr {$used + ($x1 - $x0) * ($y1 - $y0)}]
}
lassign $core cx0 cy0 cx1 cy1
set share [expr {$used / (($cx1 - $cx0) * ($cy1 - $cy0))}]
if {[info exists utilization_window]} {
    lassign $utilization_window least most
    result utilization [expr {$share >= $least && $share <= $most}] \
        [format "%.1f%% of a %.1f x %.1f um core, window %.0f-%.0f%%" [expr {100 * $share}] \
            [expr {$cx1 - $cx0}] [expr {$cy1 - $cy0}] [expr {100 * $least}] [expr {100 * $most}]]
} else {
    puts [format "Note utilization %.1f%% (no target at this level)" [expr {100 * $share}]]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set halos [lmap inst $macros {
    lassign [box $inst] x0 y0 x1 y1
    list [expr {$x0 - $macro_halo + 0.001}] [expr {$y0 - $macro_halo + 0.001}] \
         [expr {$x1 + $macro_halo - 0.001}] [expr {$y1 + $macro_halo - 0.001}]
}]
set intruders 0
foreach inst $cells {
    set cell_box [box $inst]
    foreach halo $halos {
        if {[overlaps $cell_box $halo]} { incr intruders; break }
    }
}
set unplaced [llength [lmap inst [concat $cells $macros] {
    if {[$inst isPlaced]} continue
    set inst
}]]
result keep-outs [expr {$intruders == 0 && $unplaced == 0}] \
    "$intruders cells within $macro_halo um of a macro, $unplaced instances unplaced"

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc side_of {term} {
    global die_x0 die_y0 die_x1 die_y1
    set sides {}
    foreach pin [$term getBPins] {
        lassign [box $pin] x0 y0 x1 y1
        if {$y0 <= $die_y0 + 0.001} { lappend sides S }
        if {$y1 >= $die_y1 - 0.001} { lappend sides N }
        if {$x0 <= $die_x0 + 0.001} { lappend sides W }
        if {$x1 >= $die_x1 - 0.001} { lappend sides E }
    }
    lsort -unique $sides
}

proc pin_center {term} {
    lassign [box [lindex [$term getBPins] 0]] x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

set misplaced {}
foreach term [$block_db getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set wanted ""
    foreach {pattern side} $pin_sides {
        if {[string match $pattern $name]} { set wanted $side; break }
    }
    if {$wanted eq "" || [side_of $term] ne $wanted} { lappend misplaced "$name:[side_of $term]" }
    foreach pin [$term getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getRoutingLevel]
            if {$layer > [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]} {
                lappend misplaced "$name:[[$shape getTechLayer] getName]"
            }
        }
    }
}
result pin-sides [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] ports off their edge or layer [lrange $misplaced 0 4]"

lassign [pin_center [$block_db findBTerm core_clk]] clock_x
set clock_offset [expr {abs($clock_x - ($die_x0 + $die_x1) / 2)}]
result clock-pin [expr {$clock_offset <= $clock_pin_offset}] \
    [format "core_clk %.1f um from the middle of the south edge, at most %.1f" $clock_offset $clock_pin_offset]

set uneven 0
foreach {west east} $pin_partners {
    foreach term [$block_db getBTerms] {
        if {![string match $west [$term getName]]} continue
        set partner [$block_db findBTerm [string map [list [string trimright $west *] [string trimright $east *]] [$term getName]]]
        if {$partner eq "NULL" || abs([lindex [pin_center $term] 1] - [lindex [pin_center $partner] 1]) > 0.001} {
            incr uneven
        }
    }
}
result pin-partners [expr {$uneven == 0}] "$uneven west pins not level with their east partner"

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------

# Going east, a mirrored macro (pins east) and a plain one (pins west) at
# the same height face each other across a pin channel. A plain macro may
# stand alone where its own channel lies west of it.
set faults {}
set pairs 0
foreach master $paired_masters {
    set row [lsort -real -index 1 [lmap inst $macros {
        if {[[$inst getMaster] getName] ne $master} continue
        list $inst {*}[box $inst]
    }]]
    for {set at 0} {$at < [llength $row]} {incr at} {
        lassign [lindex $row $at] inst x0 y0 x1 y1
        set orientation [$inst getOrient]
        if {$orientation eq "MY" && $at + 1 < [llength $row]} {
            lassign [lindex $row $at+1] partner px0 py0
            set channel [expr {$px0 - $x1}]
            if {[$partner getOrient] ne "R0" || abs($py0 - $y0) > 0.001 || $channel < $pin_channel_least} {
                lappend faults "[$inst getName]:channel [format %.2f $channel]"
            }
            incr pairs
            incr at
        } elseif {$orientation eq "R0" && $at == [llength $row] - 1} {
            set previous [expr {$at > 0 ? [lindex $row $at-1 3] : [lindex $core 0]}]
            if {$x0 - $previous < $pin_channel_least} { lappend faults "[$inst getName]:alone" }
        } else {
            lappend faults "[$inst getName]:$orientation"
        }
    }
}
result macro-pairs [expr {[llength $faults] == 0}] "$pairs facing pairs, faults: [lrange $faults 0 3]"

# Partitions stand in a row with narrow channels between and beside them
if {[info exists channel_masters]} {
    set row [lsort -real [lmap inst $macros {
        if {[[$inst getMaster] getName] ni $channel_masters} continue
        lindex [box $inst] 0
    }]]
    set widths [lmap inst $macros {
        if {[[$inst getMaster] getName] ni $channel_masters} continue
        expr {[lindex [box $inst] 2] - [lindex [box $inst] 0]}
    }]
    set edges [list [lindex $core 0]]
    foreach x $row width [lsort -real $widths] { lappend edges $x [expr {$x + $width}] }
    lappend edges [lindex $core 2]
    set channels [lmap {from to} $edges {format %.2f [expr {$to - $from}]}]
    set wide [llength [lmap channel $channels { if {$channel >= 0 && $channel <= $channel_limit} continue; set channel }]]
    result channels [expr {[llength $row] > 0 && $wide == 0}] "channels {$channels} um, at most $channel_limit"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Follows a net forward through repair buffers and inverters to the pins
# it reaches, each with the number of inversions on the way
proc reached_pins {net} {
    set found {}
    set nets [list $net 0]
    while {[llength $nets]} {
        set nets [lassign $nets net inversions]
        foreach term [$net getBTerms] { lappend found $term $inversions }
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            if {[regexp {^(BUF|HB|INV)} [set master [[$inst getMaster] getName]]]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet] [expr {$inversions + [string match INV* $master]}]
                }
            } else {
                lappend found $pin $inversions
            }
        }
    }
    return $found
}

proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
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

set scan_flops [lmap inst $cells {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set inst
}]
set plain_flops [llength [lmap inst $cells {
    if {![regexp {^DFF(HQN|HQ|LQ)} [[$inst getMaster] getName]]} continue
    set inst
}]]
set chained {}
set faults {}
set lengths {}
foreach spec $scan_chains {
    lassign $spec clock first count
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        set net [[$block_db findBTerm "scan_in\[$bit\]"] getNet]
        set length 0
        set last ""
        while {$length <= 10000} {
            set next [lmap {pin inversions} [reached_pins $net] {
                if {[$pin getTypeName] eq "dbBTerm" || [[$pin getMTerm] getName] ne "SI"} continue
                set pin
            }]
            if {[llength $next] != 1} break
            set flop [[lindex $next 0] getInst]
            if {[clock_port [$flop findITerm CLK]] ne $clock} { lappend faults "chain $bit:domain" }
            dict incr chained [$flop getName]
            set last $flop
            set net [[$flop findITerm QN] getNet]
            incr length
        }
        set ends [lmap {term inversions} [reached_pins $net] {
            if {[$term getTypeName] ne "dbBTerm"} continue
            $term getName
        }]
        if {"scan_out\[$bit\]" ni $ends} { lappend faults "chain $bit:end" }
        if {$last eq "" || [string match DFFASRHQN* [[$last getMaster] getName]]} { lappend faults "chain $bit:last" }
        if {$length > $scan_chain_limit} { lappend faults "chain $bit:$length" }
        lappend lengths $length
    }
}
set twice [llength [lmap {name seen} $chained { if {$seen < 2} continue; set name }]]
set outside [expr {[llength $scan_flops] - [dict size $chained]}]
set enable_pins [lmap {pin inversions} [reached_pins [[$block_db findBTerm scan_enable] getNet]] {
    if {[$pin getTypeName] eq "dbBTerm" || [[$pin getMTerm] getName] ne "SE" || $inversions % 2} continue
    set pin
}]
set loose_enables [expr {[llength $scan_flops] - [llength $enable_pins]}]
result scan-chains [expr {[llength $faults] == 0 && $twice == 0 && $outside == 0 && $plain_flops == 0 && $loose_enables == 0}] \
    [format "%d chains of %d to %d flops (limit %d), %d scan flops, %d unchained, %d plain flops, %d SE off scan_enable %s" \
        [llength $lengths] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $scan_chain_limit \
        [llength $scan_flops] $outside $plain_flops $loose_enables [lrange $faults 0 3]]

# ----------------------------------------------------------------------------
# Routing layers and threshold mix
# ----------------------------------------------------------------------------

# The level's sign-off limits name the highest layer for signals and supplies
set limits [read [set file [open signoff/$design.limits.toml]]]
close $file
regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer
set supply_layers {}
foreach net [$block_db getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            foreach shape [$pin getBoxes] { lappend supply_layers [[$shape getTechLayer] getName] }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
result layers [expr {$max_routing_layer eq $top_layer && $supply_layers eq $power_pin_layer && $power_pin_layer eq $top_supply_layer}] \
    "signals $min_routing_layer-$max_routing_layer (limit $top_layer), supply pins on {$supply_layers} (limit $top_supply_layer)"

set slvt [llength [lmap inst $cells { if {![string match *_SL [[$inst getMaster] getName]]} continue; set inst }]]
set logic [llength [lmap inst $cells { if {[string match TAPCELL* [[$inst getMaster] getName]]} continue; set inst }]]
result slvt-share [expr {$slvt <= 0.25 * $logic}] [format "%d of %d cells SLVT (%.1f%%), at most 25%%" $slvt $logic [expr {100.0 * $slvt / $logic}]]

if {$failures} {
    error "check_floorplan: $failures checks failed"
}
