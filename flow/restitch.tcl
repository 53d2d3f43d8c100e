# Scan chains ordered by clock branch
#
# The place stage stitches each chain by location, before the tree exists.
# Neighbouring flops then often hang on different branches of the tree, and
# a scan link between branches is a hold path with no logic on it: 12,314 of
# the partition's first 13,214 hold buffers drove scan inputs. Once the
# tree is built, each chain keeps its flops, its domain, its scan_in and its
# scan_out, and its flops are ordered again by a walk that stays on a leaf
# net, and under a clock gate, unless that costs a longer link than a set
# penalty (flow/chain_order.py). A link inside one leaf shares the whole
# clock path and needs no hold buffer.
#
# Expects: block, out. Writes reports/restitch.rpt.

# The leaf net of a flop and the first clock gate above it ("free" if none)
proc restitch_clock_branch {inst} {
  set leaf [[$inst findITerm CLK] getNet]
  if {[info exists ::restitch_gate_of([$leaf getName])]} {
    return [list [$leaf getName] $::restitch_gate_of([$leaf getName])]
  }
  set net $leaf
  set gate free
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set driver_inst [$driver getInst]
    if {[string match ICG* [[$driver_inst getMaster] getName]]} {
      set gate [$driver_inst getName]
      break
    }
    set input [$driver_inst findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  set ::restitch_gate_of([$leaf getName]) $gate
  return [list [$leaf getName] $gate]
}

# The next stage of a chain from a net: the one scan input or scan output
# port it reaches through buffers, and the buffers passed
proc restitch_successor {net} {
  set found {}
  set buffers {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $current]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        if {[string match scan_in* [[$iterm getMTerm] getName]]} {
          lappend found [list block $inst $current]
        }
      } elseif {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $current]
      } elseif {[string match BUF* [$master getName]]} {
        lappend buffers $inst
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan chain branches at net [$net getName]: [llength $found] successors"
  }
  return [list [lindex $found 0] $buffers]
}

proc restitch_leaf_key {inst} {
  return [lindex [restitch_clock_branch $inst] 0]
}

# Manhattan length of a chain's links in um
proc restitch_length {insts} {
  set length 0
  set previous ""
  foreach inst $insts {
    lassign [$inst getLocation] x y
    if {$previous ne ""} {
      lassign $previous px py
      set length [expr {$length + abs($x - $px) + abs($y - $py)}]
    }
    set previous [list $x $y]
  }
  return [expr {$length / double([[$::block getTech] getDbUnitsPerMicron])}]
}

# Count the links between two flops of different leaves
proc restitch_leaf_changes {insts} {
  set changes 0
  set previous ""
  foreach inst $insts {
    set leaf [restitch_leaf_key $inst]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

# On the partition's tree (second full pass), ordering strictly by gate and
# leaf left 711 hold misses but made the links ten times longer (425 mm),
# strictly by leaf 1,746 misses and 259 mm; this walk left 2,046 misses,
# 351 of them by more than 20 ps, with 140 mm of links, against 42 mm and
# 70.9 ns of hold TNS before it (21.9 ns after).
set restitch_gate_penalty 20.0
set restitch_leaf_penalty 8.0
# At the top, the registers on the taps' free branches (each tap's enable
# register, the reset counter) are clocked about 450 ps before the padded
# band trees, and links from them into the band needed up to 240 ps of hold
# buffers at FF. They end their chains instead, so that every link into them
# runs from a later clock to an earlier one.
set restitch_last [expr {$level eq "oduxc" ? {--last-gate free} : {}}]
set restitch_report [open $out/reports/restitch.rpt w]
puts $restitch_report [format "%-6s %7s %8s %8s %10s %10s" chain flops "leaf ch" "leaf ch" "length um" "length um"]
puts $restitch_report [format "%-6s %7s %8s %8s %10s %10s" "" "" before after before after]
set restitch_totals {0 0 0 0.0 0.0}
set restitch_chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  # Walk the chain from its scan input
  set start_net [$bterm getNet]
  lassign [restitch_successor $start_net] step buffers
  if {[lindex $step 0] eq "block"} {
    # A partition's chain passes through this level untouched
    continue
  }
  # The scan_in port's own buffer stays
  set chain_buffers {}
  set members {}
  set first_net [lindex $step 2]
  while {[lindex $step 0] eq "flop"} {
    set inst [lindex $step 1]
    lappend members $inst
    lassign [restitch_successor [[$inst findITerm QN] getNet]] step buffers
    lappend chain_buffers {*}$buffers
  }
  if {[lindex $step 0] ne "port" || [[lindex $step 1] getName] ne "scan_out\[$index\]"} {
    error "chain $index does not end on scan_out\[$index\]"
  }
  set last_flop [lindex $members end]

  # Find the input that the last flop drives towards scan_out: the first
  # buffer's input, or the port itself
  set out_bterm [lindex $step 1]
  set end_net [$out_bterm getNet]
  set end_target $out_bterm
  # A buffer whose output also drives functional loads stays with them.
  while {1} {
    set driver [$end_net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    if {[llength [$end_net getITerms]] + [llength [$end_net getBTerms]] != 2} {
      break
    }
    set end_target [[$driver getInst] findITerm A]
    set end_net [$end_target getNet]
  }
  set source_net $end_net
  while {$source_net ne [[$last_flop findITerm QN] getNet]} {
    set driver [$source_net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "scan_out\[$index\] is not reached from its last flop by buffers alone"
    }
    set source_net [[[$driver getInst] findITerm A] getNet]
  }

  # Order the chain's flops by a walk that stays on a leaf, and on a gate,
  # while that costs less than the penalties in um
  set listing [open $out/reports/restitch_chain.txt w]
  set position 0
  foreach inst $members {
    lassign [$inst getLocation] x y
    lassign [restitch_clock_branch $inst] leaf gate
    puts $listing [format "%d %.3f %.3f %s %s" $position [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      [string map {" " _} $gate] [string map {" " _} $leaf]]
    incr position
  }
  close $listing
  exec python3 flow/chain_order.py $out/reports/restitch_chain.txt $out/reports/restitch_order.txt \
    --gate-penalty $restitch_gate_penalty --leaf-penalty $restitch_leaf_penalty {*}$restitch_last
  set ordered [lmap position [split [string trim [read [set handle [open $out/reports/restitch_order.txt]]]] "\n"] {
    lindex $members $position
  }]
  close $handle
  if {[llength $ordered] != [llength $members]} {
    error "chain $index lost flops in ordering"
  }

  # Take the old links apart, drop the buffers that only served them, and
  # join the flops in the new order
  foreach inst $members {
    [$inst findITerm SI] disconnect
  }
  $end_target disconnect
  set removed 1
  while {$removed} {
    set removed 0
    set kept {}
    foreach buffer $chain_buffers {
      set output [[$buffer findITerm Y] getNet]
      if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        set removed 1
      } else {
        lappend kept $buffer
      }
    }
    set chain_buffers $kept
  }
  set previous $first_net
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $end_target connect $previous

  set before [list [restitch_leaf_changes $members] [restitch_length $members]]
  set after [list [restitch_leaf_changes $ordered] [restitch_length $ordered]]
  puts $restitch_report [format "%-6d %7d %8d %8d %10.0f %10.0f" $index [llength $members] \
    [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]]
  set restitch_totals [list [expr {[lindex $restitch_totals 0] + [llength $members]}] \
    [expr {[lindex $restitch_totals 1] + [lindex $before 0]}] [expr {[lindex $restitch_totals 2] + [lindex $after 0]}] \
    [expr {[lindex $restitch_totals 3] + [lindex $before 1]}] [expr {[lindex $restitch_totals 4] + [lindex $after 1]}]]
  incr restitch_chains
}
puts $restitch_report [format "%-6s %7d %8d %8d %10.0f %10.0f" total {*}$restitch_totals]
close $restitch_report
if {$restitch_chains == 0} {
  error "no scan chain of this level was found to order"
}
puts "Scan chains ordered by clock branch: $restitch_chains chains, leaf changes [lindex $restitch_totals 1] -> [lindex $restitch_totals 2]"
