# Repair by threshold-voltage swap, for a routed database
#
# A cell that takes its twin of lower threshold keeps its outline, its pins
# and its footprint, so no cell moves and every wire stays valid: the swap
# needs no new route. Cells that drive a clock net are left alone, so that
# the tree keeps its balance, and so are flip-flops, latches and clock
# gates, whose faster clock-to-output would take hold margin from the paths
# that they launch.
#
# Setup (vt_swap_setup): every cell on a path whose setup slack is below
# the margin takes its twin one threshold lower, RVT to LVT first, and LVT
# to SLVT only once no RVT cell is left on a failing path, so that the
# SLVT share stays small (at most 28% of cells, by the specification).
# Each round times the design again, and the rounds of a tier stop when no
# path is below the margin or no cell is left to swap. A cell whose own
# hold slack is below the hold guard keeps its threshold, so that the swap
# opens no hold miss. The seventh pass's trial with the resizer's own swaps
# took the routed partition from -105.1 ps to -33.3 ps
# (runs/seventh-pass.rst); this swaps every cell of a failing path, which
# the resizer, judging one cell at a time, did not.
#
# Slew (vt_swap_slew): the driver of each pin over its slew limit takes its
# twin one threshold lower, whose stronger drive sharpens the edge.

set vt_swap_sequential {^(DFF|SDF|DHL|DLL|ICG|ASYNC)}

proc vt_swap_is_clock_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# The twin one tier lower, or NULL
# tiers: pairs of threshold suffixes, such as {R L}
proc vt_swap_twin {inst tiers} {
  set master [[$inst getMaster] getName]
  if {[regexp $::vt_swap_sequential $master]} {
    return NULL
  }
  foreach {from to} $tiers {
    if {[regexp "^(.*)_${from}\$" $master -> stem]} {
      return [[ord::get_db] findMaster ${stem}_$to]
    }
  }
  return NULL
}

# Worst hold slack at the instance's outputs, in the session's time unit
proc vt_swap_hold_slack {sta_inst} {
  set worst 1e30
  set iter [$sta_inst pin_iterator]
  while {[$iter has_next]} {
    set pin [$iter next]
    if {[$pin is_driver]} {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  $iter finish
  return $worst
}

proc vt_swap_apply {swaps} {
  set block [ord::get_db_block]
  dict for {name swap} $swaps {
    lassign $swap sta_inst twin
    set inst [$block findInst $name]
    replace_cell $sta_inst [$twin getName]
    if {[[$inst getMaster] getName] ne [$twin getName]} {
      error "VT swap: $name did not take [$twin getName]"
    }
  }
  # Time the design again from scratch: after replace_cell, the incremental
  # update left a vertex slack of -470.5 ps on a scan input whose only path
  # met setup by 774.9 ps (a trial on the eighth pass's final database).
  sta::delays_invalid
}

# Returns the number of cells swapped
# tiers: one {from to} pair a tier, taken in order, such as {{R L} {L SL}}
proc vt_swap_setup {margin_ps max_rounds {tiers {{R L}}} {hold_guard_ps 15}} {
  set total 0
  foreach tier $tiers {
    for {set round 1} {$round <= $max_rounds} {incr round} {
      set ends [find_timing_paths -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $margin_ps -sort_by_slack]
      set swaps {}
      set guarded 0
      foreach path_end $ends {
        foreach pin [[$path_end path] pins] {
          # A port's pin belongs to the top instance, which has no database twin
          if {[$pin is_top_level_port]} {
            continue
          }
          set sta_inst [$pin instance]
          set inst [sta::sta_to_db_inst $sta_inst]
          if {$inst eq "NULL"} {
            continue
          }
          set name [$inst getName]
          if {[dict exists $swaps $name]} {
            continue
          }
          set twin [vt_swap_twin $inst $tier]
          if {$twin eq "NULL" || [vt_swap_is_clock_driver $inst]} {
            continue
          }
          dict set swaps $name [list $sta_inst $twin]
        }
      }
      # Hold slack is asked only once the paths are read: a query of hold
      # slack starts a search that leaves the setup paths' objects invalid.
      foreach name [dict keys $swaps] {
        if {[vt_swap_hold_slack [lindex [dict get $swaps $name] 0]] < $hold_guard_ps} {
          dict unset swaps $name
          incr guarded
        }
      }
      puts "VT swap [join $tier " to "], round $round: [llength $ends] endpoints below $margin_ps ps, [dict size $swaps] cells to swap, $guarded kept for hold"
      if {[dict size $swaps] == 0} {
        break
      }
      vt_swap_apply $swaps
      incr total [dict size $swaps]
    }
  }
  return $total
}

# Pins over their slew limit, from the checks' report
proc vt_swap_slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

# Returns the number of drivers swapped
proc vt_swap_slew {max_rounds {tiers {R L L SL}}} {
  set total 0
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set violators [vt_swap_slew_violators]
    set swaps {}
    foreach name $violators {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set sta_inst [$driver instance]
        set inst [sta::sta_to_db_inst $sta_inst]
        if {$inst eq "NULL" || [dict exists $swaps [$inst getName]]} {
          continue
        }
        set twin [vt_swap_twin $inst $tiers]
        if {$twin eq "NULL" || [vt_swap_is_clock_driver $inst]} {
          continue
        }
        dict set swaps [$inst getName] [list $sta_inst $twin]
      }
    }
    puts "VT swap for slew, round $round: [llength $violators] pins over, [dict size $swaps] drivers to swap"
    if {[dict size $swaps] == 0} {
      break
    }
    vt_swap_apply $swaps
    incr total [dict size $swaps]
  }
  return $total
}

# Clock pin slew (vt_swap_clock_slew): the driver of each clock net with a
# register or gate clock pin over the limit, a tree buffer or a clock gate,
# takes its twin of next lower threshold. Its branch then arrives a few
# picoseconds earlier, which the clock reports measure.
# Returns the number of drivers swapped
proc vt_swap_clock_slew {limit_ps max_rounds {tiers {R L L SL}}} {
  set total 0
  set clock_pins [get_pins -hierarchical */CLK]
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set swaps {}
    set over 0
    foreach pin $clock_pins {
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $limit_ps} {
        continue
      }
      incr over
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set sta_inst [$driver instance]
        set inst [sta::sta_to_db_inst $sta_inst]
        if {$inst eq "NULL" || [dict exists $swaps [$inst getName]]} {
          continue
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|ICG|CKINV|HB)} $master]} {
          continue
        }
        foreach {from to} $tiers {
          if {[regexp "^(.*)_${from}\$" $master -> stem]} {
            set twin [[ord::get_db] findMaster ${stem}_$to]
            if {$twin ne "NULL"} {
              dict set swaps [$inst getName] [list $sta_inst $twin]
            }
            break
          }
        }
      }
    }
    puts "VT swap for clock pin slew, round $round: $over clock pins over $limit_ps ps, [dict size $swaps] drivers to swap"
    if {[dict size $swaps] == 0} {
      # Name the pins that no swap can mend
      foreach pin $clock_pins {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $limit_ps} {
          set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
          puts [format "  still over: %s %.1f ps, driver %s" [get_full_name $pin] $slew \
            [get_full_name $driver]]
        }
      }
      break
    }
    vt_swap_apply $swaps
    incr total [dict size $swaps]
  }
  return $total
}
