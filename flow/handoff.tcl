# ============================================================================
# handoff.tcl
# Constraints of one mode, power netlist and scan chains
# ============================================================================

# The mode and the corner's role are set as sign-off sets them. The SDC is
# read again once the parasitics are in, because its port delays count from
# the registers' mean clock arrival, which the timer then writes out as a
# reference pin.
set mode $::env(MODE)
set ::SIGNOFF_MODE   $mode
set ::SIGNOFF_CORNER SS
set ::SIGNOFF_ROLE   slow
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

read_spef $results/$design.spef
read_constraints
write_sdc $results/${design}_$mode.sdc
puts "Handoff: $design $mode constraints written at SS"


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each chain is followed from its scan_in bit through repeaters, scan flops
# (SI to QN) and, at the top, the partitions' own chains, to its scan_out
# bit. A net that leads to more than one next element stops the list.
set block_db [ord::get_db_block]

proc chain_clock {bit} {
    foreach spec $::scan_chains {
        lassign $spec clock first count
        if {$bit >= $first && $bit < $first + $count} { return $clock }
    }
    return partition
}

proc next_elements {net} {
    set found {}
    set work [list $net]
    while {[llength $work]} {
        set work [lassign $work net]
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "OUTPUT"} { lappend found [list port NULL [$term getName]] }
        }
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst   [$pin getInst]
            set master [[$inst getMaster] getName]
            set name   [[$pin getMTerm] getName]
            if {[regexp {^(BUF|HB|INV|CKINV)} $master] && $name eq "A"} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend work [$out getNet] }
                }
                lappend found [list repeater $inst $name]
            } elseif {[regexp {^SDF} $master] && $name eq "SI"} {
                lappend found [list flop $inst $name]
            } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[\d+\]$} $name]} {
                lappend found [list block $inst $name]
            }
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Netlist with supply pins and scan chains, in one session
# ----------------------------------------------------------------------------

if {$mode ne "func"} { exit 0 }

write_verilog -include_pwr_gnd $results/final_pg.v

set row "%-5s %-9s %-5s %-7s %-26s %-12s %-12s %s"
set scan_file [open $results/scan_chains.txt w]
puts $scan_file [format $row chain clock order inverts master in out instance]
set chain_count 0
set flop_count  0
for {set bit 0} {[$block_db findBTerm "scan_in\[$bit\]"] ne "NULL"} {incr bit} {
    set net   [[$block_db findBTerm "scan_in\[$bit\]"] getNet]
    set clock [chain_clock $bit]
    set order 0
    set ended 0
    while {$net ne "NULL" && $order <= 100000} {
        set elements [next_elements $net]
        foreach element [lsearch -all -inline -index 0 $elements repeater] {
            set inst   [lindex $element 1]
            set master [[$inst getMaster] getName]
            puts $scan_file [format $row $bit $clock - [regexp {^(INV|CKINV)} $master] $master A Y [$inst getName]]
        }
        set stages [lsearch -all -inline -regexp -index 0 $elements {^(flop|block)$}]
        if {![llength $stages]} {
            set ended [expr {[lsearch -exact -index 2 $elements "scan_out\[$bit\]"] >= 0}]
            break
        }
        if {[llength $stages] > 1} break
        lassign [lindex $stages 0] kind inst pin
        incr order
        set master [[$inst getMaster] getName]
        if {$kind eq "flop"} {
            set out_pin [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Q"}]
            puts $scan_file [format $row $bit $clock $order [expr {$out_pin eq "QN"}] $master SI $out_pin [$inst getName]]
            incr flop_count
        } else {
            set out_pin [string map {scan_in scan_out} $pin]
            puts $scan_file [format $row $bit $clock $order - $master $pin $out_pin [$inst getName]]
        }
        set net [[$inst findITerm $out_pin] getNet]
    }
    if {!$ended} {
        close $scan_file
        error "handoff: scan chain $bit stops after $order elements"
    }
    incr chain_count
}
close $scan_file
if {!$chain_count} { error "handoff: no scan chain found" }
puts "Handoff: $design $chain_count scan chains, $flop_count scan flops of the level's own"
