# Top level outline, partitions, band macros and pins

# Find the partitions and band macros
# Flat names keep their hierarchy, with brackets escaped in the database.
set partitions {}
set pairs {}
set pages {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_port(\d+)} $name -> port]} {
    dict set partitions $port $inst
    set partition_master $master
  } elseif {[regexp {gen_pair\\?\[(\d+)\\?\].*gen_bank\\?\[(\d+)\\?\]} $name -> pair bank]} {
    dict set pairs $pair $bank $inst
    set macro_master $master
  } elseif {[regexp {gen_page\\?\[(\d+)\\?\]} $name -> page]} {
    dict set pages $page $inst
  }
}
if {[dict size $partitions] != 8 || [dict size $pairs] != 8 || [dict size $pages] != 2} {
  error "expected 8 partitions, 8 bank pairs and 2 map pages"
}
set partition_width [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]

# Stack the outline from the south edge
# Every channel is at most 10 um: the edge channels hold the port buffers,
# the pin channels between facing partitions hold their taps, and the band
# rows are kept apart by channels of their own. Positions are snapped down
# to the row and site grids, and place_macro may then move a block by up to
# a track to put its pins on the tracks, so gaps aim at 9.9 um.
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}
set channel 9.9
set row_grid 0.54
set site_grid 0.432
set stack {P7 P6 P5 P4 S M N P3 P2 P1 P0}
set top 0.0
foreach item $stack {
  set y [snap [expr {$top + $channel}] $row_grid]
  dict set bottom $item $y
  set top [expr {$y + ([string match P* $item] ? $partition_height : $macro_height)}]
}
set west [snap $channel $site_grid]
set die_width [expr {ceil(($west + $partition_width + $channel) / $site_grid) * $site_grid}]
set die_height [expr {ceil(($top + $channel - 0.5) / $row_grid) * $row_grid}]
puts [format "Top: die %.3f x %.3f um, aspect %.2f" $die_width $die_height [expr {$die_height / $die_width}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0.864 0.54 [expr {$die_width - 0.864}] [expr {$die_height - 0.54}]]
source $platform/openRoad/make_tracks.tcl

# Place the partitions across the width
# Even ones keep their band pins south and odd ones are mirrored to put them
# north, so P0 and P1, P2 and P3, P4 and P5, P6 and P7 face one pin channel.
dict for {port inst} $partitions {
  set orientation [expr {$port % 2 ? "MX" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $west [dict get $bottom P$port]] -orientation $orientation
}

# Place the bank pairs, four to a row, and the map pages in the middle row
# The two banks of a pair face each other across their pin channel: the west
# bank is mirrored so that its pin edge, the west edge of the LEF, faces
# east. Pairs 0 to 3 sit in the north row under partitions 0 to 3, and 4 to 7
# in the south row.
set row_width [expr {8 * $macro_width + 7 * $channel}]
dict for {pair banks} $pairs {
  set row [expr {$pair < 4 ? "N" : "S"}]
  if {$pair % 4 == 0} {
    set x [snap [expr {($die_width - $row_width) / 2}] $site_grid]
  }
  place_macro -macro_name [[dict get $banks 0] getName] -location [list $x [dict get $bottom $row]] -orientation MY
  set x [snap [expr {$x + $macro_width + $channel}] $site_grid]
  place_macro -macro_name [[dict get $banks 1] getName] -location [list $x [dict get $bottom $row]] -orientation R0
  set x [snap [expr {$x + $macro_width + $channel}] $site_grid]
}
set x [snap [expr {($die_width - 2 * $macro_width - $channel) / 2}] $site_grid]
place_macro -macro_name [[dict get $pages 0] getName] -location [list $x [dict get $bottom M]] -orientation MY
set x [snap [expr {$x + $macro_width + $channel}] $site_grid]
place_macro -macro_name [[dict get $pages 1] getName] -location [list $x [dict get $bottom M]] -orientation R0

# Check that no channel between blocks, or to the die edge, is wider than
# 10 um; gaps of 20 um and more are open areas for the band logic
set die [$block getDieArea]
set boxes [lmap inst [concat [dict values $partitions] [dict values $pages] {*}[lmap banks [dict values $pairs] {dict values $banks}]] {$inst getBBox}]
foreach box $boxes {
  set gaps [list [expr {[$box yMin] - [$die yMin]}] [expr {[$die yMax] - [$box yMax]}] \
    [expr {[$box xMin] - [$die xMin]}] [expr {[$die xMax] - [$box xMax]}]]
  foreach other $boxes {
    if {[$other xMin] < [$box xMax] && [$box xMin] < [$other xMax] && [$other yMin] >= [$box yMax]} {
      lappend gaps [expr {[$other yMin] - [$box yMax]}]
    }
    if {[$other yMin] < [$box yMax] && [$box yMin] < [$other yMax] && [$other xMin] >= [$box xMax]} {
      lappend gaps [expr {[$other xMin] - [$box xMax]}]
    }
  }
  foreach gap $gaps {
    if {$gap > 10 * $dbu && $gap < 20 * $dbu} {
      error "a channel beside the block at [$box xMin] [$box yMin] is [expr {$gap / double($dbu)}] um wide"
    }
  }
}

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

# Put each port's ingress on the west edge and egress on the east edge,
# beside its partition, on M4
dict for {port inst} $partitions {
  set low [dict get $bottom P$port]
  set high [expr {$low + $partition_height}]
  set_io_pin_constraint -pin_names [port_names [list rx${port}_* rst_rx${port}_n]] -region left:$low-$high
  set_io_pin_constraint -pin_names [port_names [list tx${port}_*]] -region right:$low-$high
}

# Put the ring reset on the west edge beside the band
# It reaches every partition's own synchronizers, so from the middle of the
# height its farthest load is about 600 um away. From the south edge,
# partition 0 was 1,200 um away, and the path missed its 600 ps bound by
# 451.7 ps on the placement estimate (runs/top-placement.rst).
set band_low [dict get $bottom S]
set band_high [expr {[dict get $bottom N] + $macro_height}]
set_io_pin_constraint -pin_names rst_ring_n -region left:$band_low-$band_high

# Put the clock, ring, scan and core reset on the south edge, on M5, with
# core_clk at the centre
set centre [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [port_names {ring_* scan_* rst_core_n}] \
  -region bottom:$channel-[expr {$die_width - $channel}]
set clock_x [expr {round(($centre - 0.012) / 0.048) * 0.048 + 0.012}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x 0] -pin_size {0.048 0.384} -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
