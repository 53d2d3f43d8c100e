# Port partition outline and pins

# Size the core from the scan netlist
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization $::env(FLOW_UTILIZATION)
set core_area [expr {$cell_area / $utilization}]

# Take the width of the top's core
# The top stacks eight partitions with three band rows of 84 um macros and
# twelve 10 um channels (edges, pin and trunk channels, band rows), 372 um
# in all, puts a 10 um channel for its port buffers at each side, and keeps
# an outline of 1 wide to 3.5 high. For a partition of area A and width W:
# 8 A / W + 372 = 3.5 (W + 20).
set aspect $::env(FLOW_ASPECT)
set fixed_height 372.0
set edge 10.0
set b [expr {2 * $aspect * $edge - $fixed_height}]
set width [expr {(-$b + sqrt($b * $b + 4 * $aspect * 8 * $core_area)) / (2 * $aspect)}]

# Snap to the site and M5 grids, and to pairs of rows
# A height of whole row pairs keeps the rails of mirrored copies in place.
set grid_x 0.432
set row_pair 0.54
set margin_x 0.864
set margin_y 0.54
set core_width [expr {ceil($width / $grid_x) * $grid_x}]
set core_height [expr {ceil($core_area / $core_width / $row_pair) * $row_pair}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "Partition: cells %.0f um2, core %.2f x %.2f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $platform/openRoad/make_tracks.tcl

# Group pins by interface
proc port_names {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Put ingress on the west edge and egress on the east edge, on M4
set_io_pin_constraint -pin_names [port_names {rx_* rst_rx_n}] -region left:*
set_io_pin_constraint -pin_names [port_names {tx_*}] -region right:*

# Put the band interface on the south edge, on M5
# Writes leave from the west half and reads enter the east half, with the
# clock, ring, scan, calendar and reset pins in a 40 um group at the centre.
set centre [expr {$die_width / 2}]
set half_group 20.0
set_io_pin_constraint -pin_names [port_names {wr_*}] \
  -region bottom:[expr {$edge}]-[expr {$centre - $half_group}]
set_io_pin_constraint -pin_names [port_names {rd_*}] \
  -region bottom:[expr {$centre + $half_group}]-[expr {$die_width - $edge}]
set_io_pin_constraint -pin_names [port_names {ring_* scan_* cal_* rst_core_n rst_ring_n}] \
  -region bottom:[expr {$centre - $half_group}]-[expr {$centre + $half_group}]
set clock_x [expr {round(($centre - 0.012) / 0.048) * 0.048 + 0.012}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x 0] -pin_size {0.048 0.384} -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
