# What-if sizing of the partition's clock leaf drivers against the clock pin
# slew limit
#
# Reads the partition's final database and SPEF at TT (the corner of the
# sign-off clock pin slew check), then resizes every ICGx2 gate, and after
# that every BUFx8 leaf buffer, through larger sizes, and counts the drivers
# whose registers' clock pins exceed 60 ps after each size, and writes each
# register clock pin's slew as placed to FLOW_OUT. The wires keep
# their extracted parasitics, so the figures show how much of each miss is
# drive strength and how much is wire. The database is not written.
#
# Run as: FLOW_LEVEL=oduxc_port FLOW_OUT=DIR FLOW_VTS='R L' FLOW_THREADS=1
#   FLOW_CORNER=tt openroad -exit scripts/clock_pin_slew_whatif.tcl

# WHATIF_DB and WHATIF_SPEF replace the final views; a WHATIF_SPEF of
# "placement" takes the tree stage's estimate (clock wires on M5) instead,
# and WHATIF_RESIZE=0 leaves out the resizing.
set database build/oduxc_port/final.odb
if {[info exists ::env(WHATIF_DB)]} {
  set database $::env(WHATIF_DB)
}
set parasitics build/oduxc_port/final.spef
if {[info exists ::env(WHATIF_SPEF)]} {
  set parasitics $::env(WHATIF_SPEF)
}
read_db $database
source flow/platform.tcl
apply_flow_settings
set ::clock_tree_built 1
read_sdc constraints/oduxc_port.func.sdc
if {$parasitics eq "placement"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}
puts "whatif: $database with parasitics from $parasitics"
set block [ord::get_db_block]
set limit 60.0

# Worst register clock pin slew on a net
proc worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set slew [get_property [get_pins [[$iterm getInst] getName]/CLK] slew_max_rise]
    if {![string is double -strict $slew]} {
      error "no slew at [[$iterm getInst] getName]/CLK"
    }
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Count the drivers over the limit
proc count_over {insts pin} {
  set over 0
  set worst 0.0
  foreach inst $insts {
    set slew [worst_slew [[$inst findITerm $pin] getNet]]
    if {$slew > $::limit} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return [format "%d of %d over %.0f ps, worst %.1f ps" $over [llength $insts] $::limit $worst]
}

set gates {}
set buffers {}
foreach inst [$block getInsts] {
  switch -- [[$inst getMaster] getName] {
    ICGx2_ASAP7_75t_R {
      lappend gates $inst
    }
    BUFx8_ASAP7_75t_L {
      lappend buffers $inst
    }
  }
}
if {[llength $gates] == 0 || [llength $buffers] == 0} {
  error "no ICGx2 gate or BUFx8 leaf buffer found"
}

# Write every register clock pin's slew as placed, with its net and driver,
# for scripts/clock_leaf_spread.py
set handle [open $out/clock_pin_slew.txt w]
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || ![string match *DF* [[$inst getMaster] getName]] || [$clock getNet] eq "NULL"} {
    continue
  }
  set net [$clock getNet]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]"
    }
  }
  if {$driver eq ""} {
    error "no driver on [$net getName]"
  }
  set slew [get_property [get_pins [$inst getName]/CLK] slew_max_rise]
  puts $handle "$slew [$net getName] $driver"
}
close $handle
puts "whatif: ICGx2 as placed: [count_over $gates GCLK]"
puts "whatif: BUFx8 as placed: [count_over $buffers Y]"
if {[info exists ::env(WHATIF_RESIZE)] && $::env(WHATIF_RESIZE) eq "0"} {
  exit
}
foreach size {ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC} {
  foreach inst $gates {
    replace_cell [$inst getName] ${size}_ASAP7_75t_R
  }
  puts "whatif: gates as $size: [count_over $gates GCLK]"
}
foreach size {BUFx10 BUFx12f BUFx16f BUFx24} {
  foreach inst $buffers {
    replace_cell [$inst getName] ${size}_ASAP7_75t_L
  }
  puts "whatif: leaf buffers as $size: [count_over $buffers Y]"
}
