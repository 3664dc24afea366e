# ============================================================================
# guides.tcl
# Closing-link registers moved under the outer partitions
# ============================================================================

# The strip ring's closing link crosses the die in a full cycle between two
# register stages. Each stage is moved under the partition whose pin it
# meets, because the partitions' outputs leave late and the placer had left
# both stages near the middle of the die (the return's ready missed setup
# by 56 ps, a strip bit by 52 ps). Detailed placement legalizes them there.
proc guide {name x0 y0 x1 y1 patterns} {
    set block_db [ord::get_db_block]
    set count 0
    foreach inst [$block_db getInsts] {
        set inst_name [string map {\\ ""} [$inst getName]]
        foreach pattern $patterns {
            if {![string match $pattern $inst_name]} continue
            set x [expr {$x0 + ($x1 - $x0) * rand()}]
            set y [expr {$y0 + ($y1 - $y0) * rand()}]
            $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
            incr count
            break
        }
    }
    if {$count == 0} { error "guides: $name matches no cell" }
    puts [format "Guide: %s, %d cells to %.1f %.1f %.1f %.1f" $name $count $x0 $y0 $x1 $y1]
}

expr {srand(1)}
set core [ord::get_db_core]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set partition_y [ord::dbu_to_microns [[[$block_db findInst u_engine0] getBBox] yMin]]
set guide_y1 [expr {$partition_y - 2.0}]
set guide_y0 [expr {$guide_y1 - $link_guide_h}]

guide closing_west $core_x0 $guide_y0 [expr {$core_x0 + $link_guide_w}] $guide_y1 {
    u_closing_strip.far_data_inverted* u_closing_strip.valid_stage?1?* u_closing_strip.ready_stage?0?*
    u_closing_return.near_data* u_closing_return.valid_stage?0?* u_closing_return.ready_stage?1?*
}
guide closing_east [expr {$core_x1 - $link_guide_w}] $guide_y0 $core_x1 $guide_y1 {
    u_closing_strip.near_data* u_closing_strip.valid_stage?0?* u_closing_strip.ready_stage?1?*
    u_closing_return.far_data_inverted* u_closing_return.valid_stage?1?* u_closing_return.ready_stage?0?*
}
