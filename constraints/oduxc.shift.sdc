# ODUXC slice top level, scan shift mode

# Clocks
# The tester shifts every chain at 100 MHz.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
foreach port [get_ports rx*_clk] {
  create_clock -name [get_name $port] -period 10000 $port
}
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift, with every clock gate forced open through its test enable
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
# The SRAM macros have only a typical view, so they take 10%.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Ingress on each port's rx_clk, egress on core_clk
foreach port [get_ports rx*_clk] {
  regexp {^rx(\d+)_clk$} [get_name $port] -> index
  set inputs [get_ports "rx${index}_valid rx${index}_sof rx${index}_chan* rx${index}_data*"]
  set_input_delay {*}[at_mean_arrival rx${index}_clk] -max 900 $inputs
  set_input_delay {*}[at_mean_arrival rx${index}_clk] -min 0 $inputs
}
set_output_delay {*}[at_mean_arrival core_clk] -max 470 [get_ports tx*]
set_output_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports tx*]

# Register ring on ring_clk
set_input_delay {*}[at_mean_arrival ring_clk] -max 4000 [get_ports ring_in_*]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports ring_in_*]
set_output_delay {*}[at_mean_arrival ring_clk] -max 4000 [get_ports ring_out_*]
set_output_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports ring_out_*]

# Scan ports, on the clock of their chain
# Chains are built per clock domain. The register or partition pin that a
# scan port meets is found through its buffers, and its clock pin is walked
# back through the tree to the clock port, whose name the clock shares.
proc scan_port_clock {port} {
  set input [expr {[get_property $port direction] eq "input"}]
  set net [get_nets -quiet [get_full_name $port]]
  while 1 {
    set next [get_pins -quiet -of_objects $net -filter [expr {$input ? "direction == input" : "direction == output"}]]
    if {[llength $next] != 1} {
      return ""
    }
    set pin [lindex $next 0]
    set arcs [expr {$input ? [get_timing_edges -from $pin] : [get_timing_edges -to $pin]}]
    set roles [lmap arc $arcs {$arc role}]
    set through [lsearch -exact $roles combinational]
    if {$through < 0} {
      break
    }
    set pin [expr {$input ? [[lindex $arcs $through] to_pin] : [[lindex $arcs $through] from_pin]}]
    set net [get_nets -quiet -of_objects $pin]
  }
  if {$input} {
    set arcs [get_timing_edges -to $pin]
    set roles [lmap arc $arcs {$arc role}]
  }
  set launch [lsearch -regexp $roles {^(setup|Reg Clk to Q)$}]
  if {$launch < 0} {
    return ""
  }
  set pin [[lindex $arcs $launch] from_pin]
  while 1 {
    set net [get_nets -quiet -of_objects $pin]
    set sources [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $sources]} {
      return [get_name [lindex $sources 0]]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set arcs [get_timing_edges -to $driver]
    if {![llength $arcs]} {
      return ""
    }
    set pin [[lindex $arcs 0] from_pin]
  }
}
foreach port [get_ports {scan_in* scan_out*}] {
  set clock [scan_port_clock $port]
  if {$clock eq ""} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set_input_delay {*}[at_mean_arrival $clock] -max 4000 $port
    set_input_delay {*}[at_mean_arrival $clock] -min 0 $port
  } else {
    set_output_delay {*}[at_mean_arrival $clock] -max 4000 $port
    set_output_delay {*}[at_mean_arrival $clock] -min 0 $port
  }
}

# Crossings between ring_clk and core_clk
# The top node's handshake and the partitions' pending flags cross through
# two-flop synchronizers, so the paths keep a bound of one core cycle and no
# hold check.
set_max_delay 940 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 940 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Asynchronous resets
# Each enters only the asserting side of its own synchronizers, at the top
# or in a partition, so its release is bounded and has no hold check.
set resets [get_ports rst_*]
set_max_delay 940 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

