# Detailed route of the change stage
#
# Sourced at the end of flow/eco.tcl. Run alone, it starts from the
# database that flow/eco.tcl saved before its detailed route, whose nets
# keep their global route guides. After the route, the new wires are
# extracted and a second threshold-swap round repairs the setup and slew
# that the new route moved, again with no cell moved.

if {![info exists block]} {
  read_db $::env(FLOW_OUT)/eco_placed.odb
  source flow/platform.tcl
  apply_flow_settings
  set block [ord::get_db_block]
  set top_layer [dict get {oduxc_port M5 oduxc M7} $level]
  set_routing_layers -signal M2-$top_layer -clock [dict get {oduxc_port M4-M5 oduxc M6-M7} $level]
}

# Fill the rows, then route in detail
# Each threshold voltage's cells need fillers of their own implant.
set fillers {}
foreach vt {R L} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
detailed_route -output_drc $out/reports/eco_drc.rpt \
  -droute_end_iter $::env(FLOW_ECO_ITERATIONS) -verbose 1
check_antennas -report_file $out/reports/eco_antennas.rpt

# The routed database, with the router's patch wires
write_db $out/eco_routed.odb

# Setup and slew on the new route's parasitics, by threshold swap alone
# The parasitics are extracted in a session of their own (flow/extract.tcl),
# since extraction drops the patch wires from the database in memory.
set sdc constraints/$level.func.sdc
set ::clock_tree_built 1
exec env EXTRACT_DB=$out/eco_routed.odb EXTRACT_SPEF=$out/eco_rerouted.spef \
  openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) flow/extract.tcl \
  > $out/logs/eco_extract.log 2>@1
read_spef $out/eco_rerouted.spef
read_sdc $sdc
if {![llength [info procs eco_report]]} {
  proc eco_report {label} {
    puts "== $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns -max
    report_tns -min
    report_check_types -max_slew -max_capacitance -max_fanout
  }
}
utl::teeFileAppendBegin $out/reports/eco_timing.rpt
eco_report "routed again"
utl::teeFileEnd
source flow/vt_swap.tcl
set swapped [vt_swap_setup 5 6 {{R L}}]
set slew_swapped [vt_swap_slew 3 {R L}]
utl::teeFileAppendBegin $out/reports/eco_timing.rpt
puts "ECO: $swapped more cells took a twin of lower threshold for setup, $slew_swapped drivers for slew"
eco_report "routed again, after the second threshold swap"
utl::teeFileEnd
write_db $out/eco.odb

# Fail the stage on a net that detailed routing left without wires
source scripts/check_routed.tcl
check_routed $block $out/reports/eco_unrouted.rpt
