# Clock tree synthesis

read_db $::env(FLOW_OUT)/place.odb
source flow/platform.tcl
apply_flow_settings
source flow/netlist.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sdc constraints/$level.func.sdc
read_sdc $sdc

# Make every local gate a leaf of its tree
if {![file exists flow/$level/cts.tcl]} {
  source flow/split_gates.tcl
}

# Buffer the scan enable and the asynchronous resets
# The slew repair of the place stage leaves the nets behind these ports'
# buffers alone, so each gets a tree of its own here.
source flow/fanout.tcl
set tree_ports {scan_en rst_core_n rst_ring_n}
foreach bterm [$block getBTerms] {
  if {[string match rst_rx* [$bterm getName]]} {
    lappend tree_ports [$bterm getName]
  }
}
foreach port $tree_ports {
  buffer_tree [port_net $port] BUFx4_ASAP7_75t_R 16
}
detailed_placement

estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
read_sdc $sdc
detailed_placement

# Estimate clock wires on M5 in the partition and M7 at the top
# The platform's default of 51 ohm/um is the M1-M3 figure. Clock nets are
# routed on M4/M5 in the partition and on M6/M7 at the top.
set_wire_rc -clock -layer [dict get {oduxc_port M5 oduxc M7} $level]

# Build the trees
# The top builds its trunk and taps by script first and then grows a tree
# below each tap only. LVT buffers keep the insertion inside its budget.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root BUFx16f_ASAP7_75t_L
if {[file exists flow/$level/cts.tcl]} {
  source flow/$level/cts.tcl
} else {
  # Leave the partition's clock nets on default rules
  # Wide rules on the root nets of the gated trees, which are taken out
  # again below, crowded global routing on M4 and M5.
  # Leaf clusters hold at most 16 registers within 24 um: with 20 and 40,
  # leaf wires took register clock pins over the 60 ps slew limit at TT
  # (CH-9), and on a trial of the fourth pass's placement the bounds left
  # none of its leaf buffers over it.
  # The builder is not told the gated trees' insertion delay: it delays the
  # free registers' tree to match trees that are then taken out, which put
  # five BUFx16f stages (127 ps) ahead of every free register.
  repair_clock_inverters
  clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 24 -dont_use_dummy_load \
    -repair_clock_nets -apply_ndr none -no_insertion_delay
  write_db $out/cts_built.odb
  # Collapse the gated trees, branch the rx inputs and pad early leaves
  source flow/balance_gates.tcl
}

# Read the constraints again against the built tree
# Port budgets count from the mean clock arrival at the port registers, which
# the constraints measure once the tree is built.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc

# Legalize the tree's buffers
detailed_placement

# Order the scan chains by clock branch
source flow/restitch.tcl
estimate_parasitics -placement
utl::teeFileBegin $out/reports/cts_tree.rpt
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
report_worst_slack -max
report_worst_slack -min
utl::teeFileEnd

# Repair setup, then hold with margin, at both corners
# Setup repair stops at a fifth of the failing endpoints: most of them are
# gate enables that miss by the tree's skew, which buffering can't mend.
# Shift paths need hold repair too, so scan_en is freed from its case value
# for the hold pass. Its own paths stay out of functional timing, because it
# switches only while the clocks are stopped or slowed to 100 MHz.
repair_timing -setup -setup_margin 5 -repair_tns 20 -max_utilization 82 -skip_gate_cloning -skip_buffer_removal
detailed_placement
write_db $out/cts_setup.odb
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
# Free the delay cells for the top's hold repair
# The top's rx inputs need about 100 ps each at FF, which took 16,316
# buffers in the west channel in the sixth pass's tree stage; one HB4
# cell gives about four buffers' delay.
if {$level eq "oduxc"} {
  unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
}

# Hold repair that runs out of buffers leaves the rest of the misses for
# the report, so that the stage still saves its database.
if {[catch {repair_timing -hold -hold_margin 5 -max_utilization 85} message]} {
  puts "Hold repair stopped: $message"
}
if {$level eq "oduxc"} {
  set_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
}
read_sdc $sdc

# Legalize the hold buffers
# Thousands of them crowd the dense regions, where the default search of
# 500 sites and 100 rows found no room on the partition, so a wider one
# follows.
if {[catch {detailed_placement} message]} {
  puts "Legalizing again with a wider search: $message"
  detailed_placement -max_displacement {2000 400}
}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Join new cells to the supplies, save and report
global_connect
write_db $out/cts.odb
write_verilog $out/cts.v
report_cells $block $out/reports/cts_cells.rpt
utl::teeFileBegin $out/reports/cts_timing.rpt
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
