# Local clock gates as leaves

# Gate a leaf cluster of registers each
# Every local gate becomes a leaf of its clock's tree: a gate whose
# registers exceed one leaf cluster or spread beyond it is copied once a
# cluster, each copy placed at its registers and sized for its load. No gate
# then roots a tree of its own, so its registers arrive one gate delay after
# the tree's leaves (CH-9).
# A cluster's span is 40 um (half perimeter): at 20 um the partition's gates,
# whose registers lie along their datapaths, split into 7,340 copies, most
# of one to four registers, and at 40 um into 3,907, most of eight.
set split_cluster_size 16
set split_cluster_span_um 40
# Size a copy for its estimated load: 0.6 fF a clock pin and 0.27 fF a um
# of half perimeter (a Steiner wire of 1.5 times it on M2 and M3), so that
# the clock pin slew stays under 60 ps at TT.
set split_gate_sizes {8 ICGx2_ASAP7_75t_R 14 ICGx3_ASAP7_75t_R 20 ICGx4_ASAP7_75t_R 1e9 ICGx5_ASAP7_75t_R}

proc split_center {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Cut a group of loads along its longer side until each part fits a cluster
proc split_cluster {loads} {
  global split_cluster_size split_cluster_span_um dbu
  set points [lmap load $loads {list $load {*}[split_center $load]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $loads]
  if {$count <= $split_cluster_size && ($width + $height) <= $split_cluster_span_um * $dbu} {
    return [list $loads]
  }
  set parts [expr {max(2, int(ceil(double($count) / $split_cluster_size)))}]
  set parts [expr {min($parts, $count)}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set groups {}
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    set members [lmap point [lrange $sorted $first $last] {lindex $point 0}]
    lappend groups {*}[split_cluster $members]
  }
  return $groups
}

proc split_gate_master {loads} {
  global split_gate_sizes dbu
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [split_center $load] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set load_ff [expr {0.6 * [llength $loads] + 0.27 * $span}]
  foreach {limit name} $split_gate_sizes {
    if {$load_ff <= $limit} {
      break
    }
  }
  [ord::get_db] findMaster $name
}

# Copy each gate once a cluster
set split_gates 0
set split_copies 0
set split_hist {}
set split_sizes {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    continue
  }
  set groups [split_cluster $loads]
  incr split_gates
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set copy $gate
      set net $gated
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_leaf$index]
      set net [odb::dbNet_create $block [$gated getName]_leaf$index]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $net
      foreach load $group {
        $load disconnect
        $load connect $net
      }
      incr split_copies
    }
    $copy swapMaster [split_gate_master $group]
    set centers [lmap load $group {split_center $load}]
    set x [expr {[tcl::mathop::+ {*}[lmap center $centers {lindex $center 0}]] / [llength $centers]}]
    set y [expr {[tcl::mathop::+ {*}[lmap center $centers {lindex $center 1}]] / [llength $centers]}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    dict incr split_hist [llength $group]
    dict incr split_sizes [[$copy getMaster] getName]
    incr index
  }
}
puts "Local gates: $split_gates, copies added: $split_copies"
puts "Registers a gate: [lsort -integer -stride 2 -index 0 $split_hist]"
puts "Gate sizes: [lsort -stride 2 -index 0 $split_sizes]"
detailed_placement
