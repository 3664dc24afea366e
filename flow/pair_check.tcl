# ============================================================================
# pair_check.tcl
# Two placed copies of a hand-off block, timed
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set views    $::env(VIEW_DIR)
set design   $::env(DESIGN)
set work     $::env(CHECK_DIR)
set corners  {SS TT FF}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} { error "pair check: no macro $design in $views/$design.lef" }

define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $views/${design}_$corner.lib
}

# ----------------------------------------------------------------------------
# Test netlist
# ----------------------------------------------------------------------------

# The west copy's outputs named *_out_* feed the east copy's inputs named
# *_in_* of the same width, and back, so that paths run between the two.
# Every other input is shared from a pin of the pair, every other output
# has a pin of its own.
set file [open $views/$design.v]
set header [read $file 2000000]
close $file
set ports {}
foreach {- direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $header] {
    dict set ports $name [list $direction [string trim $range]]
}
if {![dict size $ports]} { error "pair check: no ports in $views/$design.v" }

proc partner {name} {
    if {[string match *_out_* $name]} { return [string map {_out_ _in_} $name] }
    if {[string match *_in_* $name]} { return [string map {_in_ _out_} $name] }
    return ""
}

set pair_ports {}
set lines {}
set links 0
foreach side {west east} {
    set pins {}
    foreach name [dict keys $ports] {
        lassign [dict get $ports $name] direction range
        set other [partner $name]
        set linked [expr {$other ne "" && [dict exists $ports $other] && [dict get $ports $other] eq
            [list [expr {$direction eq "input" ? "output" : "input"}] $range]}]
        if {$linked} {
            # A link is named after the output that drives it
            set driver [expr {$direction eq "output" ? "${side}_$name" : "[expr {$side eq "west" ? "east" : "west"}]_$other"}]
            set net "link_$driver"
            if {$direction eq "output"} {
                lappend lines "  wire $range $net;"
                incr links
            }
        } elseif {$direction eq "input"} {
            set net $name
            if {![dict exists $pair_ports $net]} { dict set pair_ports $net [list input $range] }
        } else {
            set net "${side}_$name"
            dict set pair_ports $net [list output $range]
        }
        lappend pins ".$name\($net\)"
    }
    lappend cells "  $design u_$side ([join $pins {, }]);"
}
set out [open $work/${design}_pair.v w]
puts $out "module ${design}_pair ([join [dict keys $pair_ports] {, }]);"
dict for {name spec} $pair_ports {
    lassign $spec direction range
    puts $out "  $direction $range $name;"
}
puts $out [join $lines "\n"]
puts $out [join $cells "\n"]
puts $out "endmodule"
close $out
puts "Pair: $design, [dict size $ports] ports, $links links between the copies"
if {!$links} { error "pair check: no port of $design pairs with another" }

read_verilog $work/${design}_pair.v
link_design ${design}_pair

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set block_db [ord::get_db_block]
set width  [$master getWidth]
set height [$master getHeight]
set gap    [ord::microns_to_dbu 20]
$block_db setDieArea [odb::new_Rect 0 0 [expr {2 * $width + 3 * $gap}] [expr {$height + 2 * $gap}]]
set x $gap
foreach side {west east} {
    set inst [$block_db findInst u_$side]
    $inst setOrigin $x $gap
    $inst setPlacementStatus FIRM
    incr x [expr {$width + $gap}]
}
set west [[$block_db findInst u_west] getBBox]
set east [[$block_db findInst u_east] getBBox]
if {[$west xMax] > [$east xMin] || [$west dx] != $width || [$east dy] != $height} {
    error "pair check: copies overlap or lost their size"
}
puts [format "Pair: %s placed twice, %.3f by %.3f um each" $design \
    [ord::dbu_to_microns $width] [ord::dbu_to_microns $height]]

source $platform/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

foreach clock {core_clk entropy_clk} period {909 1250} {
    if {[dict exists $pair_ports $clock]} {
        create_clock -name $clock -period $period [get_ports $clock]
    }
}
set links [get_nets link_west_*]
foreach corner $corners {
    with_output_to_variable text {
        report_checks -path_delay max -corner $corner -through $links -format end -group_path_count 1
    }
    if {![regexp {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text -> slack]} {
        error "pair check: no path between the copies at $corner"
    }
    puts "Pair: $design $corner slack $slack ps between the copies"
}
report_checks -path_delay max -corner SS -through $links
puts "Pair: $design PASS"
