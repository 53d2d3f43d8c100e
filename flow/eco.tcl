# Engineering change on the routed database
#
# The routed database keeps its wires. Tie cells get one cell a load, slew
# and load limits and the last timing misses are repaired on the extracted
# parasitics, only the new and resized cells move, and only the nets whose
# pins changed are routed again.

read_db $::env(FLOW_OUT)/route.odb
source flow/platform.tcl
apply_flow_settings
set block [ord::get_db_block]
set sdc constraints/$level.func.sdc
set ::clock_tree_built 1
read_sdc $sdc
set top_layer [dict get {oduxc_port M5 oduxc M7} $level]
set_routing_layers -signal M2-$top_layer -clock [dict get {oduxc_port M4-M5 oduxc M6-M7} $level]
set_global_routing_layer_adjustment M2-$top_layer 0.1
set_global_routing_layer_adjustment M2 0.3

# Record each instance's cell and place before the change
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}
array set old_nets {}
foreach net [$block getNets] {
  set old_nets([$net getName]) 1
}

# Read the routed parasitics
# The kit's extraction rules have one corner, so the same SPEF serves SS
# and FF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco_routed.spef
file delete $level.totCap
read_spef $out/eco_routed.spef
read_sdc $sdc

proc eco_report {label} {
  puts "== $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  report_check_types -max_slew -max_capacitance -max_fanout
}
utl::teeFileBegin $out/reports/eco_timing.rpt
eco_report "routed, before the change"
utl::teeFileEnd

# Take out the fillers, and start incremental global routing
remove_fillers
global_route -start_incremental

# One tie cell a load
# Synthesis leaves one TIEHI and one TIELO a level, and their nets reached
# 102 loads in the partition and 149 across the top, with slews up to 5 ns.
foreach port {TIELOx1_ASAP7_75t_R/L TIEHIx1_ASAP7_75t_R/H} {
  repair_tie_fanout -separation 1 $port
}

# Slew, load and timing on the routed parasitics
# Nets that keep their wires keep their extracted parasitics; the resizer
# estimates the nets that it changes.
# No wire length limit here: splitting a routed net leaves its pieces
# without parasitics, and a trial with a 100 um limit split 6,440 routed
# nets at the top.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_gate_cloning \
  -max_utilization 90
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
# Free the delay cells for hold repair
# One HB4 cell gives about four buffers' delay, so the change stage adds
# fewer cells to a routed block.
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
if {[catch {repair_timing -hold -hold_margin 5 -max_utilization 90} message]} {
  puts "Hold repair stopped: $message"
}
set_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
read_sdc $sdc

# Place only the new and resized cells
# Cells that kept their cell and place are locked, so that their wires stay
# valid.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend moved $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Take off the wires of every net whose pins changed, and route them again
set dirty {}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set dirty [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {![info exists old_nets([$net getName])] && [$net getSigType] ni {POWER GROUND}} {
    dict set dirty [$net getName] $net
  }
}
set destroyed 0
dict for {name net} $dirty {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: [llength $moved] new or resized cells, [dict size $dirty] nets to route, $destroyed wires taken off"
global_route -end_incremental -congestion_report_file $out/reports/eco_congestion.rpt

set fillers {}
foreach vt {R L} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
detailed_route -output_drc $out/reports/eco_drc.rpt \
  -droute_end_iter $::env(FLOW_ECO_ITERATIONS) -verbose 1
global_connect
check_antennas -report_file $out/reports/eco_antennas.rpt
write_db $out/eco.odb
