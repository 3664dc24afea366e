# ============================================================================
# scan_swap.tcl
# Every plain flop becomes its scan twin
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

set db        [ord::get_db]
set block_db  [ord::get_db_block]
set enable    [[$block_db findBTerm scan_enable] getNet]

# The twin has two pins more, so each flop is made anew under its own name
# with its connections. The synchronizers use DFFASRHQNx1, which has no
# scan twin and is left alone. Scan inputs stay open until the chains are
# stitched.
set swapped 0
foreach inst [$block_db getInsts] {
    if {![regsub {^DFFHQNx(\d)_} [[$inst getMaster] getName] {SDFHx\1_} twin]} continue
    set name [$inst getName]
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
    incr swapped
}
puts "Scan swap: $swapped flops"

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
