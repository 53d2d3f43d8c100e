# Partition abstract and timing view

read_db $::env(FLOW_OUT)/$::env(FLOW_ABSTRACT_FROM).odb
source flow/platform.tcl
apply_flow_settings

# Read the constraints without input drivers, which the top adds itself
set timing_view 1
if {$::env(FLOW_ABSTRACT_FROM) eq "final"} {
  read_spef $out/final.spef
} else {
  estimate_parasitics -placement
}
if {$::env(FLOW_ABSTRACT_FROM) in {cts final}} {
  set ::clock_tree_built 1
}
read_sdc constraints/$level.func.sdc

# Time the scan path too
# The top holds scan_en itself, so the view keeps the arcs of both modes.
unset_case_analysis [get_ports scan_en]

# Give the ring and rx resets a check in the view
# They reach only the partition's own synchronizers, and the top bounds its
# share of the path to these pins, which needs a check to end on.
set_input_delay 0 -clock ring_clk [get_ports rst_ring_n]
set_input_delay 0 -clock rx_clk [get_ports rst_rx_n]

# Write this session's one corner, and the LEF once
set corner $::env(FLOW_CORNER)
write_timing_model -library_name ${level}_$corner $port_views/${level}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $port_views/$level.lef

  # Write the mean SS arrival of core_clk at the partition's registers
  # The top pads its band's register trees to the partition taps' arrival
  # plus this insertion.
  source flow/netlist.tcl
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *DF* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {[$clock getNet] eq "NULL" || [lindex [clock_source [$clock getNet]] 0] ne "core_clk"} {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "no clock arrival at [$inst getName]/CLK"
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "no core_clk register found for the latency file"
  }
  set handle [open $port_views/${level}_latency.txt w]
  puts $handle [format %.1f [expr {$sum / $count}]]
  close $handle
  puts [format "Mean core_clk register arrival at SS: %.1f ps over %d registers" [expr {$sum / $count}] $count]
}
