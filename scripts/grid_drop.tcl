# Static drop of the top's grid

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc note {line} {
  puts "grid_drop: $line"
}

# Stop with the reason
# Every stop before the verdict exits with 1, so that a run which measured
# nothing never reads as a pass.
proc fail {name detail} {
  note "FAIL $name: $detail"
  exit 1
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Read the settings
set database [setting GRID_DB build/oduxc/place.odb]
set config [setting GRID_CONFIG signoff/oduxc.toml]
set limits [setting GRID_LIMITS signoff/oduxc.limits.toml]
set sdc [setting GRID_SDC constraints/oduxc.func.sdc]
set out [setting GRID_OUT build/grid_drop]
set sources_from [setting GRID_SOURCES config]
set activity [setting GRID_ACTIVITY 0.5]
set partition_mw [setting GRID_PARTITION_MW 40.2]
foreach {name path} [list database $database config $config limits $limits constraints $sdc] {
  if {![file isfile $path]} {
    fail $name "$path not found"
  }
}
if {$sources_from ni {config die}} {
  fail setting "GRID_SOURCES is $sources_from, not config or die"
}
if {![string is double -strict $activity] || $activity <= 0 || $activity > 1} {
  fail setting "GRID_ACTIVITY is $activity, not a number above 0 and at most 1"
}
if {![string is double -strict $partition_mw] || $partition_mw < 0} {
  fail setting "GRID_PARTITION_MW is $partition_mw, not a power in mW"
}
if {![info exists ::env(FLOW_HOME)]} {
  fail setting "FLOW_HOME is not set, so the platform cannot be found"
}
file mkdir $out

# Read the limit and the macros' power
set limit_text [read_text $limits]
if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)\s*(?:#.*)?$} $limit_text -> limit_pct]} {
  fail limits "$limits gives no ir_drop_pct"
}
set macro_mw [dict create]
foreach path [list $limits $config] {
  foreach {- master milliwatts} [regexp -all -line -inline {^\s*macro_mw\.(\w+)\s*=\s*([0-9.]+)\s*(?:#.*)?$} [read_text $path]] {
    dict set macro_mw $master $milliwatts
  }
}

# Read the sign-off's feed points
# Each line sources.NET holds a list of ["layer", x, y] in um. A line that
# does not read in full stops the run.
proc config_sources {path} {
  set entry {\[\s*"(\w+)"\s*,\s*([-+0-9.eE]+)\s*,\s*([-+0-9.eE]+)\s*\]}
  set sources [dict create]
  foreach line [split [read_text $path] \n] {
    if {![regexp {^\s*sources\.(\w+)\s*=\s*(.*)$} $line -> net value]} {
      continue
    }
    set points {}
    foreach {- layer x y} [regexp -all -inline $entry $value] {
      if {![string is double -strict $x] || ![string is double -strict $y]} {
        fail config "$path: sources.$net holds a point that is not a number: $layer $x $y"
      }
      lappend points [list $layer [format %.3f $x] [format %.3f $y]]
    }
    regsub -all $entry $value {} rest
    if {![llength $points] || ![regexp {^\s*\[[\s,]*\]\s*(?:#.*)?$} $rest]} {
      fail config "$path: sources.$net does not read as a list of \[\"layer\", x, y\]"
    }
    dict set sources $net $points
  }
  return $sources
}
set sources [config_sources $config]
if {![dict exists $sources VDD] || ![dict exists $sources VSS]} {
  fail config "$config has no sources.VDD or no sources.VSS"
}

# Load the database and the typical corner
set ::env(FLOW_LEVEL) oduxc
set ::env(FLOW_OUT) $out
set ::env(FLOW_VTS) [setting GRID_VTS "R L"]
set ::env(FLOW_THREADS) [setting GRID_THREADS 4]
set ::env(FLOW_CORNER) tt
if {[catch {read_db $database} message]} {
  fail database "$database does not read: $message"
}
source flow/platform.tcl
apply_flow_settings
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [format %.3f [microns [$die dx]]]
set die_height [format %.3f [microns [$die dy]]]

# Give M8, M9 and the vias the sign-off's resistances
# The platform states M1 to M7 per micron of their narrowest wire, which
# is the sign-off's resistance a square, and nothing above M7 or for any
# via, so the solver stops (PSM-0021). M8 and M9 take the sign-off's
# 0.401 ohm a square, stated per micron of their 0.04 um wire.
set_layer_rc -layer M8 -resistance 1.0025e-2 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 1.0025e-2 -capacitance 1e-10
foreach {via ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}]
}

# Take the supply voltage from the typical Liberty
set volts ""
foreach library [cell_libraries R TT] {
  if {[file extension $library] ne ".gz" && [regexp {nom_voltage\s*:\s*([0-9.]+)} [read_text $library] -> volts]} {
    break
  }
}
if {$volts eq ""} {
  fail liberty "no typical Liberty states its nom_voltage"
}

# Find the partitions and the band
# The band reaches from the partition edge below the lowest SRAM to the
# partition edge above the highest one.
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "oduxc_port"} {
    lappend partitions $inst
  } elseif {[dict exists $macro_mw $master]} {
    lappend srams $inst
  }
}
if {[llength $srams]} {
  set sram_low [tcl::mathfunc::min {*}[lmap inst $srams {[$inst getBBox] yMin}]]
  set sram_high [tcl::mathfunc::max {*}[lmap inst $srams {[$inst getBBox] yMax}]]
  set band_low [tcl::mathfunc::max 0 {*}[lmap inst $partitions {
    expr {[[$inst getBBox] yMax] <= $sram_low ? [[$inst getBBox] yMax] : 0}
  }]]
  set band_high [tcl::mathfunc::min [$die yMax] {*}[lmap inst $partitions {
    expr {[[$inst getBBox] yMin] >= $sram_high ? [[$inst getBBox] yMin] : [$die yMax]}
  }]]
} else {
  set band_low [set band_high -1]
}

proc region {x y} {
  foreach inst $::partitions {
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return "partition [$inst getName]"
    }
  }
  if {$y >= $::band_low && $y <= $::band_high} {
    return band
  }
  return channels
}

# Estimate the power of the top's own cells
# The sign-off takes its activity from the workload's simulation of the
# final netlist, which a placed database has not had. The workload carries
# random payload in every slot, so every input toggles in half its cycles
# by default (GRID_ACTIVITY) and the timer carries that through the logic.
read_sdc $sdc
set_power_activity -input -activity $activity

# Hold still the inputs that the constraints tie off
# The timer would otherwise toggle scan_en under its case analysis and
# charge its whole tree at every cycle.
foreach port [all_inputs] {
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
    set_power_activity -input_ports $port -activity 0
  }
}

# Hold still the tie cells' outputs
# The timer takes a pin with no driver inside the cell as an input, and
# toggled the 149 loads of one TIELO at GRID_ACTIVITY.
set ties [get_cells -quiet -filter "ref_name =~ TIE*" *]
if {[llength $ties]} {
  set_power_activity -pins [get_pins -of_objects $ties -filter "direction == output"] -activity 0
}
estimate_parasitics -placement
set scene [sta::cmd_scene]
set power [dict create band 0.0 channels 0.0 sram 0.0]
set sram_liberty [dict create]
foreach inst [sta::network_leaf_instances] {
  set watts [lindex [sta::instance_power $inst $scene] 3]
  set db_inst [sta::sta_to_db_inst $inst]
  if {![string is double -strict $watts] || [[$db_inst getMaster] getName] eq "oduxc_port"} {
    continue
  }
  set box [$db_inst getBBox]
  set kind [lindex [region [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] 0]
  if {[lsearch -exact $srams $db_inst] >= 0} {
    set kind sram
    dict set sram_liberty $db_inst $watts
  } elseif {$kind eq "partition"} {
    set kind channels
  }
  dict set power $kind [expr {[dict get $power $kind] + $watts}]
}
set cells_mw [expr {1e3 * ([dict get $power band] + [dict get $power channels])}]
if {$cells_mw <= 0} {
  fail power "the timer gives the top's cells no power"
}

# Add the macros' own power
# The SRAMs draw the specification's figure on top of their Liberty, as in
# the sign-off, and each partition draws GRID_PARTITION_MW, since its
# timing view states no power. A power given to the solver replaces the
# timer's, so an SRAM's is given as the sum.
set sram_mw [expr {1e3 * [dict get $power sram]}]
foreach inst $srams {
  set milliwatts [dict get $macro_mw [[$inst getMaster] getName]]
  set liberty [expr {[dict exists $sram_liberty $inst] ? [dict get $sram_liberty $inst] : 0.0}]
  psm::set_inst_power $inst $scene [expr {$liberty + $milliwatts / 1e3}]
  set sram_mw [expr {$sram_mw + $milliwatts}]
}
foreach inst $partitions {
  psm::set_inst_power $inst $scene [expr {$partition_mw / 1e3}]
}
note [format "power %.1f mW at input activity %s: top cells %.1f (band %.1f, channels %.1f), SRAMs %.1f (%d), partitions %.1f (%d)" \
  [expr {$cells_mw + $sram_mw + [llength $partitions] * $partition_mw}] $activity $cells_mw \
  [expr {1e3 * [dict get $power band]}] [expr {1e3 * [dict get $power channels]}] \
  $sram_mw [llength $srams] [expr {[llength $partitions] * $partition_mw}] [llength $partitions]]

# Check the feed points against the die and the straps
# The configuration's points must be those that scripts/bump_sources.py
# gives for this die, or the sign-off feeds the grid elsewhere.
file copy -force $config $out/sources.toml
if {[catch {exec python3 scripts/bump_sources.py $die_width $die_height $out/sources.toml} message]} {
  fail sources "scripts/bump_sources.py did not run: $message"
}
set die_sources [config_sources $out/sources.toml]
if {$sources_from eq "die"} {
  set sources $die_sources
} elseif {$sources ne $die_sources} {
  fail sources "$config was written for another outline than $die_width x $die_height um; run python3 scripts/bump_sources.py $die_width $die_height $config, or set GRID_SOURCES=die"
}

# Write each net's feed points for the solver
# A point stands for a pad as wide as the strap under it. The solver feeds
# the grid at the wire nodes inside that square, or at the nearest one.
foreach net {VDD VSS} {
  set db_net [$block findNet $net]
  if {$db_net eq "NULL"} {
    fail grid "the database has no net $net"
  }
  set net_volts [expr {[$db_net getSigType] eq "POWER" ? $volts : 0.0}]
  set top_level 0
  set wires {}
  foreach wire [$db_net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        lappend wires $box
        set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  set file [open $out/$net.vsrc w]
  foreach point [dict get $sources $net] {
    lassign $point layer x y
    set layer_level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
    if {$layer_level != $top_level} {
      close $file
      fail sources "$net is fed on $layer, which is not the highest layer of its grid"
    }
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set size ""
    foreach box $wires {
      if {[[$box getTechLayer] getName] eq $layer && $px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
        set size [microns [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]]
        break
      }
    }
    if {$size eq ""} {
      close $file
      fail sources "the point ($x, $y) on $layer lies on no wire of $net"
    }
    puts $file "$x,$y,$size,$net_volts"
  }
  close $file
  dict set supply $net $net_volts
  note "sources $net: [llength [dict get $sources $net]] points on $layer"
}

# Solve each net
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [dict get $supply $net]
}
set verdicts {}
foreach net {VDD VSS} {
  set voltages $out/$net.voltage.csv
  file delete -force $voltages
  note "solving $net"
  if {[catch {analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $voltages} message]} {
    fail analysis "analyze_power_grid on $net stopped: $message"
  }
  if {![file isfile $voltages]} {
    fail analysis "analyze_power_grid wrote no $voltages"
  }

  # Find the worst drop, overall and by region
  set lines [lrange [split [string trim [read_text $voltages]] \n] 1 end]
  if {![llength $lines]} {
    fail analysis "$voltages holds no instance"
  }
  set worst [dict create]
  foreach line $lines {
    set fields [split $line ,]
    lassign [lrange $fields end-2 end] x y voltage
    set name [string map {\\ {}} [join [lrange $fields 0 end-5] ,]]
    if {[llength $fields] < 6 || ![string is double -strict $x] || ![string is double -strict $y] || ![string is double -strict $voltage]} {
      fail analysis "$voltages has a line that does not read: $line"
    }
    set drop [expr {abs($voltage - [dict get $supply $net]) * 1e3}]
    set kind [lindex [region [expr {$x * $dbu}] [expr {$y * $dbu}]] 0]
    foreach key [list all $kind] {
      if {![dict exists $worst $key] || $drop > [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $drop $name $x $y [region [expr {$x * $dbu}] [expr {$y * $dbu}]]]
      }
    }
  }
  lassign [dict get $worst all] drop name x y where
  set percent [expr {100.0 * $drop / ($volts * 1e3)}]
  set status [expr {$percent <= $limit_pct ? "PASS" : "FAIL"}]
  lappend verdicts $status
  note [format "%s drop_%s %.2f%% (%.1f mV) at %s (%.1f, %.1f) in the %s, at most %s%%, %d instances" \
    $status $net $percent $drop $name $x $y $where $limit_pct [llength $lines]]
  foreach kind {band partition channels} {
    if {[dict exists $worst $kind]} {
      lassign [dict get $worst $kind] drop name x y where
      note [format "  worst in the %s: %.1f mV (%.2f%%) at %s (%.1f, %.1f), %s" \
        [expr {$kind eq "partition" ? "partitions" : $kind}] $drop [expr {100.0 * $drop / ($volts * 1e3)}] $name $x $y $where]
    }
  }
}

note "summary [file tail $database] ($die_width x $die_height um): VDD [lindex $verdicts 0], VSS [lindex $verdicts 1]"
exit [expr {"FAIL" in $verdicts ? 1 : 0}]
