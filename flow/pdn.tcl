# ============================================================================
# pdn.tcl
# Power grid of one level
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $block/pdn.tcl
pdngen

write_db $results/2_3_pdn.odb
