# Clock trunk stage report
#
# Run as: TRUNK_DB=build/oduxc/cts.odb [TRUNK_SPEF=...] TRUNK_CORNER=ss TRUNK_REPORT=out.rpt
#   openroad -no_init -exit scripts/trunk_stages.tcl

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "trunk_stages: $name is not set"
  }
  return $default
}

# Load the top at one corner
set database [setting TRUNK_DB]
set corner [setting TRUNK_CORNER ss]
set report [setting TRUNK_REPORT]
set corner_name [string toupper $corner]
set level oduxc
set ::env(FLOW_LEVEL) $level
set ::env(FLOW_OUT) build/$level
set ::env(FLOW_CORNER) $corner
set ::env(FLOW_VTS) "R L SL"
set ::env(FLOW_THREADS) 2
read_db $database
source flow/platform.tcl
apply_flow_settings
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc constraints/oduxc.func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(TRUNK_SPEF)] && $::env(TRUNK_SPEF) ne ""} {
  read_spef $::env(TRUNK_SPEF)
} else {
  set_wire_rc -clock -layer M7
  estimate_parasitics -placement
}
report_worst_slack -max

# Measure a net's wire by layer
# Routed wires are read from the global route's guides, which detailed
# routing follows; without guides the net's bounding box stands in.
proc net_wire {net} {
  set lengths {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set length [expr {max([$box dx], [$box dy]) / double($::dbu)}]
    dict incr lengths [[$guide getLayer] getName] [expr {int(round($length))}]
  }
  if {![dict size $lengths]} {
    set box [$net getTermBBox]
    dict set lengths hpwl [expr {int(round(([$box dx] + [$box dy]) / double($::dbu)))}]
  }
  return $lengths
}

# Late arrival of the edge that the port's rising edge becomes at a pin
proc edge_arrival {pin edge} {
  return [get_property [get_pins $pin] arrival_max_$edge]
}

# Walk from the port to every partition pin
set out [open $report w]
puts $out "Clock trunk stages at $corner_name on $database"
puts $out [format "%-28s %-24s %10s %10s %10s %10s  %s" stage cell x_um y_um in_ps out_ps "wire (um by layer)"]
set port_net [[$block findBTerm core_clk] getNet]
set worst 0.0
for {set port 0} {$port < 8} {incr port} {
  set pin [[$block findInst u_port$port] findITerm core_clk]
  set chain {}
  set net [$pin getNet]
  while {$net ne "NULL" && $net ne $port_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set chain [linsert $chain 0 [list $inst $net]]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  puts $out "-- partition $port"
  set edge rise
  foreach link $chain {
    lassign $link inst net
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
    lassign [$inst getLocation] x y
    set input_time [edge_arrival $name/$input $edge]
    if {[regexp {^(CKINV|INV)} $master]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    puts $out [format "%-28s %-24s %10.1f %10.1f %10.1f %10.1f  %s" $name $master [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}] $input_time [edge_arrival $name/$output $edge] [net_wire $net]]
  }
  set arrival [edge_arrival u_port$port/core_clk rise]
  set worst [expr {max($worst, $arrival)}]
  puts $out [format "%-28s %-24s %10s %10s %10.1f" u_port$port/core_clk pin "" "" $arrival]
}
puts $out [format "summary: latest partition pin arrival %.1f ps at %s" $worst $corner_name]
close $out
puts "trunk_stages: wrote $report"
