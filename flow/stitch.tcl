# Scan chains by clock domain and location

# The partition's 16 core_clk chains hold about 2,930 flops each since the
# ingress store, 29 us of shift at 100 MHz.
set chain_limit 3200

# Find the chains of this level: scan outputs that are still tied low,
# with the scan inputs of the same index
# At the top, the partitions' chains pass through and are left alone.
proc tied_output {bterm} {
  set driver [[$bterm getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return [expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
}
set scan_inputs {}
set scan_outputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index] && [tied_output $bterm]} {
    dict set scan_outputs $index $bterm
    dict set scan_inputs $index [$block findBTerm "scan_in\[$index\]"]
  }
}
set scan_outputs [lsort -integer -stride 2 -index 0 $scan_outputs]
set scan_inputs [lsort -integer -stride 2 -index 0 $scan_inputs]
set chain_count [dict size $scan_outputs]

# Share the chains among the clock domains as the flow settings fix them
source flow/scan_chains.tcl
set share [dict get $scan_chain_share $level]
set found [flop_domains $block]
set domains {}
dict for {source chains} $share {
  set flops [expr {[dict exists $found $source scan] ? [dict get $found $source scan] : {}}]
  if {[llength $flops] > $chains * $chain_limit} {
    error "$source has [llength $flops] scan flops, more than $chains chains of $chain_limit"
  }
  dict set domains $source flops $flops
  dict set domains $source chains $chains
}
dict for {source entry} $found {
  if {[dict exists $entry scan] && ![dict exists $share $source]} {
    error "scan flops of $source have no chains in flow/scan_chains.tcl"
  }
}
set assigned [tcl::mathop::+ {*}[dict values $share]]
if {$assigned != $chain_count} {
  error "flow/scan_chains.tcl shares $assigned chains, and the design has $chain_count scan outputs"
}

# Follow scan_in through the buffer that buffer_ports put on it
proc buffered_input_net {net} {
  set loads [$net getITerms]
  while {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    set loads [$net getITerms]
  }
  return $net
}

# Order each domain's flops in a serpentine over bands of eight rows and cut
# it into chains of equal length
# Global placement leaves every flop at its own height, so a serpentine over
# exact heights sorts by y alone, and links crossed the partition (162 um at
# the median) and took four slew buffers each. SDFHx1 has only QN, so every
# stage inverts the shifted data.
set band_height [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set report [open $out/reports/chains.rpt w]
puts $report [format "%-6s %-10s %7s  %s" chain domain flops "first / last"]
set indexes [dict keys $scan_outputs]
set next_chain 0
dict for {source entry} $domains {
  set placed {}
  foreach inst [dict get $entry flops] {
    lassign [$inst getLocation] x y
    lappend placed [list $inst $x [expr {$y / $band_height}]]
  }
  set ordered {}
  set row {}
  set row_y ""
  set reverse 0
  foreach item [lsort -integer -index 2 [lsort -integer -index 1 $placed]] {
    if {$row_y ne "" && [lindex $item 2] != $row_y} {
      lappend ordered {*}[expr {$reverse ? [lreverse $row] : $row}]
      set reverse [expr {!$reverse}]
      set row {}
    }
    set row_y [lindex $item 2]
    lappend row [lindex $item 0]
  }
  lappend ordered {*}[expr {$reverse ? [lreverse $row] : $row}]

  set chains [dict get $entry chains]
  set total [llength $ordered]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set index [lindex $indexes $next_chain]
    incr next_chain
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set members [lrange $ordered $first $last]

    # Join scan_in to the first flop and each flop to the next
    set previous [buffered_input_net [[dict get $scan_inputs $index] getNet]]
    foreach inst $members {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }

    # Move scan_out, or the input of its port buffer, from the tie to the
    # last flop
    set target [dict get $scan_outputs $index]
    set net [$target getNet]
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set target [[$driver getInst] findITerm A]
      set net [$target getNet]
      set driver [$net getFirstOutput]
    }
    $target disconnect
    $target connect $previous
    puts $report [format "%-6d %-10s %7d  %s / %s" $index $source [llength $members] \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
  }
}
puts $report "Chains invert at every stage: SDFHx1 shifts SI to QN."
close $report
remove_idle_ties $block
