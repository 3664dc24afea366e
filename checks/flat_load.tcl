# ============================================================================
# flat_load.tcl
# Both levels' routed netlists and parasitics, read flat
# ============================================================================

# Read once a session, so that the timing and the clock checks can share it
if {[info exists ::flat_loaded]} return
set ::flat_loaded 1

set level     $::env(LEVEL)
set corner    $::env(CORNER)
set partition lf_engine
set build     [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries $lib_dir $corner

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

# The partition's Liberty view is not read, so each u_engine links to its
# routed netlist and gets that netlist's parasitics under its own path.
read_verilog $build/$partition/final.v
if {$level ne $partition} {
    read_verilog $build/$level/final.v
}
link_design $level

read_spef $build/$level/$level.spef
set engines [get_cells -quiet u_engine*]
if {$level ne $partition} {
    if {[llength $engines] != 4} { error "flat_load: [llength $engines] partitions in $level" }
    foreach engine $engines {
        read_spef -path [get_full_name $engine] $build/$partition/$partition.spef
    }
}

# ----------------------------------------------------------------------------
# Constraints of the mode and corner
# ----------------------------------------------------------------------------

# The project's SDC takes the mode and the corner's role from sign-off's
# variables. The fast corner is timed fresh, without aging.
set ::SIGNOFF_MODE      $::env(MODE)
set ::SIGNOFF_ROLE      [expr {$corner eq "FF" ? "fast" : "slow"}]
set ::clock_tree_built  1
read_sdc flow/constraints/$level.sdc
set_propagated_clock [all_clocks]
