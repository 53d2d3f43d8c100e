# The partition's rx port registers against the rx_clk mean
#
# The sign-off clocks check holds every register on a port path within 5%
# of the period (100 ps for rx_clk) of the mean clock arrival over all of
# the clock's registers, at every corner, the mean that the constraints
# measure (at_mean_arrival). The tree stage builds the rx input branch
# (flow/balance_gates.tcl) 45 ps below the median of the registers'
# arrivals while padding is still under way, and the later rounds and the
# route move the main tree further: in the third closure's sign-off run the
# earliest rx port register stood 124.4 ps before the mean of 388.3 ps at
# SS (runs/tenth-pass-third-closure.rst).
#
# Here, on the routed database's extracted parasitics, the branch's root
# takes delay buffers at its output, one at a time, while each brings the
# rx port register farthest from the mean, at the worst corner loaded,
# nearer to it, until that register is within the aim. The change stage
# (flow/eco.tcl) runs it inside its incremental global route and routes the
# new nets with the rest; its hold repair then sees the new arrivals.
#
# Returns the number of buffers inserted.

proc rx_branch_ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Earliest and latest arrival of the rx port registers, and the clock's mean,
# by corner, in ps: {corner {earliest latest mean}}
proc rx_branch_window {port_pins} {
  lassign [::clock_arrival::measure rx_clk] name pins means
  if {![dict size $means]} {
    error "rx_branch: rx_clk has no propagated arrival"
  }
  set window {}
  dict for {corner mean} $means {
    set earliest 1e9
    set latest -1e9
    set found 0
    dict for {pin corners} $pins {
      if {![dict exists $port_pins [get_full_name $pin]] || ![dict exists $corners $corner]} {
        continue
      }
      set time [rx_branch_ps [dict get $corners $corner]]
      set earliest [expr {min($earliest, $time)}]
      set latest [expr {max($latest, $time)}]
      incr found
    }
    if {$found != [dict size $port_pins]} {
      error "rx_branch: $found of [dict size $port_pins] rx port registers have an arrival at $corner"
    }
    dict set window $corner [list $earliest $latest [rx_branch_ps $mean]]
  }
  return $window
}

proc rx_branch_delay {block aim_ps max_buffers buffer_cell} {
  set branch [$block findNet rx_clk_input]
  if {$branch eq "NULL"} {
    error "rx_branch: no net rx_clk_input, the tree stage's rx input branch"
  }
  # The registers on paths from the rx inputs, as the tree stage found them:
  # every register endpoint of a path from an rx input, clock gates aside
  set port_pins {}
  foreach path [find_timing_paths -from [get_ports rx_*] -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set inst [[get_property $path endpoint] instance]
    if {[string match ICG* [get_name [get_property $inst liberty_cell]]]} {
      continue
    }
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {$clock_pin ne ""} {
      dict set port_pins [get_full_name $clock_pin] 1
    }
  }
  if {![dict size $port_pins]} {
    error "rx_branch: no register on a path from the rx inputs"
  }
  # A buffer's delay at each corner: the last one measured, or a first
  # estimate (a BUFx4 at the branch's root took 44.7 ps at SS and 21.5 ps
  # at FF on the fifth closure's tree stage estimate)
  set step {slow 45.0 typical 30.0 fast 22.0}
  set inserted 0
  set before {}
  while 1 {
    set window [rx_branch_window $port_pins]
    set worst 0.0
    set worst_after 0.0
    dict for {corner values} $window {
      lassign $values earliest latest mean
      puts [format "rx_branch: %d buffers, %s: %d port registers %.1f to %.1f ps, rx_clk mean %.1f ps (%+.1f, %+.1f)" \
        $inserted $corner [dict size $port_pins] $earliest $latest $mean [expr {$earliest - $mean}] [expr {$latest - $mean}]]
      if {[dict exists $before $corner]} {
        dict set step $corner [expr {$earliest - [dict get $before $corner]}]
      }
      set delay [expr {[dict exists $step $corner] ? [dict get $step $corner] : 45.0}]
      set worst [expr {max($worst, $mean - $earliest, $latest - $mean)}]
      set worst_after [expr {max($worst_after, $mean - $earliest - $delay, $latest + $delay - $mean)}]
      dict set before $corner $earliest
    }
    # Another buffer goes in only while it brings the port registers'
    # farthest arrival from the mean, at the worst corner, nearer to it
    if {$worst <= $aim_ps || $inserted >= $max_buffers || $worst_after > $worst - 2.0} {
      puts [format "rx_branch: %d buffers; the farthest port register stands %.1f ps from the mean" $inserted $worst]
      break
    }
    set driver [[$branch getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $buffer_cell -net [$branch getName] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name rx_branch_pad_$inserted -net_name rx_branch_pad_net_$inserted
    # The new buffer drives the branch; the net from the root to it is a
    # clock net too
    set pad [[$branch getFirstOutput] getInst]
    [[$pad findITerm A] getNet] setSigType CLOCK
    $branch setSigType CLOCK
    incr inserted
  }
  return $inserted
}
