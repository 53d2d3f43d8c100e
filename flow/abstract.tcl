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
}
