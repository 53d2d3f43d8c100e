# Power grid

read_db $::env(FLOW_OUT)/floorplan.odb
source flow/platform.tcl
apply_flow_settings
set block [ord::get_db_block]

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the level's grid
source flow/$level/pdn.tcl
pdngen

# Check that each supply net forms one grid
# The top has no supply pins: its grid is fed from bumps on M9.
foreach net {VDD VSS} {
  set terminals [expr {[llength [[$block findNet $net] getBTerms]] ? "" : "-dont_require_terminals"}]
  check_power_grid -net $net {*}$terminals
}

write_db $out/pdn.odb
