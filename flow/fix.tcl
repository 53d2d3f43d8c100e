# Repeaters on the routed database, for the last slew misses
#
# The swap stage's database (flow/swap.tcl) keeps a few pins over the
# 320 ps slew limit at SS, each at the end of a long wire: in the tenth
# pass, a BUFx16f drove one load 109 um away over about 240 um of routed
# M2 to M4 (42 fF, 9.1 kOhm extracted), and that load's 474 ps of slew
# also made the one setup miss (runs/tenth-pass.rst). Threshold swaps
# can't shorten a wire. Here each such net takes a repeater halfway
# between its driver and the far loads, and only the new cells are
# placed. Then every signal wire is taken off and the block is routed
# again inside its guides, as in the change stage (flow/eco.tcl); a
# threshold-swap round on the new parasitics ends the stage. The change
# stage places the same repeaters ahead of its own route, from the first
# route's parasitics, so this stage routes again only where the change
# stage's new route left such a net; with none, it keeps the swap stage's
# database as it is.
#
# A clock root buffer that an input port drives over a long wire (the
# partition's clkbuf_0_rx_clk, 110 um from the rx_clk port, which the
# timing constraints drive with a BUFx2) takes a repeater at the port.
#
# The round follows the sign-off command's notes on closing (ECOs): start
# incremental global routing, edit, place with the old cells locked, end
# the incremental route, take the wires off, fill, route in detail. Only
# the fillers around each new cell are taken out.
#
# Stage 'fix' of the Makefile (make fix-port), between the swap and final
# stages; FINAL_FROM := fix puts it into the chain. Run alone as:
# FLOW_LEVEL=oduxc_port FLOW_OUT=<folder with swap.odb and
# eco_rerouted.spef> FLOW_VTS='R L SL' FLOW_THREADS=4
# FLOW_ECO_ITERATIONS=64 openroad -exit flow/fix.tcl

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
# The pins over the limit, and those within 20 ps of it
# The whole block is routed again below, which moves wires: on the tenth
# pass's database 7 pins were over the 320 ps limit and 23 more within
# 20 ps of it (5 of them within 5 ps), on 12 nets in all. A net close to
# the limit on one route can cross it on the next, so those nets take a
# repeater too. The library's limit is 320 ps.
set limit_violators [vt_swap_slew_violators]
set_max_transition 300 [current_design]
set violators [vt_swap_slew_violators]
set_max_transition 320 [current_design]
utl::teeFileBegin $out/reports/fix_timing.rpt
fix_report "swap stage's database"
utl::teeFileEnd

# Remember each instance, so that only new cells move
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) 1
}

global_route -start_incremental

# One repeater a net, for the loads over the limit (flow/repeaters.tcl)
source flow/repeaters.tcl
set placed [slew_repeaters FIX fix $limit_violators $violators]
set count [dict get $placed count]
set port_count [dict get $placed port_count]
set targets [dict get $placed targets]
set dirty [dict get $placed dirty]

# With no repeater to place, a new route would only route the same guides
# again: the swap stage's database, its wires and its parasitics stand as
# they are, and the stage ends here. The change stage places its own
# repeaters ahead of its route (flow/eco.tcl), so this is the usual case.
if {$count == 0 && $port_count == 0} {
  global_route -end_incremental
  utl::teeFileAppendBegin $out/reports/fix_timing.rpt
  puts "FIX: no net to repeat; the swap stage's database stands, with no new route"
  utl::teeFileEnd
  write_db $out/fix.odb
  source scripts/check_routed.tcl
  check_routed $block $out/reports/fix_unrouted.rpt
  exit
}

# Take out the fillers around each new cell's target only
proc fix_clear_fillers {block targets window_x window_y} {
  set removed 0
  foreach {tx ty} $targets {
    foreach inst [$block getInsts] {
      if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
        continue
      }
      set box [$inst getBBox]
      if {[$box xMax] >= $tx - $window_x && [$box xMin] <= $tx + $window_x &&
          [$box yMax] >= $ty - $window_y && [$box yMin] <= $ty + $window_y} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
  }
  return $removed
}
set removed_fillers [fix_clear_fillers $block $targets 6000 810]
puts "FIX: [expr {[llength $targets] / 2}] targets, $removed_fillers fillers taken out around them"

# Place only the new cells
set moved {}
foreach inst [$block getInsts] {
  if {[info exists before([$inst getName])]} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend moved $inst
  }
}
# A cell that finds no room takes out the fillers of a wider window
# around it, up to twice
set round 1
while {[catch {detailed_placement} message]} {
  if {$round > 2} {
    error "FIX: detailed placement failed: $message"
  }
  set wider {}
  foreach inst $moved {
    set box [$inst getBBox]
    lappend wider [$box xMin] [$box yMin]
  }
  set extra [fix_clear_fillers $block $wider [expr {12000 * $round}] [expr {1350 * $round}]]
  puts "FIX: placement round $round failed; $extra more fillers taken out"
  incr round
}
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
puts "FIX: $count repeaters, $port_count port repeaters, [dict size $dirty] nets changed"
global_route -end_incremental -congestion_report_file $out/reports/fix_congestion.rpt

# Take off every signal wire, and route the block again inside its guides
# With only the changed nets' wires and those of the new cells' neighbours
# taken off, the tenth pass's detailed route stopped with DRT-1231 in each
# of four attempts, each time on a pin of another unchanged net, although
# pin_access alone gave every pin of the database an access point
# (runs/tenth-pass-closure.rst). The sign-off command's notes on closing
# (asap7, at 20,000 cells and more) give the change stage's way as the
# cure: every wire taken off, the guides kept. As in flow/eco.tcl, the
# wires come off after the incremental global route has ended, and the
# unchanged nets' guides bring their wires back close to where they were.
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "FIX: $destroyed wires taken off"

# Fill and route in detail
# The swap stage's SLVT cells need fillers of their own implant too.
set fillers {}
foreach vt $vts {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
write_db $out/fix_placed.odb
detailed_route -output_drc $out/reports/fix_drc.rpt \
  -droute_end_iter $::env(FLOW_ECO_ITERATIONS) -verbose 1
check_antennas -report_file $out/reports/fix_antennas.rpt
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
