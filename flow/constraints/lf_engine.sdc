# ============================================================================
# lf_engine.sdc
# Timing constraints of the filter-engine partition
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
# Clock
# ============================================================================

set core_period 909
if {$timing_mode eq "shift"} {
  set core_period 10000
}

create_clock -name core_clk -period $core_period [get_ports core_clk]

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
# Partition ports
# ============================================================================

# Every data port is registered at the pin on both sides of the boundary, and
# each side may use 40% of the period, so the outside takes the other 60%.
set data_inputs [get_ports {
  core_rst_n
  pixel_in_data[*] pixel_in_valid
  edge_in_data[*] edge_in_valid
  pixel_out_ready
  line_request_ready
  line_data_data[*] line_data_valid
  line_write_ready
  strip_west_in_data[*] strip_west_in_valid strip_west_out_ready
  strip_east_out_ready strip_east_in_data[*] strip_east_in_valid
}]
set data_outputs [get_ports {
  pixel_in_ready
  edge_in_ready
  pixel_out_data[*] pixel_out_start pixel_out_last pixel_out_frame[*] pixel_out_valid
  line_request_column[*] line_request_word[*] line_request_valid
  line_write_column[*] line_write_word[*] line_write_data[*] line_write_valid
  strip_west_in_ready strip_west_out_data[*] strip_west_out_valid
  strip_east_out_data[*] strip_east_out_valid strip_east_in_ready
}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set port_max [expr {0.6 * $core_period}]
set_input_delay  {*}$core_outside -max $port_max $data_inputs
set_input_delay  {*}$core_outside -min 0         $data_inputs
set_output_delay {*}$core_outside -max $port_max $data_outputs
set_output_delay {*}$core_outside -min 0         $data_outputs

# Scan chains
# The top passes them straight to its own pins, and they take the same
# budget, which leaves the top's quarter period and the wire in between.
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$core_outside -max $port_max $scan_inputs
set_input_delay  {*}$core_outside -min 0         $scan_inputs
set_output_delay {*}$core_outside -max $port_max $scan_outputs
set_output_delay {*}$core_outside -min 0         $scan_outputs

# Scan controls
# They come from top pins through buffers, not registers, and change only
# between shift and capture, so they take the top's scan budget.
set scan_controls [get_ports {scan_enable test_mode}]
set_input_delay {*}$core_outside -max [expr {0.25 * $core_period}] $scan_controls
set_input_delay {*}$core_outside -min 0                            $scan_controls
