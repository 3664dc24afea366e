# ============================================================================
# flow_sanity.tcl
# Constraints, macros and supplies of a placed level
# ============================================================================

# Every pattern of an SDC query must match something. The queries are
# wrapped before the SDC is read, and a query given -quiet may come back
# empty, as the grade's optional macro derates do.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command sanity_$command
    proc $command {args} [string map [list COMMAND $command] {
        set quiet [expr {"-quiet" in $args}]
        set options {}
        set patterns {}
        for {set i 0} {$i < [llength $args]} {incr i} {
            set word [lindex $args $i]
            if {$word in {-of_objects -filter -hierarchical -hier -regexp -nocase -quiet}} {
                lappend options $word
                if {$word in {-of_objects -filter}} { lappend options [lindex $args [incr i]] }
            } else {
                lappend patterns {*}$word
            }
        }
        if {!$quiet && "-of_objects" ni $options} {
            foreach pattern $patterns {
                if {![llength [sanity_COMMAND -quiet {*}$options $pattern]]} {
                    lappend ::unmatched "COMMAND $pattern"
                }
            }
        }
        sanity_COMMAND {*}$args
    }]
}

source $::env(FLOW_DIR)/load.tcl

set block_db [ord::get_db_block]
set failures 0

proc result {name passed detail} {
    global failures
    puts [format "Sanity %-14s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
    if {!$passed} { incr failures }
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

# An endpoint with no required time has an infinite slack. Those that
# nothing reaches (registers that hold a tie-off) have no path to judge.
set endpoints [concat [all_registers -data_pins] [get_ports -quiet [all_outputs]] \
    [get_pins -quiet -of_objects [get_cells -quiet -filter "is_macro==1||is_memory==1"] -filter "direction==input"]]
set loose {}
foreach pin $endpoints {
    if {[get_property $pin slack_max] eq "INF" && [get_property $pin arrival_max] ne "-INF"} {
        lappend loose [get_full_name $pin]
    }
}
result unconstrained [expr {[llength $loose] == 0}] \
    "[llength $loose] of [llength $endpoints] endpoints with a path and no constraint [lrange $loose 0 4]"

# ----------------------------------------------------------------------------
# Unmatched constraints
# ----------------------------------------------------------------------------

# The flow loaded the SDC without a mode. Each sign-off mode is read again
# on top of it for its queries alone, after the timing checks above.
foreach mode {func shift} {
    set ::SIGNOFF_MODE $mode
    read_sdc $::env(SDC_FILE)
}
unset ::SIGNOFF_MODE
set unmatched [lsort -unique $unmatched]
result unmatched [expr {[llength $unmatched] == 0}] \
    "[llength $unmatched] SDC patterns match nothing [lrange $unmatched 0 4]"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc box {object} {
    set bbox [$object getBBox]
    list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]
}

lassign [list [[$block_db getCoreArea] xMin] [[$block_db getCoreArea] yMin] \
    [[$block_db getCoreArea] xMax] [[$block_db getCoreArea] yMax]] core_x0 core_y0 core_x1 core_y1
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block_db getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
set illegal {}
foreach inst $macros {
    set name [$inst getName]
    lassign [box $inst] x0 y0 x1 y1
    lassign [$inst getOrigin] origin_x origin_y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend illegal "$name:[$inst getPlacementStatus]" }
    if {[$inst getOrient] ni {R0 MY MX R180}} { lappend illegal "$name:[$inst getOrient]" }
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} { lappend illegal "$name:outside" }
    if {$origin_x % $grid || $origin_y % $grid} { lappend illegal "$name:off-grid" }
    foreach other $macros {
        if {$other eq $inst} continue
        lassign [box $other] ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} { lappend illegal "$name:overlap" }
    }
}
result macros [expr {[llength $macros] > 0 && [llength $illegal] == 0}] \
    "[llength $macros] macros, [llength $illegal] faults [lrange $illegal 0 4]"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Every power and ground pin of every instance, taps and macros included,
# sits on a supply net that has pins and a grid
set open {}
set pins 0
foreach inst [$block_db getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [$iterm getSigType]
        if {$kind ni {POWER GROUND}} continue
        incr pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
}
set supplies [lmap net [$block_db getNets] { if {[$net getSigType] ni {POWER GROUND}} continue; set net }]
set bare [lmap net $supplies {
    if {[llength [$net getBTerms]] && [llength [$net getSWires]]} continue
    $net getName
}]
result supplies [expr {[llength $open] == 0 && [llength $supplies] >= 2 && [llength $bare] == 0}] \
    "[llength $open] of $pins supply pins unconnected [lrange $open 0 3], [llength $supplies] supply nets, without pins or grid: {$bare}"

if {$failures} {
    error "flow_sanity: $failures checks failed"
}
puts "Sanity $::env(DESIGN) all passed"
