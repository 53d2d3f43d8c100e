# Floorplan and scan targets of a placed level

# Run as: CHECK_LEVEL=oduxc_port CHECK_DB=<placed.odb> openroad -exit scripts/check_floorplan.tcl
# CHECK_PLANT names a fault to plant before the checks, to see them fail.
set level $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
set plant [expr {[info exists ::env(CHECK_PLANT)] ? $::env(CHECK_PLANT) : ""}]
set failures {}
set passed 0

proc check {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "check_floorplan: pass $name: $detail"
  } else {
    lappend ::failures $name
    puts "check_floorplan: FAIL $name: $detail"
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Read the settings that the flow runs with
set makefile [open Makefile]
set settings [read $makefile]
close $makefile
proc setting {name} {
  if {![regexp -line "^$name\\s*:=\\s*(\\S+)" $::settings -> value]} {
    error "setting $name not found in the Makefile"
  }
  return $value
}

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check_floorplan: $level from $database"

# Plant a fault
switch -- $plant {
  "" {}
  orientation {
    set victim [$block findInst u_port1]
    if {$victim eq "NULL"} {
      set victim [lindex [$block getBTerms] 0]
      [lindex [$victim getBPins] 0] setPlacementStatus NONE
    } else {
      $victim setOrient R0
    }
    puts "check_floorplan: planted a wrong orientation or an unplaced pin"
  }
  pins {
    place_pin -pin_name core_clk -layer M5 -location [list 5.0 0] -pin_size {0.048 0.384} -force_to_die_boundary
    puts "check_floorplan: planted core_clk away from the centre"
  }
  default {
    error "unknown fault $plant"
  }
}

# Sort the pins of the level by edge
proc pin_edge {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$::die xMin]} {
    return west
  } elseif {[$box xMax] >= [$::die xMax]} {
    return east
  } elseif {[$box yMin] <= [$::die yMin]} {
    return south
  } elseif {[$box yMax] >= [$::die yMax]} {
    return north
  }
  return inside
}
proc pin_layer {bterm} {
  set boxes [[lindex [$bterm getBPins] 0] getBoxes]
  return [[[lindex $boxes 0] getTechLayer] getName]
}
proc pin_x {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
proc pin_y {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Count pins that break a rule, by pattern
proc pins_off {patterns rule} {
  set bad {}
  set seen 0
  foreach bterm [$::block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
      continue
    }
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        incr seen
        if {![uplevel 1 [list apply [list bterm $rule] $bterm]]} {
          lappend bad $name
        }
        break
      }
    }
  }
  return [list $seen $bad]
}

proc check_pins {name patterns rule} {
  lassign [uplevel 1 [list pins_off $patterns $rule]] seen bad
  check $name [expr {$seen > 0 && [llength $bad] == 0}] \
    "$seen pins of $patterns, [llength $bad] off[expr {[llength $bad] ? ", first [lindex $bad 0]" : ""}]"
}

# Every pin is placed
set unplaced [lmap bterm [$block getBTerms] {expr {[llength [$bterm getBPins]] && [[lindex [$bterm getBPins] 0] getPlacementStatus] ne "NONE" ? [continue] : [$bterm getName]}}]
check pins_placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] pins without a place"

# Signal layers of the level
set top_layer [expr {$level eq "oduxc_port" ? "M5" : "M7"}]
set top_routing [expr {[$tech findLayer $top_layer] ne "NULL" ? [[$tech findLayer $top_layer] getRoutingLevel] : 0}]
set high_pins [lmap bterm [$block getBTerms] {
  expr {[llength [$bterm getBPins]] && [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getRoutingLevel] > $top_routing ? [$bterm getName] : [continue]}
}]
check pin_layers [expr {[llength $high_pins] == 0}] "pins above $top_layer: [llength $high_pins]"

# Supply layers of the level
set supply_top 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        set supply_top [expr {max($supply_top, [$layer getRoutingLevel])}]
      }
    }
  }
}
set supply_limit [expr {$level eq "oduxc_port" ? 5 : 9}]
check supply_layers [expr {$supply_top == $supply_limit}] "top supply layer M$supply_top, planned M$supply_limit"

# Standard cells clear of every macro
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set inside 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMin] < [$keepout xMax] && [$keepout xMin] < [$box xMax] && [$box yMin] < [$keepout yMax] && [$keepout yMin] < [$box yMax]} {
      incr inside
      break
    }
  }
}
check keepouts [expr {$inside == 0}] "$inside standard cells over a macro"

if {$level eq "oduxc_port"} {
  # Starting utilization, from the floorplan database of the same run
  set target [setting PORT_UTILIZATION]
  check utilization_setting [expr {$target == 0.58}] "PORT_UTILIZATION $target, planned 0.58"
  set cell_area 0.0
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && ![string match input_* [$inst getName]]} {
      set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set utilization [expr {$cell_area / $core_area}]
  check utilization [expr {$utilization > 0.55 && $utilization < 0.75}] \
    [format "placed cells %.0f um2 over a core of %.0f um2, %.1f%% (starting target 58%%)" $cell_area $core_area [expr {100 * $utilization}]]

  # Height in whole row pairs, so that mirrored copies keep their rails
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows [expr {double([$core dy]) / $row_height}]
  check row_pairs [expr {abs($rows - 2 * round($rows / 2)) < 1e-6}] [format "core %.1f rows high" $rows]

  # Pin sides: ingress west, egress east, band interface south
  set centre [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
  check_pins ingress_west {rx_* rst_rx_n} {expr {[pin_edge $bterm] eq "west" && [pin_layer $bterm] eq "M4"}}
  check_pins egress_east {tx_*} {expr {[pin_edge $bterm] eq "east" && [pin_layer $bterm] eq "M4"}}
  check_pins writes_south_west {wr_*} {expr {[pin_edge $bterm] eq "south" && [pin_layer $bterm] eq "M5" && [pin_x $bterm] < $::centre}}
  check_pins reads_south_east {rd_*} {expr {[pin_edge $bterm] eq "south" && [pin_layer $bterm] eq "M5" && [pin_x $bterm] > $::centre}}
  check_pins centre_group {cal_* ring_* scan_* rst_core_n rst_ring_n} {expr {[pin_edge $bterm] eq "south" && abs([pin_x $bterm] - $::centre) <= 20.5}}
  check_pins clock_centre {core_clk} {expr {[pin_edge $bterm] eq "south" && abs([pin_x $bterm] - $::centre) <= 1.0}}
} else {
  # Partitions: even ones R0, odd ones MX, across the width
  set wrong {}
  set partitions 0
  foreach inst $macros {
    if {[regexp {^u_port(\d+)$} [$inst getName] -> port]} {
      incr partitions
      set want [expr {$port % 2 ? "MX" : "R0"}]
      if {[$inst getOrient] ne $want} {
        lappend wrong "[$inst getName] [$inst getOrient]"
      }
    }
  }
  check partition_orientation [expr {$partitions == 8 && [llength $wrong] == 0}] "$partitions partitions, wrong: $wrong"

  # Banks face their pair's pin channel, map pages theirs
  set wrong {}
  set banks 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
      continue
    }
    incr banks
    set name [$inst getName]
    set west_bank [regexp {gen_bank\\?\[0\\?\]|gen_page\\?\[0\\?\]} $name]
    set want [expr {$west_bank ? "MY" : "R0"}]
    if {[$inst getOrient] ne $want} {
      lappend wrong "$name [$inst getOrient]"
    }
  }
  check macro_orientation [expr {$banks == 18 && [llength $wrong] == 0}] "$banks SRAMs, wrong: [lrange $wrong 0 2]"

  # Channels between blocks and to the die edge at most 10 um; gaps of
  # 20 um and more are open band areas
  set wide {}
  foreach inst $macros {
    set box [$inst getBBox]
    set gaps [list [expr {[$box yMin] - [$die yMin]}] [expr {[$die yMax] - [$box yMax]}] \
      [expr {[$box xMin] - [$die xMin]}] [expr {[$die xMax] - [$box xMax]}]]
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax] && [$other_box yMin] >= [$box yMax]} {
        lappend gaps [expr {[$other_box yMin] - [$box yMax]}]
      }
      if {[$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax] && [$other_box xMin] >= [$box xMax]} {
        lappend gaps [expr {[$other_box xMin] - [$box xMax]}]
      }
    }
    foreach gap $gaps {
      if {$gap > 10 * $dbu && $gap < 20 * $dbu} {
        lappend wide [format "%s %.2f um" [$inst getName] [microns $gap]]
      }
    }
  }
  check channel_width [expr {[llength $wide] == 0}] "channels over 10 um: [llength $wide] [lrange $wide 0 1]"

  # Outline about 1 wide to 3.5 high
  set aspect [expr {double([$die dy]) / [$die dx]}]
  check outline [expr {$aspect > 3.3 && $aspect < 3.7}] [format "%.1f x %.1f um, aspect %.2f" [microns [$die dx]] [microns [$die dy]] $aspect]

  # Pin sides: each port beside its partition, clock and control south
  set centre [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
  foreach inst $macros {
    if {[regexp {^u_port(\d+)$} [$inst getName] -> port]} {
      set ::low [microns [[$inst getBBox] yMin]]
      set ::high [microns [[$inst getBBox] yMax]]
      check_pins ingress_west_$port [list rx${port}_* rst_rx${port}_n] {expr {[pin_edge $bterm] eq "west" && [pin_y $bterm] >= $::low && [pin_y $bterm] <= $::high}}
      check_pins egress_east_$port [list tx${port}_*] {expr {[pin_edge $bterm] eq "east" && [pin_y $bterm] >= $::low && [pin_y $bterm] <= $::high}}
    }
  }
  check_pins control_south {ring_* scan_* rst_core_n} {expr {[pin_edge $bterm] eq "south"}}
  check_pins clock_centre {core_clk} {expr {[pin_edge $bterm] eq "south" && abs([pin_x $bterm] - $::centre) <= 1.0}}
  # The ring reset enters on the west edge beside the band, between the
  # south bank row's bottom and the north bank row's top
  set band_boxes {}
  foreach inst $macros {
    if {![[$inst getMaster] isBlock] || [string match u_port* [$inst getName]]} {
      continue
    }
    lappend band_boxes [$inst getBBox]
  }
  set ::band_low [microns [tcl::mathfunc::min {*}[lmap box $band_boxes {$box yMin}]]]
  set ::band_high [microns [tcl::mathfunc::max {*}[lmap box $band_boxes {$box yMax}]]]
  check_pins ring_reset_west {rst_ring_n} {expr {[pin_edge $bterm] eq "west" && [pin_y $bterm] >= $::band_low && [pin_y $bterm] <= $::band_high}}
}

# Scan chains: trace each one from its input to its output
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set input [expr {[$cell findITerm CLK] ne "NULL" ? [$cell findITerm CLK] : [$cell findITerm A]}]
    set net [$input getNet]
  }
  return ""
}

# Take the chain limit from the stitch script, which cut the chains
set stitch_text [read [open flow/stitch.tcl]]
if {![regexp {set chain_limit (\d+)} $stitch_text -> limit]} {
  error "flow/stitch.tcl sets no chain_limit"
}
set chains 0
set longest 0
set broken {}
set mixed {}
set plain_flops 0
set own_outputs 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  # Walk back from the output through buffers and scan flops
  set net [$bterm getNet]
  set length 0
  set roots {}
  set end ""
  for {set step 0} {$step < 100000} {incr step} {
    if {[llength [$net getBTerms]] > 1 || [lsearch -exact [lmap b [$net getBTerms] {$b getName}] "scan_in\[$index\]"] >= 0} {
      set end input
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set end open
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match SDF* $master]} {
      incr length
      lappend roots [clock_root $cell]
      set net [[$cell findITerm SI] getNet]
    } elseif {[$driver getMTerm] ne "NULL" && [[$cell getMaster] isBlock]} {
      set end partition
      break
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      set end "at $master"
      break
    }
  }
  if {$end eq "partition"} {
    continue
  }
  incr own_outputs
  if {$end ne "input"} {
    lappend broken "scan_out\[$index\] ends $end"
    continue
  }
  incr chains
  set longest [expr {max($longest, $length)}]
  if {[llength [lsort -unique $roots]] > 1} {
    lappend mixed "scan_out\[$index\]"
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFH* $master]} {
    incr plain_flops
  }
}
set package [open rtl/oduxc_pkg.sv]
set package_text [read $package]
close $package
regexp {PORT_SCAN_CHAINS = (\d+);} $package_text -> port_chains
regexp {TOP_SCAN_CHAINS = (\d+);} $package_text -> top_chains
set planned [expr {$level eq "oduxc_port" ? $port_chains : $top_chains}]
check chains_traced [expr {$chains == $planned && [llength $broken] == 0}] "$chains chains of $planned traced, broken: [lrange $broken 0 2]"
check chain_length [expr {$longest > 0 && $longest <= $limit}] "longest chain $longest flops, limit $limit"
check chain_domains [expr {[llength $mixed] == 0}] "chains with more than one clock: [llength $mixed]"
check plain_flops [expr {$plain_flops == 0}] "flops left without scan: $plain_flops (synchronizers use DFFASRHQN)"

puts "check_floorplan: $passed passed, [llength $failures] failed"
if {[llength $failures]} {
  exit 1
}
