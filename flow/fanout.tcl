# Buffer trees for static and reset inputs

# Find the net that an input port drives, behind its port buffer
proc port_net {name} {
  set net [[$::block findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# Build a tree of buffers below a net, by grid clusters of its loads
# Each level groups the loads of the level below into tiles of about
# max_fanout loads, and puts one buffer at the centre of each tile's loads.
proc buffer_tree {net master_name max_fanout} {
  set master [[ord::get_db] findMaster $master_name]
  set name [string map {[ _ ] _ \\ {}} [$net getName]]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend loads [list $iterm $x $y]
  }
  set level 0
  set added 0
  while {[llength $loads] > $max_fanout} {
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set x_low [tcl::mathfunc::min {*}$xs]
    set y_low [tcl::mathfunc::min {*}$ys]
    set width [expr {max([tcl::mathfunc::max {*}$xs] - $x_low, 1)}]
    set height [expr {max([tcl::mathfunc::max {*}$ys] - $y_low, 1)}]
    set tiles [expr {int(ceil(double([llength $loads]) / $max_fanout))}]
    set columns [expr {max(1, int(round(sqrt($tiles * double($width) / $height))))}]
    set rows [expr {max(1, int(ceil(double($tiles) / $columns)))}]
    array unset groups
    foreach load $loads {
      lassign $load iterm x y
      set column [expr {min($columns - 1, int(double($x - $x_low) / $width * $columns))}]
      set row [expr {min($rows - 1, int(double($y - $y_low) / $height * $rows))}]
      lappend groups($column,$row) $load
    }
    set next {}
    foreach tile [array names groups] {
      set members $groups($tile)
      set x [expr {round([tcl::mathop::+ {*}[lmap load $members {lindex $load 1}]] / double([llength $members]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap load $members {lindex $load 2}]] / double([llength $members]))}]
      set buffer [odb::dbInst_create $::block $master ${name}_tree_${level}_$added]
      set output [odb::dbNet_create $::block ${name}_tree_${level}_${added}_out]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      foreach load $members {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm Y] connect $output
      [$buffer findITerm A] connect $net
      lappend next [list [$buffer findITerm A] $x $y]
      incr added
    }
    set loads $next
    incr level
  }
  puts "Buffer tree on [$net getName]: $added buffers in $level levels"
  return $added
}
