# Scan flop swap and clock gate test enables

source flow/platform.tcl
source flow/netlist.tcl

read_verilog $out/synth.v
link_design $level
apply_flow_settings
set block [ord::get_db_block]

# Report the synthesized netlist
report_cells $block $out/reports/synth_cells.rpt
report_domains $block $out/reports/synth_domains.rpt

# Swap every plain flop for its scan twin, keeping its name
# SDFHx1 has only QN, as DFFHQNx1 does, so the functional pins map one to
# one. Flops with an asynchronous reset (the synchronizers) have no scan
# twin and stay as they are.
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "DFFHQNx1_ASAP7_75t_R"} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "Swapped $swapped flops for SDFHx1"

# Join the test enable of every clock gate to scan_en
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_enable} {
    $test_enable disconnect
    $test_enable connect $scan_enable
  }
  incr gates
}
puts "Joined $gates clock gate test enables to scan_en"

# Remove tie cells left without loads
remove_idle_ties $block

# Report and write the scan netlist
report_cells $block $out/reports/scan_cells.rpt
report_domains $block $out/reports/scan_domains.rpt
write_db $out/scan.odb
write_verilog $out/scan.v
