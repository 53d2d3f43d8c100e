# Grid drop fixture

source flow/platform.tcl
read_verilog tests/cases/grid_drop/fixture.v
link_design oduxc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Lay out a die with the top's core margins
set height $::env(FIXTURE_HEIGHT)
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 129.6 $height] \
  -core_area [list 0.864 0.54 128.736 [expr {$height - 0.54}]]
source $platform/openRoad/make_tracks.tcl

# Spread the chain over every eighth row
# Each cell takes its row's orientation, so that its supply pins meet the
# rails.
set rows [$block getRows]
set index 0
foreach inst [$block getInsts] {
  set row [lindex $rows [expr {(8 * $index + 4) % [llength $rows]}]]
  set x [expr {[[$row getBBox] xMin] + round((4.32 + 9.72 * ($index % 12)) * $dbu)}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus PLACED
  incr index
}

# Connect the supplies and build the top's grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
source flow/oduxc/pdn.tcl
pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}
write_db $::env(FIXTURE_OUT)
