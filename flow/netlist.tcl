# Netlist queries and reports

# Walk back from a clock net through buffers, inverters and clock gates to
# the input port that drives it, and tell whether a gate was passed
proc clock_source {net} {
  set gated 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gated]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[$inst findITerm A] ne "NULL"} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [list unknown $gated]
}

# Group flops by clock source: {source {kind {instances}}}, where kind is
# scan, plain or async and gated counts those behind a clock gate
proc flop_domains {block} {
  array set members {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      set kind scan
    } elseif {[string match DFFASR* $master]} {
      set kind async
    } elseif {[string match DFF* $master]} {
      set kind plain
    } else {
      continue
    }
    lassign [clock_source [[$inst findITerm CLK] getNet]] source gated
    lappend members($source,$kind) $inst
    if {$gated} {
      lappend members($source,gated) $inst
    }
  }
  set domains {}
  foreach key [lsort [array names members]] {
    lassign [split $key ,] source kind
    dict set domains $source $kind $members($key)
  }
  return $domains
}

# Write flop counts by domain and the share behind clock gates
proc report_domains {block file} {
  set report [open $file w]
  puts $report [format "%-12s %8s %8s %8s %8s %8s %7s" domain flops plain scan async gated share]
  dict for {source entry} [flop_domains $block] {
    set counts {}
    foreach kind {plain scan async gated} {
      dict set counts $kind [expr {[dict exists $entry $kind] ? [llength [dict get $entry $kind]] : 0}]
    }
    set flops [expr {[dict get $counts plain] + [dict get $counts scan] + [dict get $counts async]}]
    puts $report [format "%-12s %8d %8d %8d %8d %8d %6.1f%%" $source $flops \
      {*}[dict values $counts] [expr {100.0 * [dict get $counts gated] / $flops}]]
  }
  close $report
}

# Write cell count and area by master class
proc report_cells {block file} {
  set report [open $file w]
  set count 0
  set area 0.0
  set by_vt {}
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set area [expr {$area + $cell_area}]
    incr count
    if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt]} {
      dict incr by_vt $vt
    } else {
      dict incr by_vt [$master getName]
    }
  }
  puts $report [format "cells %d" $count]
  puts $report [format "area_um2 %.1f" $area]
  dict for {vt number} $by_vt {
    puts $report [format "cells_%s %d (%.1f%%)" $vt $number [expr {100.0 * $number / $count}]]
  }
  close $report
}

# Remove tie cells whose output drives nothing
proc remove_idle_ties {block} {
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}
