# Repeaters on the routed database, for the last slew misses
#
# The swap stage's database (flow/swap.tcl) keeps a few pins over the
# 320 ps slew limit at SS, each at the end of a long wire: in the tenth
# pass, a BUFx16f drove one load 109 um away over about 240 um of routed
# M2 to M4 (42 fF, 9.1 kOhm extracted), and that load's 474 ps of slew
# also made the one setup miss (runs/tenth-pass.rst). Threshold swaps
# can't shorten a wire. Here each such net takes a repeater halfway
# between its driver and the far loads, only the new cells are placed,
# only the nets whose pins changed lose their wires, and the block is
# routed again around them; a threshold-swap round on the new parasitics
# ends the stage.
#
# The round follows the sign-off command's notes on closing (ECOs): start
# incremental global routing, edit, place with the old cells locked,
# destroy the changed nets' wires, end the incremental route, route in
# detail, fill.
#
# Not yet a stage of the Makefile. Run as: FLOW_LEVEL=oduxc_port
# FLOW_OUT=<folder with swap.odb and eco_rerouted.spef> FLOW_VTS='R L SL'
# FLOW_THREADS=4 FLOW_ECO_ITERATIONS=64 openroad -exit flow/fix.tcl

read_db $::env(FLOW_OUT)/swap.odb
source flow/platform.tcl
apply_flow_settings
set block [ord::get_db_block]
set sdc constraints/$level.func.sdc
set ::clock_tree_built 1
read_spef $out/eco_rerouted.spef
read_sdc $sdc
set top_layer [dict get {oduxc_port M5 oduxc M7} $level]
set_routing_layers -signal M2-$top_layer -clock [dict get {oduxc_port M4-M5 oduxc M6-M7} $level]
set_global_routing_layer_adjustment M2-$top_layer 0.1
set_global_routing_layer_adjustment M2 0.3
source flow/vt_swap.tcl

proc fix_report {label} {
  puts "== $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  report_check_types -max_slew -max_capacitance -max_fanout
}
set violators [vt_swap_slew_violators]
utl::teeFileBegin $out/reports/fix_timing.rpt
fix_report "swap stage's database"
utl::teeFileEnd

# Remember each instance, so that only new cells move
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) 1
}

remove_fillers
global_route -start_incremental

# One repeater a net, for the loads over the limit
# A clock net's repeater would move its branch's insertion, so clock nets
# are listed and left to the clock stages.
set buffer BUFx12f_ASAP7_75t_R
set dirty {}
set skipped {}
set count 0
set loads_of {}
foreach name $violators {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    lappend skipped "$name (a port)"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 0} {
    lappend skipped "$name (driven by a port, net [get_full_name $net])"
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
  set mx [expr {($dx + $lx) / 2000.0}]
  set my [expr {($dy + $ly) / 2000.0}]
  set db_net [sta::sta_to_db_net $net]
  dict set dirty [$db_net getName] $db_net
  insert_buffer -buffer_cell $buffer -net $net_name -load_pins $far \
    -location [list $mx $my] -buffer_name fix_rep_$count -net_name fix_net_$count
  puts "FIX: fix_rep_$count on $net_name, [llength $far] of [llength [get_pins -of_objects $net -filter {direction == input}]] loads, at ($mx, $my) um, driver at ([expr {$dx / 1000.0}], [expr {$dy / 1000.0}])"
  incr count
}
foreach item $skipped {
  puts "FIX: left $item"
}

# Place only the new cells
set moved {}
foreach inst [$block getInsts] {
  if {[info exists before([$inst getName])]} {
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
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set dirty [$net getName] $net
    }
  }
}
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "FIX: $count repeaters, [dict size $dirty] nets routed again"
global_route -end_incremental -congestion_report_file $out/reports/fix_congestion.rpt

# Fill and route the changed nets in detail
# The swap stage's SLVT cells need fillers of their own implant too.
set fillers {}
foreach vt $vts {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
detailed_route -output_drc $out/reports/fix_drc.rpt \
  -droute_end_iter $::env(FLOW_ECO_ITERATIONS) -verbose 1
write_db $out/fix_routed.odb

# Parasitics in a session of their own (flow/extract.tcl), then a swap
# round for setup and slew
exec env EXTRACT_DB=$out/fix_routed.odb EXTRACT_SPEF=$out/fix.spef \
  openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) flow/extract.tcl \
  > $out/logs/fix_extract.log 2>@1
read_spef $out/fix.spef
read_sdc $sdc
utl::teeFileAppendBegin $out/reports/fix_timing.rpt
fix_report "routed with the repeaters"
utl::teeFileEnd
set swapped [vt_swap_setup 5 6 {{R L} {L SL}}]
set slew_swapped [vt_swap_slew 3 {R L L SL}]
utl::teeFileAppendBegin $out/reports/fix_timing.rpt
puts "FIX: $swapped cells for setup, $slew_swapped drivers for slew"
fix_report "after the swap"
utl::teeFileEnd
write_db $out/fix.odb

source scripts/check_routed.tcl
check_routed $block $out/reports/fix_unrouted.rpt
