# Hand-off views of one level

# Take the session's kind: timing, sdc or link
set kind $::env(VIEWS_KIND)
set views $::env(VIEWS_OUT)
set level $::env(FLOW_LEVEL)

# Skip every input driver that an SDC sets
# write_timing_model counts the clock port's driving cell into every arc,
# so the timing views are written as if each input were driven ideally. The
# partition's SDC leaves its drivers out when ::timing_view is set, but the
# top's SDC always sets them, so the drivers are stopped at the command that
# applies them.
proc skip_input_drivers {} {
  set ::skipped_drivers 0
  foreach command {set_drive_cell_cmd set_drive_resistance_cmd} {
    rename ::sta::$command ::sta::views_kept_$command
    proc ::sta::$command {args} {
      incr ::skipped_drivers
    }
  }
}

# Run a read command and fail on names that match nothing
proc read_checked {command} {
  utl::teeStringBegin
  uplevel #0 $command
  set messages [utl::teeStringEnd]
  set misses [lsearch -all -inline -regexp [split $messages \n] {not found|no valid objects|matches nothing}]
  if {[llength $misses]} {
    error "$command: [llength $misses] names match nothing, first: [lindex $misses 0]"
  }
}

# Check that the session holds exactly one corner
proc check_one_corner {} {
  set scenes [sta::scenes]
  if {[llength $scenes] != 1} {
    error "[llength $scenes] corners loaded, one expected"
  }
}

if {$kind eq "timing" && $level eq "oduxc_port"} {
  # Run the partition's abstract stage into the views folder
  # The partition's views are the ones that the top was built and signed
  # off against, so the stage's own script writes them.
  set ::timing_view 1
  skip_input_drivers
  source flow/abstract.tcl
  check_one_corner
  puts "Input drivers skipped: $::skipped_drivers"
  puts "Wrote $views/${level}_$::env(FLOW_CORNER).lib"
  exit 0
}

if {$kind eq "timing"} {
  # Load the top at one corner, with its partitions and SRAMs by Liberty
  # platform.tcl takes the corner from FLOW_CORNER and uses corner as a
  # variable of its own.
  read_db $::env(FLOW_OUT)/final.odb
  source flow/platform.tcl
  apply_flow_settings
  check_one_corner
  set corner $::env(FLOW_CORNER)
  foreach cell {oduxc_port fakeram_256x128} {
    if {![llength [get_lib_cells */$cell]]} {
      error "no Liberty view of $cell at $corner"
    }
  }

  # Read parasitics and the functional constraints without input drivers
  set ::clock_tree_built 1
  set ::timing_view 1
  read_checked "read_spef $out/final.spef"
  skip_input_drivers
  read_checked "read_sdc constraints/$level.func.sdc"
  puts "Input drivers skipped: $::skipped_drivers"

  # Keep the scan arcs in the view
  # The chip holds scan_en itself, so the view keeps the arcs of both modes.
  unset_case_analysis [get_ports scan_en]

  write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
  puts "Wrote $views/${level}_$corner.lib"
  if {$corner ne "ss"} {
    exit 0
  }

  # Turn the M8 and M9 straps into supply pins
  # The top's grid is fed from bumps on M9 and has no supply pins of its
  # own. The straps become pins, and their wires and the vias up to them are
  # taken out of this session's copy (never written back), so that the
  # abstract's obstructions end at M7.
  set block [ord::get_db_block]
  set pin_layers {M8 M9}
  foreach {name type} {VDD POWER VSS GROUND} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no $name net in the top"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $net $name]
    }
    $bterm setSigType $type
    $bterm setIoType INOUT
    set shapes 0
    set removed 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {[[$via getTopLayer] getName] in $pin_layers} {
            odb::dbSBox_destroy $box
            incr removed
          }
          continue
        }
        set layer [$box getTechLayer]
        if {[$layer getName] ni $pin_layers} {
          continue
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $pin setPlacementStatus FIRM
        odb::dbSBox_destroy $box
        incr shapes
        incr removed
      }
    }
    if {$shapes == 0} {
      error "no $name strap on M8 or M9"
    }
    puts "$name: $shapes pin shapes on M8 and M9, $removed grid shapes taken out"
  }

  # Write the abstract with each occupied layer obstructed whole
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  puts "Wrote $views/$level.lef"
  exit 0
}

if {$kind eq "sdc"} {
  # Load the level at SS and FF, as sign-off does
  # The port budgets name the register nearest the mean clock arrival at
  # every corner, so both corners are loaded.
  set mode $::env(VIEWS_MODE)
  read_db $::env(FLOW_OUT)/final.odb
  source flow/platform.tcl
  apply_flow_settings
  read_checked "read_spef $out/final.spef"

  # Read the mode's constraints on the built tree and write them resolved
  set ::clock_tree_built 1
  read_checked "read_sdc constraints/$level.$mode.sdc"
  write_sdc -no_timestamp $views/$level.$mode.sdc
  puts "Wrote $views/$level.$mode.sdc"
  exit 0
}

if {$kind eq "link"} {
  # Link the netlist view at SS over the views of its cells
  # The top's partitions link to the partition's Liberty view, as the chip
  # will read them.
  set mode $::env(VIEWS_MODE)
  source flow/platform.tcl
  check_one_corner
  read_verilog $views/$level.v
  link_design $level
  set black_boxes {}
  set partitions 0
  set count 0
  foreach cell [get_cells *] {
    incr count
    set master [get_property $cell ref_name]
    if {$master eq "oduxc_port"} {
      incr partitions
    }
    set library_cell [get_property $cell liberty_cell]
    if {$library_cell eq "NULL" || $library_cell eq ""} {
      lappend black_boxes "[get_full_name $cell] ($master)"
    }
  }
  if {[llength $black_boxes]} {
    error "[llength $black_boxes] instances without a Liberty view, first [lrange $black_boxes 0 2]"
  }
  if {$level eq "oduxc" && $partitions != 8} {
    error "$partitions partition instances, 8 expected"
  }
  puts "Linked $level: $count instances, $partitions partitions, no black box"

  # Read the SPEF and the mode's SDC view onto it
  read_checked "read_spef $views/$level.spef"
  read_checked "read_sdc $views/$level.$mode.sdc"
  report_worst_slack -max
  report_worst_slack -min
  puts "Read $views/$level.spef and $views/$level.$mode.sdc"
  exit 0
}

error "VIEWS_KIND is $kind, not timing, sdc or link"
