# ============================================================================
# broom_lf.sdc
# Timing constraints of the Broom-LF top
# ============================================================================

# Mode
# Sign-off sets SIGNOFF_MODE to func or shift. The flow leaves it unset, so
# scan_enable and test_mode stay free and shift paths get hold repair too.
set timing_mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set timing_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set timing_mode $::env(SIGNOFF_MODE)
}

# ============================================================================
# Clocks
# ============================================================================

set core_period      909
set entropy_period   1250
if {$timing_mode eq "shift"} {
  set core_period    10000
  set entropy_period 10000
}

create_clock -name core_clk    -period $core_period    [get_ports core_clk]
create_clock -name entropy_clk -period $entropy_period [get_ports entropy_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Mode case analysis
# ============================================================================

# Held in sign-off only: a flow that held test_mode would leave the gated
# registers untimed in shift.
if {$timing_mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_enable test_mode}]
} elseif {$timing_mode eq "shift"} {
  set_case_analysis 1 [get_ports {scan_enable test_mode}]
}

# ============================================================================
# Drivers, loads and limits
# ============================================================================

# Timing views are written without the driver, because the view would count
# the clock port's driver into every arc.
if {![info exists ::env(BOUNDARY_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

set_max_transition 70 [current_design]
set_max_transition 40 -clock_path [all_clocks]

source [file join [file dirname [info script]] grade.tcl]

# ============================================================================
# Core clock ports
# ============================================================================

set pixel_inputs  [get_ports {pixel_in_data[*] pixel_in_start pixel_in_frame[*] pixel_in_size[*] pixel_in_valid pixel_out_ready}]
set pixel_outputs [get_ports {pixel_in_ready pixel_out_data[*] pixel_out_start pixel_out_frame[*] pixel_out_valid}]

# Scan bits 0 to 167 are the partitions' chains and the top's core-domain
# chains, 168 to 171 the entropy-domain chains.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 168} {incr chain} {
  lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set pixel_input_max   320
set pixel_output_max  360
if {$timing_mode eq "shift"} {
  set pixel_input_max  [expr {0.25 * $core_period}]
  set pixel_output_max [expr {0.25 * $core_period}]
}
set_input_delay  {*}$core_outside -max $pixel_input_max  $pixel_inputs
set_input_delay  {*}$core_outside -min 0                 $pixel_inputs
set_output_delay {*}$core_outside -max $pixel_output_max $pixel_outputs
set_output_delay {*}$core_outside -min 0                 $pixel_outputs

set core_scan_max [expr {0.25 * $core_period}]
set_input_delay  {*}$core_outside -max $core_scan_max $core_scan_in
set_input_delay  {*}$core_outside -min 0              $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_max $core_scan_out
set_output_delay {*}$core_outside -min 0              $core_scan_out

# Scan controls
# Both reach every domain, so each also has a delay on entropy_clk below.
set scan_controls [get_ports {scan_enable test_mode}]
set_input_delay {*}$core_outside -max $core_scan_max $scan_controls
set_input_delay {*}$core_outside -min 0              $scan_controls

# ============================================================================
# Entropy clock ports
# ============================================================================

set mode_info_inputs  [get_ports {mode_info_data[*] mode_info_valid}]
set mode_info_outputs [get_ports mode_info_ready]

set entropy_scan_in  {}
set entropy_scan_out {}
for {set chain 168} {$chain < 172} {incr chain} {
  lappend entropy_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend entropy_scan_out [get_ports "scan_out\[$chain\]"]
}

set entropy_outside [at_mean_arrival entropy_clk]

set mode_info_max 560
if {$timing_mode eq "shift"} {
  set mode_info_max [expr {0.25 * $entropy_period}]
}
set_input_delay  {*}$entropy_outside -max $mode_info_max $mode_info_inputs
set_input_delay  {*}$entropy_outside -min 0              $mode_info_inputs
set_output_delay {*}$entropy_outside -max $mode_info_max $mode_info_outputs
set_output_delay {*}$entropy_outside -min 0              $mode_info_outputs

set entropy_scan_max [expr {0.25 * $entropy_period}]
set_input_delay  {*}$entropy_outside -max $entropy_scan_max $entropy_scan_in
set_input_delay  {*}$entropy_outside -min 0                 $entropy_scan_in
set_output_delay {*}$entropy_outside -max $entropy_scan_max $entropy_scan_out
set_output_delay {*}$entropy_outside -min 0                 $entropy_scan_out

set_input_delay {*}$entropy_outside -max $entropy_scan_max -add_delay $scan_controls
set_input_delay {*}$entropy_outside -min 0                 -add_delay $scan_controls

# Static scan controls in the flow
# scan_enable and test_mode never change within a functional cycle. Sign-off
# holds them by case analysis in func and times them at 10 ns in shift, so the
# flow checks only their hold and does not buffer their 12,000-pin trees for a
# 909 ps setup that no mode has.
if {$timing_mode eq "flow"} {
  set_false_path -setup -from $scan_controls
}

# ============================================================================
# Asynchronous resets
# ============================================================================

set reset_inputs [get_ports {core_rst_n entropy_rst_n}]

# The reset pins are asynchronous and reach only the first stages of the
# reset synchronizers, which take up both edges. Their arrival is bounded to
# one core period, and hold is not timed because the second stage takes up
# an edge that lands near the clock.
set_max_delay 909 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ============================================================================
# Crossings between the clocks
# ============================================================================

# The two clocks are asynchronous. Their paths are the FIFO's Gray pointers
# and the core reset into two-flop synchronizers, and the FIFO's words, which
# are read only once the synchronized pointer shows them. Each path is held
# to one core period, so a word settles before its pointer is seen, and hold
# between the two clocks has no meaning.
set_max_delay 909 -ignore_clock_latency -from [get_clocks entropy_clk] -to [get_clocks core_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk]    -to [get_clocks entropy_clk]
set_false_path -hold -from [get_clocks entropy_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk]    -to [get_clocks entropy_clk]

# ============================================================================
# Scan ports outside shift
# ============================================================================

# scan_in reaches only the SI pins of scan flops, which take it only while
# scan_enable is 1, and scan_out is read only while shifting. Functional
# timing holds scan_enable at 0, and the partition's equivalence check with
# scan_enable held at 0 shows that scan_in then reaches no register. Setup
# on these ports counts in shift alone, at its own period; hold is timed in
# every mode. The middle partitions' chains run over the line buffer, where
# repair can only buffer them around the macros.
if {$timing_mode ne "shift"} {
  set_false_path -setup -from [concat $core_scan_in $entropy_scan_in]
  set_false_path -setup -to   [concat $core_scan_out $entropy_scan_out]
}
