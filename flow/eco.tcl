# Engineering change on the routed database
#
# First, setup misses on the routed database's extracted parasitics are
# repaired by threshold swap alone (flow/vt_swap.tcl), which moves no cell
# and keeps every wire. Then tie cells get one cell a load, and slew, load
# and hold limits are repaired, and long nets near the slew limit take a
# repeater; in the partition, the rx input branch takes delay at its root
# where its registers stand far from the rx_clk mean (flow/rx_branch.tcl).
# Only the new and resized cells move. Every
# signal wire is then taken off, and the block is routed again inside its
# guides (flow/eco_route.tcl), which ends with a second threshold-swap
# round on the new route's parasitics.
#
# The seventh pass's trial let the setup repair split loads with BUFx2
# cells, which reached 206 ps of slew once routed, and setup read -147.0 ps
# after the new route (runs/seventh-pass.rst); here setup is repaired
# without new cells.

read_db $::env(FLOW_OUT)/route.odb
# The routed database holds the RVT and LVT cells; the swap below may also
# take SLVT, whose views every later stage reads from the database.
foreach vt $::env(FLOW_VTS) {
  if {[[ord::get_db] findMaster INVx1_ASAP7_75t_$vt] eq "NULL"} {
    read_lef -library $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
}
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

# Setup by threshold swap, with the wires as routed
# The margin of 10 ps covers the new route of the nets that the later
# repairs change: the sign-off command's notes on closing (ASAP7 at size)
# saw slack move by up to 7 ps when a block was routed again inside its
# old guides.
# SLVT cells come only from the swap stage after this one (flow/swap.tcl):
# the resizer's repairs here take RVT and LVT.
source flow/vt_swap.tcl
set_dont_use {*_ASAP7_75t_SL}
set swapped [vt_swap_setup 10 6 {{R L}}]
utl::teeFileAppendBegin $out/reports/eco_timing.rpt
puts "ECO: $swapped cells took a twin of lower threshold"
eco_report "routed, after the threshold swap"
utl::teeFileEnd
# The swapped cells keep their place and wires, so they count as unchanged
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Take out the fillers, and start incremental global routing
remove_fillers
global_route -start_incremental

# The partition's rx port registers to the rx_clk mean (flow/rx_branch.tcl),
# ahead of the repairs, so that hold repair sees the new arrivals
if {[$block findNet rx_clk_input] ne "NULL"} {
  source flow/rx_branch.tcl
  utl::teeFileAppendBegin $out/reports/eco_timing.rpt
  set rx_pads [rx_branch_delay $block 40 4 BUFx4_ASAP7_75t_R]
  puts "ECO: $rx_pads delay buffers at the rx input branch's root"
  utl::teeFileEnd
}

# One tie cell a load
# Synthesis leaves one TIEHI and one TIELO a level, and their nets reached
# 102 loads in the partition and 149 across the top, with slews up to 5 ns.
foreach port {TIELOx1_ASAP7_75t_R/L TIEHIx1_ASAP7_75t_R/H} {
  repair_tie_fanout -separation 1 $port
}

# Slew and load on the routed parasitics
# Nets that keep their wires keep their extracted parasitics; the resizer
# estimates the nets that it changes.
# No wire length limit here: splitting a routed net leaves its pieces
# without parasitics, and a trial with a 100 um limit split 6,440 routed
# nets at the top. The setup repair with buffering is left out: its
# load-splitting BUFx2 cells reached 206 ps of slew once routed in the
# seventh pass's trial.
repair_design -slew_margin 20 -cap_margin 10
# Setup misses that the threshold swap left: size and pin swap only, since
# these cells are placed and routed again anyway
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_gate_cloning \
  -skip_buffering -max_utilization 90
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
# Free the delay cells for hold repair
# One HB4 cell gives about four buffers' delay, so the change stage adds
# fewer cells to a routed block.
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
if {[catch {repair_timing -hold -hold_margin 10 -max_utilization 90} message]} {
  puts "Hold repair stopped: $message"
}
set_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
read_sdc $sdc

# Repeaters on long routed nets whose loads are over the slew limit or
# within 20 ps of it (flow/repeaters.tcl)
# The resizer's slew repair above sees a routed net's detour only in its
# extracted load, and sizing the driver up does not shorten the wire: in
# the tenth pass's second closure, 11 such nets were left after this
# stage, and the repeater stage then routed the whole block again for them
# (runs/tenth-pass-second-closure.rst). The new route below follows the
# first route's guides, so a net that detours now mostly detours again;
# its repeater goes in here, ahead of that route, and the repeater stage
# routes again only if the new route leaves such a net.
source flow/repeaters.tcl
set limit_violators [vt_swap_slew_violators]
set_max_transition 300 [current_design]
set slew_violators [vt_swap_slew_violators]
set_max_transition 320 [current_design]
set placed [slew_repeaters ECO eco $limit_violators $slew_violators]
read_sdc $sdc
utl::teeFileAppendBegin $out/reports/eco_timing.rpt
puts "ECO: [dict get $placed count] repeaters and [dict get $placed port_count] port repeaters for slew"
utl::teeFileEnd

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

# Count the nets whose pins changed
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

puts "ECO: [llength $moved] new or resized cells, [dict size $dirty] nets changed"
global_route -end_incremental -congestion_report_file $out/reports/eco_congestion.rpt

# Take off every signal wire, and route the block again inside its guides
# With only the changed nets' wires taken off, the sixth pass's detailed
# route met 5,751,279 violations in its iteration 0 on the partition, grew
# past 32 GB and stopped on a broken net (checkConnectivity, scan_in[3]).
# With the clock nets' wires kept and every other wire taken off, the
# eighth pass's route stopped the same way after its iteration 0, on 4,560
# pins of kept clock nets that it found unconnected (DRT-0206). The guides
# of the unchanged nets are those of the first route, so their wires come
# back close to where they were. The wires come off after the incremental
# global route has ended: with the wires taken off before it ended, a
# trial's incremental global route had not ended after an hour. The
# clock tree is routed again too, so the second threshold-swap round after
# the route (flow/eco_route.tcl) repairs the setup that its new wires move.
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

# Save the repaired, placed database with its guides, so that the detailed
# route can start again from it alone (flow/eco_route.tcl)
puts "ECO: $destroyed wires taken off"
write_db $out/eco_placed.odb
if {[info exists ::env(FLOW_ECO_STOP)] && $::env(FLOW_ECO_STOP) eq "placed"} {
  exit
}
source flow/eco_route.tcl
