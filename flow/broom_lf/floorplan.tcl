# ============================================================================
# floorplan.tcl
# Top outline, partitions, line buffer and pins
# ============================================================================

set db        [ord::get_db]
set block_db  [ord::get_db_block]

proc width_of  {master} { ord::dbu_to_microns [[[ord::get_db] findMaster $master] getWidth] }
proc height_of {master} { ord::dbu_to_microns [[[ord::get_db] findMaster $master] getHeight] }

# Instances of a master in the order of the last index in their names
proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        lappend found [list [$inst getName] [lindex [regexp -all -inline {\d+} [$inst getName]] end]]
    }
    lmap entry [lsort -integer -index 1 $found] {lindex $entry 0}
}

proc place {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set inst [[ord::get_db_block] findInst $name]
    $inst setPlacementStatus FIRM
    puts [format "Macro: %-44s %-4s at %.3f %.3f" $name $orientation $x $y]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Four partitions in a row set the width: a channel between each two and
# beside the outer ones. The height stacks the line buffer, the logic band
# and the partitions.
set partition_w [width_of $partition_master]
set partition_h [height_of $partition_master]
set line_h      [height_of $line_master]
set core_w [expr {4 * $partition_w + 5 * $partition_channel}]
set core_w [expr {ceil($core_w / 0.054) * 0.054}]
set core_h [expr {$line_h + $macro_halo + $band_height + $partition_halo + $partition_h + 0.048}]
set core_h [expr {ceil($core_h / 0.27) * 0.27}]
set die_w  [expr {$core_w + 2 * $core_margin}]
set die_h  [expr {$core_h + 2 * $core_margin}]
puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um" $die_w $die_h $core_w $core_h]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $core_margin $core_margin [expr {$die_w - $core_margin}] [expr {$die_h - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set core_left   $core_margin
set core_bottom $core_margin
set core_top    [expr {$core_margin + $core_h}]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# u_engine0 to u_engine3 from west to east along the north edge, all R0,
# so each east strip pin meets its neighbour's west pin at the same height
set partitions [instances_of $partition_master]
if {[llength $partitions] != 4} { error "floorplan: expected 4 $partition_master, found [llength $partitions]" }
set partition_y [expr {$core_top - $partition_h - 0.048}]
set partition_y [expr {$core_bottom + floor(($partition_y - $core_bottom) / 0.27) * 0.27}]
set index 0
foreach name $partitions {
    place $name [expr {$core_left + $partition_channel + $index * ($partition_w + $partition_channel)}] $partition_y R0
    incr index
}

# ----------------------------------------------------------------------------
# Line buffer
# ----------------------------------------------------------------------------

# Thirteen banks in facing pairs along the south edge, with the clock gap
# at the middle of the die between the western and eastern pairs. Bank 12
# stands alone at the east end, with its own channel west of it.
set line_w [width_of $line_master]
set line_banks [instances_of $line_master]
set pairs [expr {[llength $line_banks] / 2}]
set west_pairs [expr {$pairs / 2}]
set pair_w [expr {2 * $line_w + $line_pin_channel}]
set west_w [expr {$west_pairs * $pair_w + ($west_pairs - 1) * $macro_back_gap}]
set middle [expr {$core_left + $core_w / 2}]
set x [expr {round(($middle - $clock_gap / 2 - $west_w) / 0.054) * 0.054}]
set line_x0 $x
set line_y $core_bottom
set pair 0
foreach {first second} $line_banks {
    if {$second eq ""} {
        set x [expr {$x - $macro_back_gap + $line_pin_channel}]
        place $first $x $line_y R0
        set x [expr {$x + $line_w}]
        break
    }
    place $first $x $line_y MY
    place $second [expr {$x + $line_w + $line_pin_channel}] $line_y R0
    incr pair
    set gap [expr {$pair == $west_pairs ? $clock_gap : $macro_back_gap}]
    set x [expr {$x + $pair_w + $gap}]
}
set line_x1 $x
puts [format "Line buffer: %.1f to %.1f um, clock gap at %.1f um" $line_x0 $line_x1 $middle]

# ----------------------------------------------------------------------------
# Mode-info and context macros
# ----------------------------------------------------------------------------

# One facing pair of each at the west end, beside the edge-mask generator
set x [expr {$core_left + $macro_edge_gap}]
foreach master $west_masters {
    set width [width_of $master]
    lassign [instances_of $master] first second
    place $first $x $core_bottom MY
    place $second [expr {$x + $width + $pin_channel}] $core_bottom R0
    set west_x1 [expr {$x + 2 * $width + $pin_channel}]
    set x [expr {$west_x1 + $macro_back_gap}]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

foreach inst [$block_db getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set halo [expr {[[$inst getMaster] getName] eq $partition_master ? $partition_halo : $macro_halo}]
    set bbox [$inst getBBox]
    create_blockage -region [list \
        [expr {max([ord::dbu_to_microns [$bbox xMin]] - $halo, $core_left)}] \
        [expr {max([ord::dbu_to_microns [$bbox yMin]] - $halo, $core_bottom)}] \
        [expr {min([ord::dbu_to_microns [$bbox xMax]] + $halo, $core_left + $core_w)}] \
        [expr {min([ord::dbu_to_microns [$bbox yMax]] + $halo, $core_top)}]]
}

set line_top [expr {$core_bottom + $line_h + $macro_halo}]
create_blockage -region [list [expr {$middle - $clock_gap / 2}] $core_bottom [expr {$middle + $clock_gap / 2}] $line_top] \
    -max_density $clock_gap_density

# The wrapper registers sit in the line buffer's pin channels, where 1,040
# macro pins come out on M4. A density cap in global placement sends the
# select gates and buffers up into the band.
foreach inst $line_banks {
    if {[[$block_db findInst $inst] getOrient] ne "R0"} continue
    set x1 [ord::dbu_to_microns [[[$block_db findInst $inst] getBBox] xMin]]
    create_blockage -region [list [expr {$x1 - $line_pin_channel + $macro_halo}] $core_bottom \
        [expr {$x1 - $macro_halo}] $line_top] -max_density $line_channel_density
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc port_names {patterns} {
    set names {}
    set ports [lsort -dictionary [lmap term [[ord::get_db_block] getBTerms] {$term getName}]]
    foreach pattern $patterns {
        foreach port $ports {
            if {[string match $pattern $port] && $port ni $names} { lappend names $port }
        }
    }
    return $names
}

proc scan_pins {first count} {
    set names {}
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
    return $names
}

suppress_message PPL 70

# Spine pins in the logic band between the macro row and the partitions,
# pixels in and mode info on the west, pixels out on the east
set band_bottom [expr {$core_bottom + [height_of $line_master] + $macro_halo}]
set band_top    [expr {$partition_y - $partition_halo}]
proc side_pins {ports x} {
    global band_bottom band_top pin_side_pitch pin_layer_side
    set span [expr {([llength $ports] - 1) * $pin_side_pitch}]
    set y0 [expr {($band_bottom + $band_top - $span) / 2}]
    if {$y0 < $band_bottom} { error "floorplan: [llength $ports] pins don't fit the logic band" }
    set index 0
    foreach port $ports {
        place_pin -pin_name $port -layer $pin_layer_side -location [list $x [expr {$y0 + $index * $pin_side_pitch}]] -force_to_die_boundary
        incr index
    }
}
side_pins [port_names {pixel_in_* mode_info_*}] 0
side_pins [port_names {pixel_out_*}] $die_w

# South edge: the entropy clock and chains sit west by the mode-info path,
# the outer partitions' chains under them and the top's own chains beside
# the line buffer, clear of the macros. The core clock, the resets and the
# scan controls come up the clock gap, since each of them reaches the whole
# die. The partitions' chains fill the scan ports below the top's first
# chain.
lassign [lindex $scan_chains 0] - core_first core_count
lassign [lindex $scan_chains 1] - entropy_first entropy_count
set per_partition [expr {$core_first / [llength $partitions]}]
set core_half     [expr {$core_count / 2}]
set west_pins [concat [port_names {entropy_clk}] [scan_pins $entropy_first $entropy_count] \
    [scan_pins 0 $per_partition] \
    [scan_pins $core_first $core_half]]
set east_pins [concat [scan_pins [expr {$core_first + $core_half}] [expr {$core_count - $core_half}]] \
    [scan_pins [expr {3 * $per_partition}] $per_partition]]
set gap_pins [port_names {entropy_rst_n scan_enable core_clk test_mode core_rst_n}]

proc south_pins {ports x0 x1} {
    global pin_layer_south
    set pitch [expr {($x1 - $x0) / ([llength $ports] - 1)}]
    if {$pitch < 0.5} { error [format "floorplan: %d south pins in %.1f um" [llength $ports] [expr {$x1 - $x0}]] }
    set index 0
    foreach port $ports {
        place_pin -pin_name $port -layer $pin_layer_south -location [list [expr {$x0 + $index * $pitch}] 0] -force_to_die_boundary
        incr index
    }
    puts [format "Pins: %d on the south edge from %.1f to %.1f um, %.3f um apart" [llength $ports] $x0 $x1 $pitch]
}
south_pins $west_pins [expr {$west_x1 + $pin_macro_keep}] [expr {$line_x0 - $pin_macro_keep}]

# The middle two partitions stand over the line buffer. Their chains go
# straight up over the macros on M5, which the macros leave free, because
# a detour to either side cost them 300 ps on the scan-in paths.
foreach partition [lrange $partitions 1 2] first [list $per_partition [expr {2 * $per_partition}]] {
    set box [[$block_db findInst $partition] getBBox]
    set x0 [expr {max([ord::dbu_to_microns [$box xMin]], $line_x0) + $pin_corner_keep}]
    set x1 [expr {min([ord::dbu_to_microns [$box xMax]], $line_x1) - $pin_corner_keep}]
    if {$x0 < $middle && $x1 > $middle - $clock_gap / 2} { set x1 [expr {$middle - $clock_gap / 2 - $pin_corner_keep}] }
    if {$x0 < $middle + $clock_gap / 2 && $x1 > $middle} { set x0 [expr {$middle + $clock_gap / 2 + $pin_corner_keep}] }
    south_pins [scan_pins $first $per_partition] $x0 $x1
}
south_pins $east_pins [expr {$line_x1 + $pin_macro_keep}] [expr {$core_left + $core_w - $pin_corner_keep}]
set gap_pitch [expr {2 * $pin_side_pitch}]
set index [expr {-([llength $gap_pins] - 1) / 2}]
foreach port $gap_pins {
    place_pin -pin_name $port -layer $pin_layer_south -location [list [expr {$middle + $index * $gap_pitch}] 0] -force_to_die_boundary
    incr index
}
