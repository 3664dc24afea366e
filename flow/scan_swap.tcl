# ============================================================================
# scan_swap.tcl
# Every plain flop becomes its scan twin
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

set db        [ord::get_db]
set block_db  [ord::get_db_block]
set enable    [[$block_db findBTerm scan_enable] getNet]

# The twin has two pins more, so each flop is made anew under its own name
# with its connections, and a flop placed ahead of the swap keeps its place. The synchronizers use DFFASRHQNx1, which has no
# scan twin and is left alone. Scan inputs stay open until the chains are
# stitched.
set swapped 0
foreach inst [$block_db getInsts] {
    if {![regsub {^DFFHQNx(\d)_} [[$inst getMaster] getName] {SDFHx\1_} twin]} continue
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    set place [$inst getLocation]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set pins [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block_db [$db findMaster $twin] $name]
    dict for {pin net} $pins {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable
    if {$status ne "NONE"} {
        $scan_flop setLocation {*}$place
        $scan_flop setPlacementStatus $status
    }
    incr swapped
}
puts "Scan swap: $swapped flops"

# ----------------------------------------------------------------------------
# Clock gate test enables
# ----------------------------------------------------------------------------

# Synthesis ties the SE pin of every inferred gate low. On test_mode the
# gate stays open, so its registers shift and the shift mode times them.
set test_mode [[$block_db findBTerm test_mode] getNet]
set opened 0
set ties {}
foreach inst [$block_db getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net eq $test_mode} continue
    if {$net ne "NULL"} {
        $pin disconnect
        lappend ties $net
    }
    $pin connect $test_mode
    incr opened
}

# Tie cells left with no load go
foreach net [lsort -unique $ties] {
    set loads 0
    set drivers {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { lappend drivers [$pin getInst] } else { incr loads }
    }
    if {$loads || [llength [$net getBTerms]]} continue
    foreach inst $drivers {
        if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    odb::dbNet_destroy $net
}
puts "Scan swap: $opened clock gates opened by test_mode"

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
