# Final database, netlist and parasitics

# The stage starts from the database that FLOW_FINAL_FROM names: the routed
# one, or the change stage's.
read_db $::env(FLOW_OUT)/$::env(FLOW_FINAL_FROM).odb
source flow/platform.tcl
apply_flow_settings
source flow/netlist.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set sdc constraints/$level.func.sdc
set ::clock_tree_built 1
read_sdc $sdc

# Write the layout views
# The DEF sits beside the KLayout technology file, whose LEF paths count from
# the DEF's folder.
global_connect
write_db $out/final.odb
write_def $out/final.def
set physical {}
foreach lib [$::db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog $out/final.v -remove_cells $physical

# Extract and read the parasitics
# The kit's extraction rules have one corner, so the same SPEF serves SS,
# TT and FF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
file delete $level.totCap
read_spef $out/final.spef
read_sdc $sdc

# Report the routed timing
report_cells $block $out/reports/final_cells.rpt
utl::teeFileBegin $out/reports/final_timing.rpt
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach {scene delay count} {slow max 10 fast max 3 slow min 3 fast min 10} {
  puts "== $scene corner, $delay paths"
  report_checks -path_delay $delay -scenes $scene -group_path_count $count \
    -fields {slew capacitance fanout} -digits 1
}
utl::teeFileEnd
