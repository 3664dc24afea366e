# ============================================================================
# floorplan.tcl
# Partition outline, bank macros and pins
# ============================================================================

set db        [ord::get_db]
set block_db  [ord::get_db_block]
foreach lib [$db getLibs] {
    if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} break
}
set site_w    [ord::dbu_to_microns [$site getWidth]]
set row_h     [ord::dbu_to_microns [$site getHeight]]

proc snap {value step} {
    expr {round(ceil($value / $step - 1e-9)) * $step}
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Cell area counts every plain flop as its scan twin, which the scan swap
# puts in after this stage.
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block_db getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    if {[regsub {^DFFHQNx(\d)_} [$master getName] {SDFHx\1_} twin]} {
        set master [$db findMaster $twin]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# Taps are counted from the first outline and the core is sized again
set tap [$db findMaster $tap_master]
set tap_area [expr {[ord::dbu_to_microns [$tap getWidth]] * [ord::dbu_to_microns [$tap getHeight]]}]
set tap_count 0
for {set pass 0} {$pass < 3} {incr pass} {
    set core_area [expr {($cell_area * $cell_growth + $tap_count * $tap_area + $macro_area) / $utilization}]
    set core_w [snap [expr {sqrt($core_area * $aspect_ratio)}] $site_w]
    set core_h [snap [expr {$core_area / $core_w}] $row_h]
    set rows [expr {round($core_h / $row_h)}]
    set tap_count [expr {$rows * (int(ceil($core_w / $tap_distance)) + 2)}]
}
puts [format "Outline: cells %.0f um2, macros %.0f um2, about %d taps, core %.3f x %.3f um at %.0f%%" \
    $cell_area $macro_area $tap_count $core_w $core_h [expr {100 * $utilization}]]

# The core set at RTL freeze is held, because a later synthesis moves the
# cell area by a fraction of a percent, and the outline would move the top's
# floorplan and every pin with it.
if {[info exists frozen_core]} {
    set derived [expr {$core_w * $core_h}]
    lassign $frozen_core core_w core_h
    puts [format "Outline: core held at %.3f x %.3f um, %.1f%% of the area derived above" \
        $core_w $core_h [expr {100 * $core_w * $core_h / $derived}]]
}
set die_w [expr {$core_w + 2 * $core_margin}]
set die_h [expr {$core_h + 2 * $core_margin}]
puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um" $die_w $die_h $core_w $core_h]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $core_margin $core_margin [expr {$die_w - $core_margin}] [expr {$die_h - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Bank macros
# ----------------------------------------------------------------------------

# Bank k of both superblock buffers forms a pair whose pins face a shared
# channel: buffer 0 mirrored (MY, pins east) beside buffer 1 (R0, pins west).
# The indices that differ between the macros' instance names give buffer
# and bank, or one index numbers the macros as {buffer, bank}.
set numbers {}
foreach inst $macros {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    dict set numbers [$inst getName] [regexp -all -inline {\d+} [$inst getName]]
}
if {[dict size $numbers] != 8} {
    error "floorplan: expected 8 $macro_master, found [dict size $numbers]"
}
set varying {}
for {set at 0} {$at < [llength [lindex [dict values $numbers] 0]]} {incr at} {
    set values [lsort -unique -integer [lmap list [dict values $numbers] {lindex $list $at}]]
    if {[llength $values] > 1} { dict set varying $at [llength $values] }
}
set banks {}
dict for {name list} $numbers {
    if {[dict values $varying] eq {8}} {
        set index [lindex $list [dict keys $varying]]
        dict set banks $name [list [expr {$index / 4}] [expr {$index % 4}]]
    } elseif {[lsort [dict values $varying]] eq {2 4}} {
        set buffer_at [lindex [dict keys $varying] [lsearch [dict values $varying] 2]]
        set bank_at   [lindex [dict keys $varying] [lsearch [dict values $varying] 4]]
        dict set banks $name [list [lindex $list $buffer_at] [lindex $list $bank_at]]
    } else {
        error "floorplan: no buffer and bank index in the macro names"
    }
}
set buffer_ids [lsort -unique -integer [lmap {name index} $banks {lindex $index 0}]]
set bank_ids   [lsort -unique -integer [lmap {name index} $banks {lindex $index 1}]]

set macro      [$db findMaster $macro_master]
set macro_w    [ord::dbu_to_microns [$macro getWidth]]
set macro_h    [ord::dbu_to_microns [$macro getHeight]]
set core_left  $core_margin
set core_top   [expr {$core_margin + $core_h}]

# The pin channels take what the edge and back gaps leave
set pin_channel [expr {($core_w - 8 * $macro_w - 2 * $macro_edge_gap - 3 * $macro_back_gap) / 4}]
if {$pin_channel < $pin_channel_least} {
    error [format "floorplan: pin channels of %.2f um, below %.2f" $pin_channel $pin_channel_least]
}
set pair_pitch [expr {2 * $macro_w + $pin_channel + $macro_back_gap}]

# A row boundary at least one M4 track below the core's top, because the
# placer moves macros onto the M4 tracks of their pins
set macro_y [expr {$core_margin + floor(($core_h - $macro_h - 0.048) / $row_h) * $row_h}]

dict for {name index} $banks {
    lassign $index buffer bank
    set pair [lsearch $bank_ids $bank]
    set x [expr {$core_left + $macro_edge_gap + $pair * $pair_pitch}]
    if {$buffer == [lindex $buffer_ids 0]} {
        set orientation MY
    } else {
        set orientation R0
        set x [expr {$x + $macro_w + $pin_channel}]
    }
    place_macro -macro_name $name -location [list $x $macro_y] -orientation $orientation
    set placed [$block_db findInst $name]
    $placed setPlacementStatus FIRM
    if {[ord::dbu_to_microns [[$placed getBBox] yMax]] > $core_top} {
        error "floorplan: $name reaches past the core"
    }
    puts [format "Macro: %-44s bank %d buffer %d %s at %.3f %.3f" $name $bank $buffer $orientation $x $macro_y]
}
puts [format "Macros: pin channels %.2f um, logic band %.2f um high" $pin_channel [expr {$macro_y - $core_margin}]]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

foreach inst $macros {
    set x0 [ord::dbu_to_microns [[$inst getBBox] xMin]]
    set y0 [ord::dbu_to_microns [[$inst getBBox] yMin]]
    set x1 [ord::dbu_to_microns [[$inst getBBox] xMax]]
    set y1 [ord::dbu_to_microns [[$inst getBBox] yMax]]
    create_blockage -region [list [expr {max($x0 - $macro_halo, $core_left)}] [expr {$y0 - $macro_halo}] \
        [expr {min($x1 + $macro_halo, $core_left + $core_w)}] [expr {min($y1 + $macro_halo, $core_top)}]]
}

# The wrapper registers sit in the pin channels, where 534 macro pins also
# come out on M4. A density cap leaves room for those wires in global
# placement. The gaps at the edges and between two pairs lose their rows
# when the taps go in. The cap stops short of the row ends, which hold the
# fixed end caps.
set tap_w [ord::dbu_to_microns [$tap getWidth]]
set macro_bottom [expr {$macro_y - $macro_halo}]
for {set pair 0} {$pair < 4 && $pin_channel_density < 100} {incr pair} {
    set x0 [expr {$core_left + $macro_edge_gap + $pair * $pair_pitch + $macro_w + $macro_halo + 2 * $tap_w}]
    set x1 [expr {$x0 + $pin_channel - 2 * $macro_halo - 4 * $tap_w}]
    create_blockage -region [list $x0 $macro_bottom $x1 $core_top] \
        -max_density $pin_channel_density
}

# ----------------------------------------------------------------------------
# South pins
# ----------------------------------------------------------------------------

# Inputs from the dispatcher sit west, the line-buffer ports in the middle
# and the output units east, under the spine units that serve them. The
# clock is at the middle, and each chain's scan pins sit over its stripe.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [lsort -dictionary [lmap term [[ord::get_db_block] getBTerms] {$term getName}]] {
            if {[string match $pattern $port]} { lappend names $port }
        }
    }
    return $names
}

set west_group  [port_names {pixel_in_* edge_in_* line_request_* line_data_*}]
set east_group  [port_names {line_write_* pixel_out_*}]
set middle      [port_names {core_rst_n test_mode scan_enable}]
set chain_count [lindex $scan_chains 0 2]
set south [concat $west_group $middle $east_group]
set step  [expr {[llength $south] / double($chain_count)}]
for {set chain [expr {$chain_count - 1}]} {$chain >= 0} {incr chain -1} {
    set at [expr {round(($chain + 0.5) * $step)}]
    set south [linsert $south $at "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
set south [linsert $south [expr {[llength $south] / 2}] core_clk]

set span_x0 [expr {$core_left + $pin_corner_keep}]
set span_x1 [expr {$core_left + $core_w - $pin_corner_keep}]
set pitch   [expr {($span_x1 - $span_x0) / ([llength $south] - 1)}]
suppress_message PPL 70
set index 0
foreach port $south {
    set layer [lindex $pin_layers_south [expr {$index % [llength $pin_layers_south]}]]
    place_pin -pin_name $port -layer $layer -location [list [expr {$span_x0 + $index * $pitch}] 0] -force_to_die_boundary
    incr index
}
puts [format "Pins: %d on the south edge, %.3f um apart" [llength $south] $pitch]

# ----------------------------------------------------------------------------
# Strip pins
# ----------------------------------------------------------------------------

# Each west pin faces its east partner at the same height, because engine
# k's east pins meet engine k+1's west pins across a channel.
set partners {
    strip_west_in_valid  strip_east_out_valid
    strip_west_in_ready  strip_east_out_ready
    strip_west_out_valid strip_east_in_valid
    strip_west_out_ready strip_east_in_ready
}
foreach bit [lsort -integer [lmap port [port_names {strip_west_in_data*}] {scan $port {strip_west_in_data[%d]}}]] {
    lappend partners "strip_west_in_data\[$bit\]" "strip_east_out_data\[$bit\]"
    lappend partners "strip_west_out_data\[$bit\]" "strip_east_in_data\[$bit\]"
}

# Centred in the logic band
set band_top [expr {$macro_y - $macro_halo}]
set side_span [expr {([dict size $partners] - 1) * $pin_side_pitch}]
set side_y0  [expr {($core_margin + $band_top - $side_span) / 2}]
set side_y1  [expr {$side_y0 + $side_span}]
if {$side_y0 < $core_margin + $pin_corner_keep || $side_y1 > $band_top - $pin_corner_keep} {
    error [format "floorplan: strip pins reach %.2f um, above the logic band" $side_y1]
}
set index 0
dict for {west east} $partners {
    set y [expr {$side_y0 + $index * $pin_side_pitch}]
    place_pin -pin_name $west -layer $pin_layer_side -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name $east -layer $pin_layer_side -location [list $die_w $y] -force_to_die_boundary
    incr index
}
puts [format "Pins: %d strip pairs from %.2f to %.2f um" [dict size $partners] $side_y0 $side_y1]
