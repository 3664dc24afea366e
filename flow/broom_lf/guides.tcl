# ============================================================================
# guides.tcl
# Placement guides for the closing link's stages
# ============================================================================

# The strip ring's closing link crosses the die in three register stages
# each way, from u_engine3's east pins to u_engine0's west pins (strip) and
# back (return). The placer puts the far stage near the middle stage, about
# 600 um short of the receiving partition, whose input then missed setup by
# up to 46 ps, and it left the first ready stage, which takes the receiving
# partition's late ready output, as far off. Both start beside the receiving
# partition's outer corner instead. The grid stage places them and holds
# them through global placement, so that the logic around them follows, and
# the scan stage frees them for legalization.
proc guide {name x0 y0 x1 y1 patterns} {
    set block_db [ord::get_db_block]
    set count 0
    foreach inst [$block_db getInsts] {
        set inst_name [string map {\\ ""} [$inst getName]]
        foreach pattern $patterns {
            if {![string match $pattern $inst_name]} continue
            if {$::guide_mode eq "release"} {
                $inst setPlacementStatus PLACED
            } else {
                set x [expr {$x0 + ($x1 - $x0) * rand()}]
                set y [expr {$y0 + ($y1 - $y0) * rand()}]
                $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
                $inst setPlacementStatus FIRM
            }
            incr count
            break
        }
    }
    if {$count == 0} { error "guides: $name matches no cell" }
    puts [format "Guide: %s, %d cells in %.1f %.1f %.1f %.1f" $name $count $x0 $y0 $x1 $y1]
}

if {![info exists guide_mode]} {
    set guide_mode release
}
expr {srand(1)}
set core [ord::get_db_core]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set partition_y [ord::dbu_to_microns [[[[ord::get_db_block] findInst u_engine0] getBBox] yMin]]
set guide_y1 [expr {$partition_y - 2.0}]
set guide_y0 [expr {$guide_y1 - $link_guide_h}]

set west_x0 $core_x0
set east_x0 [expr {$core_x1 - $link_guide_w}]

guide closing_west $west_x0 $guide_y0 [expr {$west_x0 + $link_guide_w}] $guide_y1 {
    u_closing_strip.far_data_inverted* u_closing_strip.valid_stage?2?* u_closing_strip.ready_stage?0?*
}
guide closing_east $east_x0 $guide_y0 [expr {$east_x0 + $link_guide_w}] $guide_y1 {
    u_closing_return.far_data_inverted* u_closing_return.valid_stage?2?* u_closing_return.ready_stage?0?*
}

# The near and middle stages split the rest of the way. Left free, the
# near stage drifted about 450 um from its sender, whose output leaves the
# partition 620 ps after its clock pin, and missed setup by 7 ps.
set core_w [expr {$core_x1 - $core_x0}]
foreach {name share patterns} [list \
    return_near   $link_near_share   {u_closing_return.near_data* u_closing_return.valid_stage?0?* u_closing_return.ready_stage?2?*} \
    return_middle $link_middle_share {u_closing_return.middle_data* u_closing_return.valid_stage?1?* u_closing_return.ready_stage?1?*} \
    strip_near    [expr {1.0 - $link_near_share}]   {u_closing_strip.near_data* u_closing_strip.valid_stage?0?* u_closing_strip.ready_stage?2?*} \
    strip_middle  [expr {1.0 - $link_middle_share}] {u_closing_strip.middle_data* u_closing_strip.valid_stage?1?* u_closing_strip.ready_stage?1?*}] {
    set x0 [expr {$core_x0 + $share * $core_w - $link_guide_w / 2}]
    guide $name $x0 $guide_y0 [expr {$x0 + $link_guide_w}] $guide_y1 $patterns
}

# The dispatcher's valid register of each engine drives only that engine's
# pixel_in_valid pin, which the partition needs 178 ps before its clock at
# SS. Placed by the dispatcher, the register of u_engine3 reached the pin
# through 20 repeaters and missed setup by 8.7 ps after the ECO. Each starts
# beside its pin instead, so the long wire moves to the register's input,
# where only the flop's own setup applies.
foreach k {0 1 2 3} {
    set pin_box [[[[ord::get_db_block] findInst u_engine$k] findITerm pixel_in_valid] getBBox]
    set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set x0 [expr {$pin_x - $link_guide_w / 2}]
    guide engine_valid_$k $x0 $guide_y0 [expr {$x0 + $link_guide_w}] $guide_y1 \
        [list "u_dispatcher.engine_pixel_valid\\\[$k\\\]*"]
}
