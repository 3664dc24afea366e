# ============================================================================
# clock_skew.tcl
# Skew and insertion delay across the hierarchy, flat
# ============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

set limit 100.0

# Clock arrival at a register clock pin, midway between early and late
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early in {INF -INF} || $late in {INF -INF}} { return "" }
    expr {($early + $late) / 2.0}
}

proc register_clock {pin} {
    if {[catch {get_property $pin is_port} is_port] || $is_port} { return "" }
    set cell [get_cells -of_objects $pin]
    if {![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} { return "" }
    get_pins -of_objects $cell -filter "name==CLK"
}

# ----------------------------------------------------------------------------
# Insertion delay of each level
# ----------------------------------------------------------------------------

# The SRAMs' Liberty marks them as memories, not macros, so both
# properties are read.
proc is_macro_cell {cell} {
    expr {[get_property $cell is_macro] || [get_property $cell is_memory]}
}

set groups {}
set macros {}
foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set value [latency $pin]
        if {$value eq ""} continue
        if {[is_macro_cell [get_cells -of_objects $pin]]} {
            dict lappend macros [get_name $clock] $value
            continue
        }
        set owner $level
        regexp {^(u_engine\d+)/} [get_full_name $pin] -> owner
        dict lappend groups "[get_name $clock] $owner" $value
    }
}
set spread 0.0
dict for {group values} $groups {
    puts [format "Clock %-24s %6d registers, insertion %.1f to %.1f ps, mean %.1f" $group [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

# Macros are reported apart: their clock gates tap the tree early, so
# that each macro is clocked ahead of the registers that drive it.
dict for {clock values} $macros {
    puts [format "Clock %-24s %6d macros, insertion %.1f to %.1f ps (not judged)" "$clock macros" [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Registers of one clock at every level together. Clock gates and macros
# are left out, as the tree leads them on purpose.
foreach clock [all_clocks] {
    set values {}
    dict for {group found} $groups {
        if {[lindex $group 0] eq [get_name $clock]} { lappend values {*}$found }
    }
    if {![llength $values]} continue
    set spread [expr {max($spread, [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Registers on both sides of each partition pin. At the top they face
# the partitions' pin registers across the boundary.
set pins {}
set engines [get_cells -quiet u_engine*]
if {[llength $engines]} {
    foreach engine $engines { lappend pins {*}[get_pins -of_objects $engine] }
} else {
    set pins [get_ports *]
}
set port_registers {}
foreach pin $pins {
    if {[regexp {(^|/)(core_clk|entropy_clk|scan_enable|test_mode)$} [get_full_name $pin]]} continue
    set ends [concat [get_fanin -to $pin -flat -startpoints_only] [get_fanout -from $pin -flat -endpoints_only]]
    foreach end $ends {
        set clock_pin [register_clock $end]
        if {$clock_pin ne ""} { dict set port_registers [get_full_name $clock_pin] [latency $clock_pin] }
    }
}
set port_values [lsearch -all -inline -not [dict values $port_registers] {}]
if {![llength $port_values]} { error "clock_skew: no port registers found" }
set port_spread [expr {[tcl::mathfunc::max {*}$port_values] - [tcl::mathfunc::min {*}$port_values]}]

set passed [expr {$spread <= $limit && $port_spread <= $limit}]
puts [format "Clock skew %s %s: %s, registers within %.1f ps, %d port registers within %.1f ps, at most %.0f" \
    $level $corner [expr {$passed ? "PASS" : "FAIL"}] $spread [llength $port_values] $port_spread $limit]
if {!$passed} { exit 1 }
