# Repeaters on long routed nets, for slew
#
# Sourced by the change stage (flow/eco.tcl), ahead of its new route, and
# by the repeater stage (flow/fix.tcl). Each net with a load in the list
# 'violators' takes one BUFx12f repeater halfway between its driver and
# those loads' centre; the repeater drives the violating loads and every
# load nearer to them than to the driver. A clock net's repeater would move
# its branch's insertion, so clock nets are listed and left to the clock
# stages, except a clock net that a port drives: there a repeater at the
# port takes the loads in 'limit_violators' (those over the library's
# limit itself), since each load behind it takes the repeater's delay.
#
# The caller has started incremental global routing, and places the new
# cells afterwards. Returns a dictionary: count and port_count (repeaters),
# targets (x y of each repeater, in database units) and dirty (the changed
# nets, by name, as database nets).

proc slew_repeaters {label prefix limit_violators violators} {
  set buffer BUFx12f_ASAP7_75t_R
  set dirty {}
  set skipped {}
  set count 0
  set loads_of {}
  set port_loads_of {}
  set targets {}
  foreach name $violators {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      lappend skipped "$name (a port)"
      continue
    }
    # A driver's own pin over the limit moves nothing: its loads over the
    # limit are listed themselves
    if {[get_property $pin direction] eq "output"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 0} {
      set db_net [sta::sta_to_db_net $net]
      if {[$db_net getSigType] eq "CLOCK" && [llength [$db_net getBTerms]] == 1} {
        # Only a clock load over the limit itself moves behind the port's
        # repeater, since each one there takes the repeater's delay
        if {$name in $limit_violators} {
          dict lappend port_loads_of [get_full_name $net] $name
        } else {
          lappend skipped "$name (a clock load of port net [get_full_name $net], under the limit)"
        }
      } else {
        lappend skipped "$name (driven by a port, net [get_full_name $net])"
      }
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "CLOCK" || [vt_swap_is_clock_driver [sta::sta_to_db_inst [[lindex $drivers 0] instance]]]} {
      lappend skipped "$name (clock net [get_full_name $net])"
      continue
    }
    dict lappend loads_of [get_full_name $net] $name
  }
  dict for {net_name load_names} $loads_of {
    set net [get_nets $net_name]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    set driver_inst [sta::sta_to_db_inst [$driver instance]]
    set dbox [$driver_inst getBBox]
    set dx [expr {([$dbox xMin] + [$dbox xMax]) / 2}]
    set dy [expr {([$dbox yMin] + [$dbox yMax]) / 2}]
    # The repeater takes the violating loads and every load nearer to them
    # than to the driver, at the midpoint between the driver and the
    # violating loads' centre
    set lx 0
    set ly 0
    foreach name $load_names {
      set box [[sta::sta_to_db_inst [[get_pins $name] instance]] getBBox]
      set lx [expr {$lx + ([$box xMin] + [$box xMax]) / 2}]
      set ly [expr {$ly + ([$box yMin] + [$box yMax]) / 2}]
    }
    set lx [expr {$lx / [llength $load_names]}]
    set ly [expr {$ly / [llength $load_names]}]
    set far {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set box [[sta::sta_to_db_inst [$load instance]] getBBox]
      set px [expr {([$box xMin] + [$box xMax]) / 2}]
      set py [expr {([$box yMin] + [$box yMax]) / 2}]
      if {abs($px - $lx) + abs($py - $ly) < abs($px - $dx) + abs($py - $dy)} {
        lappend far $load
      }
    }
    if {![llength $far]} {
      lappend skipped "$net_name (no load nearer to the listed loads than to the driver)"
      continue
    }
    set mx [expr {($dx + $lx) / 2000.0}]
    set my [expr {($dy + $ly) / 2000.0}]
    lappend targets [expr {round($mx * 1000)}] [expr {round($my * 1000)}]
    set db_net [sta::sta_to_db_net $net]
    dict set dirty [$db_net getName] $db_net
    insert_buffer -buffer_cell $buffer -net $net_name -load_pins $far \
      -location [list $mx $my] -buffer_name ${prefix}_rep_$count -net_name ${prefix}_net_$count
    puts "$label: ${prefix}_rep_$count on $net_name, [llength $far] of [llength [get_pins -of_objects $net -filter {direction == input}]] loads, at ($mx, $my) um, driver at ([expr {$dx / 1000.0}], [expr {$dy / 1000.0}])"
    incr count
  }
  # A repeater at the port, for the port's far loads only
  set clock_buffer BUFx12f_ASAP7_75t_L
  set port_count 0
  set port_repeaters {}
  dict for {net_name load_names} $port_loads_of {
    set db_net [sta::sta_to_db_net [get_nets $net_name]]
    set port_box [[lindex [[lindex [$db_net getBTerms] 0] getBPins] 0] getBBox]
    # The target is the port's nearest load, such as its input buffer, inside
    # the core
    set px [$port_box xMax]
    set py [$port_box yMin]
    set best {}
    foreach iterm [$db_net getITerms] {
      set box [[$iterm getInst] getBBox]
      set distance [expr {abs([$box xMin] - $px) + abs([$box yMin] - $py)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance [$box xMax] [$box yMin]]
      }
    }
    lassign $best distance tx ty
    set mx [expr {$tx / 1000.0}]
    set my [expr {$ty / 1000.0}]
    lappend targets $tx $ty
    dict set dirty [$db_net getName] $db_net
    insert_buffer -buffer_cell $clock_buffer -net $net_name -load_pins [get_pins $load_names] \
      -location [list $mx $my] -buffer_name ${prefix}_port_rep_$port_count -net_name ${prefix}_port_net_$port_count
    # With one load pin the command names the new buffer and net itself
    set new_net [sta::sta_to_db_net [get_nets -of_objects [get_pins [lindex $load_names 0]]]]
    $new_net setSigType CLOCK
    set new_buffer [[$new_net getFirstOutput] getInst]
    lappend port_repeaters $new_buffer
    puts "$label: [$new_buffer getName] on $net_name for [join $load_names], at ($mx, $my) um, driving [$new_net getName]"
    incr port_count
  }
  foreach item $skipped {
    puts "$label: left $item"
  }

  return [dict create count $count port_count $port_count targets $targets dirty $dirty]
}
