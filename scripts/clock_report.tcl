# Clock tree and gate enable report

# Run as: CLOCK_LEVEL=oduxc_port CLOCK_CORNER=ss CLOCK_MODE=func openroad -no_init -exit scripts/clock_report.tcl
set failures {}
set results {}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "clock_report: FAIL setting: $name is not set"
    exit 1
  }
  return $default
}

# Record a figure against its target
# A figure that could not be measured is an empty value, and fails.
proc figure {name value relation limit unit detail} {
  if {$value eq ""} {
    set status FAIL
    set shown "not measured"
  } else {
    set met [expr {$relation eq "max" ? $value <= $limit : $value >= $limit}]
    set status [expr {$met ? "PASS" : "FAIL"}]
    set shown [format "%.1f %s" $value $unit]
  }
  set bound [expr {$relation eq "max" ? "at most" : "at least"}]
  set line [format "%s %s %s (%s %s %s)%s" $status $name $shown $bound $limit $unit \
    [expr {$detail eq "" ? "" : ", $detail"}]]
  if {$status eq "FAIL"} {
    lappend ::failures $name
  }
  note $line
}

proc note {line} {
  lappend ::results $line
  puts "clock_report: $line"
}

proc failure {name detail} {
  lappend ::failures $name
  note "FAIL $name: $detail"
}

proc finish {} {
  set summary [format "summary %s %s %s %s: %d figures, %d failed%s" $::level $::report_corner $::mode \
    [file tail $::database] [llength [lsearch -all -regexp $::results {^(PASS|FAIL) }]] \
    [llength $::failures] [expr {[llength $::failures] ? " ([join [lsort -unique $::failures] {, }])" : ""}]]
  note $summary
  if {[info exists ::env(CLOCK_REPORT)]} {
    file mkdir [file dirname $::env(CLOCK_REPORT)]
    set file [open $::env(CLOCK_REPORT) w]
    puts $file [join $::results \n]
    close $file
  }
  exit [expr {[llength $::failures] ? 1 : 0}]
}

# Read the session's settings
# CLOCK_DB replaces the clock tree stage's database, CLOCK_REPORT keeps the
# result lines, and CLOCK_LIMIT_<NAME> replaces a target.
set level [setting CLOCK_LEVEL]
set report_corner [string tolower [setting CLOCK_CORNER]]
set mode [setting CLOCK_MODE func]
set database [setting CLOCK_DB build/$level/cts.odb]
if {$mode ni {func shift}} {
  puts "clock_report: FAIL setting: CLOCK_MODE is $mode, not func or shift"
  exit 1
}
if {$level ni {oduxc oduxc_port}} {
  puts "clock_report: FAIL setting: CLOCK_LEVEL is $level, not oduxc or oduxc_port"
  exit 1
}
if {$report_corner ni {ss ff}} {
  puts "clock_report: FAIL setting: CLOCK_CORNER is $report_corner, not ss or ff"
  exit 1
}

# Targets in ps and percent
set limits {
  tap_spread 20
  insertion 595
  partition_skew 80
  hierarchy_skew 100
  gated_share 80
  enable_slack 0
  slvt_share 28
  clock_fanout 64
}
dict for {name value} $limits {
  set override CLOCK_LIMIT_[string toupper $name]
  if {[info exists ::env($override)]} {
    dict set limits $name $::env($override)
    note "note: target $name set to $::env($override) by $override"
  }
}

# Load the level at one corner
# Every threshold voltage is read, so that no cell the flow may have swapped
# in is left without timing.
note "clock report of $level at $report_corner in $mode mode, database $database"
if {![file exists $database]} {
  failure database "$database not found"
  finish
}
set ::env(FLOW_LEVEL) $level
set ::env(FLOW_OUT) build/$level
set ::env(FLOW_CORNER) $report_corner
set ::env(FLOW_VTS) [setting CLOCK_VTS "R L SL"]
set ::env(FLOW_THREADS) [setting CLOCK_THREADS 2]
read_db $database
source flow/platform.tcl
apply_flow_settings
set block [ord::get_db_block]

# Read the mode's constraints, then propagate the trees
# The port budgets are left on the clock edge rather than the mean arrival,
# which saves a pass over every register for each port group and moves no
# figure of this report.
set sdc constraints/$level.$mode.sdc
if {![file exists $sdc]} {
  failure constraints "$sdc not found"
  finish
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# Read the parasitics of CLOCK_SPEF, or estimate them
# Clock wires are estimated on M5, as the clock tree stage does.
if {[info exists ::env(CLOCK_SPEF)]} {
  if {![file exists $::env(CLOCK_SPEF)]} {
    failure parasitics "$::env(CLOCK_SPEF) not found"
    finish
  }
  read_spef $::env(CLOCK_SPEF)
  note "parasitics from $::env(CLOCK_SPEF)"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  note "parasitics estimated from placement"
}
# Build the timing graph before any arrival is read: with parasitics from a
# SPEF and no timing update, reading a pin's arrival crashed OpenROAD
# (signal 11 in Graph::pinVertices) on the third pass's final databases.
report_worst_slack -max

# Trace a clock from its port through buffers, inverters and clock gates
# Returns a dict with the sinks ({pin kind gated buffered}), the gates passed,
# the number of tree buffers and the largest fanout of any clock net.
array set buffer_cells {}
proc is_buffer {cell} {
  set ref [get_property $cell ref_name]
  if {![info exists ::buffer_cells($ref)]} {
    set library_cell [get_property $cell liberty_cell]
    set ::buffer_cells($ref) [expr {$library_cell ne "NULL" && $library_cell ne "" &&
      ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])}]
  }
  return $::buffer_cells($ref)
}

proc trace_clock {port_name} {
  set bterm [$::block findBTerm $port_name]
  set network [dict create sinks {} gates {} buffers 0 fanout 0 fanout_net ""]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return $network
  }
  set queue [list [list [get_nets [[$bterm getNet] getName]] 0 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net gated buffered
    set loads [get_pins -of_objects $net -filter "direction==input"]
    if {[llength $loads] > [dict get $network fanout]} {
      dict set network fanout [llength $loads]
      dict set network fanout_net [get_full_name $net]
    }
    foreach pin $loads {
      set cell [get_cells -of_objects $pin]
      set ref [get_property $cell ref_name]
      if {[string match ICG* $ref] && [get_property $pin lib_pin_name] eq "CLK"} {
        dict lappend network gates $cell
        set out [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name==GCLK"]]
        if {[llength $out]} {
          lappend queue [list $out 1 $buffered]
        }
      } elseif {[is_buffer $cell]} {
        dict incr network buffers
        set out [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
        if {[llength $out]} {
          lappend queue [list $out $gated 1]
        }
      } else {
        if {$ref eq "fakeram_256x128"} {
          set kind sram
        } elseif {$ref eq "oduxc_port"} {
          set kind partition
        } elseif {[get_property $pin is_register_clock]} {
          set kind flop
        } else {
          set kind other
        }
        dict lappend network sinks [list $pin $kind $gated $buffered]
      }
    }
  }
  return $network
}

# Late arrival of the rising edge, the latency of a clock that starts at 0
proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || abs($time) > 1e20} {
    return ""
  }
  return $time
}

# Summarize a list of pins: {count min max spread min_pin max_pin}
proc spread {pins} {
  set low ""
  set high ""
  set count 0
  foreach pin $pins {
    set time [arrival $pin]
    if {$time eq ""} {
      continue
    }
    incr count
    if {$low eq "" || $time < $low} {
      set low $time
      set low_pin [get_full_name $pin]
    }
    if {$high eq "" || $time > $high} {
      set high $time
      set high_pin [get_full_name $pin]
    }
  }
  if {!$count} {
    return {0 "" "" "" "" ""}
  }
  return [list $count $low $high [expr {$high - $low}] $low_pin $high_pin]
}

# Find the clocks that start at ports
set clocks {}
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] == 1 && [$block findBTerm [get_full_name $sources]] ne "NULL"} {
    dict set clocks [get_name $clock] [get_full_name $sources]
  }
}
if {![dict exists $clocks core_clk]} {
  failure clocks "no core_clk on a port in $sdc"
  finish
}

# Trace every clock and check that a tree was built
# Without a tree the port drives its sinks directly, so a clock with more
# than one sink must reach each through a buffer, and no clock net may drive
# more loads than a tree buffer would.
set networks {}
dict for {clock port} $clocks {
  set network [trace_clock $port]
  dict set networks $clock $network
  set sinks [dict get $network sinks]
  set unbuffered [llength [lsearch -all -index 3 -exact $sinks 0]]
  set fanout [dict get $network fanout]
  set tree_detail "[llength $sinks] sinks, [dict get $network buffers] buffers and inverters, $unbuffered sinks without one, largest fanout $fanout on [dict get $network fanout_net]"
  if {![llength $sinks]} {
    failure clock_tree_$clock "no clock sink reached from port $port"
  } elseif {$fanout > [dict get $limits clock_fanout] || ([llength $sinks] > 1 && $unbuffered)} {
    failure clock_tree_$clock "no clock tree: $tree_detail"
  } else {
    note "pass clock_tree_$clock: $tree_detail"
  }
}

# Find the tap gates at the top
# The gate of each tap is found by its instance name, and exactly one is
# expected per tap, so a cloned gate also fails.
set taps {}
if {$level eq "oduxc"} {
  foreach gate [dict get $networks core_clk gates] {
    set name [get_full_name $gate]
    if {[regexp {^u_tap_band\.} $name]} {
      dict lappend taps band $gate
    } elseif {[regexp {^gen_map_tap\[(\d+)\]\.u_tap_map\.} $name -> page]} {
      dict lappend taps map$page $gate
    } elseif {[regexp {^gen_port_tap\[(\d+)\]\.u_tap_(partition|pair)\.} $name -> port kind]} {
      dict lappend taps $kind$port $gate
    }
  }
  set expected {band map0 map1}
  for {set port 0} {$port < 8} {incr port} {
    lappend expected partition$port pair$port
  }
  set missing [lmap tap $expected {expr {[dict exists $taps $tap] ? [continue] : $tap}}]
  set cloned [lmap tap [dict keys $taps] {expr {[llength [dict get $taps $tap]] > 1 ? $tap : [continue]}}]
  if {[llength $missing] || [llength $cloned]} {
    set detail "[dict size $taps] of 19 taps found on core_clk"
    if {[llength $missing]} {
      append detail ", missing: [join $missing { }]"
    }
    if {[llength $cloned]} {
      append detail ", more than one gate: [join $cloned { }]"
    }
    failure tap_gates $detail
  } else {
    note "pass tap_gates: 19 taps, one gate each"
  }
}

# Time every gate enable, with the register that launches it
# At the top these are the 19 tap gates, in the partition every gate on its
# clocks. A tap's enable register must hang on the free trunk beside its
# gate, so that the enable path starts at tap insertion: a launch from a
# register behind a gate, or from anything but a core_clk register, fails.
# An enable without a timing check fails. Enables are timed here with the
# mode's own case value, before shift mode lifts it below.
set clock_gated {}
foreach sink [dict get $networks core_clk sinks] {
  dict set clock_gated [get_full_name [lindex $sink 0]] [lindex $sink 2]
}

# Clock pin of the register that launches the worst path to a pin
proc launch {pin delay} {
  set ends [find_timing_paths -to $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  set start [get_property [lindex $ends 0] startpoint]
  # An enable launched from an input port has no clock pin to name
  if {[llength [get_ports -quiet [get_full_name $start]]]} {
    return "port [get_full_name $start]"
  }
  foreach candidate [get_pins -of_objects [get_cells -of_objects $start]] {
    if {[get_property $candidate is_register_clock]} {
      return [get_full_name $candidate]
    }
  }
  return [get_full_name $start]
}

proc launch_detail {tap gate setup_launch hold_launch} {
  set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name==CLK"]
  set gate_time [arrival $clock_pin]
  set launch_time [expr {$setup_launch eq "" || [string match "port *" $setup_launch] ? "" : [arrival [get_pins $setup_launch]]}]
  set shown [format "launch %s at %s ps, gate clock at %s ps" \
    [expr {$setup_launch eq "" ? "none" : $setup_launch}] \
    [expr {$launch_time eq "" ? "untimed" : [format %.1f $launch_time]}] \
    [expr {$gate_time eq "" ? "untimed" : [format %.1f $gate_time]}]]
  if {$tap eq ""} {
    return $shown
  }
  foreach start [lsort -unique [list $setup_launch $hold_launch]] {
    if {$start eq "" || ![dict exists $::clock_gated $start]} {
      failure enable_launch_$tap "[get_full_name $gate] is launched from [expr {$start eq "" ? "nothing" : $start}], not a core_clk register"
    } elseif {[dict get $::clock_gated $start]} {
      failure enable_launch_$tap "[get_full_name $gate] is launched from $start, which sits behind a clock gate"
    }
  }
  return $shown
}

set gates {}
if {$level eq "oduxc"} {
  dict for {tap members} $taps {
    foreach gate $members {
      lappend gates [list $tap $gate]
    }
  }
} else {
  dict for {clock network} $networks {
    foreach gate [dict get $network gates] {
      lappend gates [list "" $gate]
    }
  }
}
set timed {}
set untimed 0
foreach entry $gates {
  lassign $entry tap gate
  set pin [get_pins -of_objects $gate -filter "lib_pin_name==ENA"]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {$setup eq "" || $hold eq "" || abs($setup) > 1e20 || abs($hold) > 1e20} {
    incr untimed
    note "enable [get_full_name $pin] has no timing check"
    continue
  }
  lappend timed [list [get_full_name $pin] $setup $hold $tap $gate]
}
# Leave out the enables that an input port launches
# This report keeps port budgets on the clock edge, not on the mean arrival
# that the constraints count them from, so such an enable's slack here is
# not the one that sign-off times.
set kept {}
set port_launched 0
foreach entry $timed {
  lassign $entry name setup hold
  if {($setup < 0 && [string match "port *" [launch $name max]]) ||
      ($hold < 0 && [string match "port *" [launch $name min]])} {
    incr port_launched
    continue
  }
  lappend kept $entry
}
if {$port_launched} {
  note "note: $port_launched enables launched from input ports are left out; sign-off times them against the port budgets"
}
set timed $kept
if {$level eq "oduxc"} {
  foreach entry $timed {
    lassign $entry name setup hold tap gate
    set detail [launch_detail $tap $gate [launch $name max] [launch $name min]]
    note [format "enable %-13s setup %8.1f ps  hold %8.1f ps  %s" $tap $setup $hold $detail]
  }
} else {
  foreach side {setup hold} index {1 2} delay {max min} {
    foreach entry [lrange [lsort -real -index $index $timed] 0 4] {
      set name [lindex $entry 0]
      note [format "enable worst %-5s %8.1f ps  %s, %s" $side [lindex $entry $index] $name \
        [launch_detail "" [lindex $entry 4] [launch $name $delay] ""]]
    }
  }
}
if {$untimed || ![llength $gates]} {
  failure enable_timing "$untimed of [llength $gates] gate enables untimed"
}
foreach side {setup hold} index {1 2} {
  set sorted [lsort -real -index $index $timed]
  set worst [expr {[llength $sorted] ? [lindex $sorted 0 $index] : ""}]
  set failing [llength [lmap entry $timed {expr {[lindex $entry $index] < [dict get $limits enable_slack] ? 1 : [continue]}}]]
  figure enable_${side}_slack_$mode $worst min [dict get $limits enable_slack] ps \
    "[llength $timed] enables, $failing below, worst [lindex $sorted 0 0]"
}

# Lift the test enable's case value for the arrivals of shift mode
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# leaves every register behind a gate without an arrival. The kit's ICG has
# one rising arc from CLK to GCLK, with no condition, so with SE free a
# rising edge through a gate takes the delay that it has in shift, on the
# same cells and wires.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  report_worst_slack -max
  note "arrivals below are read with the case value on scan_en lifted, enables above with it"
}

# Check that the clock reaches every sink the netlist gives it
dict for {clock network} $networks {
  set timed_sinks [lmap sink [dict get $network sinks] {expr {[lindex $sink 1] ne "other" ? [lindex $sink 0] : [continue]}}]
  set lost [lmap pin $timed_sinks {expr {[arrival $pin] eq "" ? [get_full_name $pin] : [continue]}}]
  if {[llength $lost]} {
    failure clock_reach_$clock "[llength $lost] of [llength $timed_sinks] sinks have no $clock arrival in $mode mode, first [lrange $lost 0 2]"
  }
}

# Read the partition's own figures for the top's sums
# The partition's report of the same corner and mode gives the latest
# arrival, the spread and the gated registers of its clocks.
set partition {}
if {$level eq "oduxc" && [info exists ::env(CLOCK_PARTITION_REPORT)]} {
  set file [open $::env(CLOCK_PARTITION_REPORT)]
  set lines [split [read $file] \n]
  close $file
  if {![regexp {^clock report of oduxc_port at (\w+) in (\w+) mode} [lindex $lines 0] -> corner_read mode_read]
      || $corner_read ne $report_corner || $mode_read ne $mode} {
    failure partition_report "$::env(CLOCK_PARTITION_REPORT) is not the partition's report at $report_corner in $mode mode"
  } else {
    foreach line $lines {
      if {[regexp {^(?:PASS|FAIL) insertion_(core_clk|rx_clk) ([-0-9.]+) ps} $line -> clock value]} {
        dict set partition latest_$clock $value
      } elseif {[regexp {^(?:PASS|FAIL) partition_skew_(core_clk|rx_clk) ([-0-9.]+) ps} $line -> clock value]} {
        dict set partition spread_$clock $value
      } elseif {[regexp {^(?:PASS|FAIL) gated_share_core_clk .* (\d+) of (\d+) core_clk flops} $line -> gated count]} {
        dict set partition gated $gated
        dict set partition flops $count
      }
    }
    set missing [lmap key {latest_core_clk latest_rx_clk spread_core_clk gated flops} {expr {[dict exists $partition $key] ? [continue] : $key}}]
    if {[llength $missing]} {
      failure partition_report "$::env(CLOCK_PARTITION_REPORT) gives no [join $missing {, }]"
    }
  }
}

# Measure tap arrivals at the top
set insertion_limit [dict get $limits insertion]
if {$level eq "oduxc"} {
  set tap_pins {}
  foreach tap $expected {
    if {![dict exists $taps $tap]} {
      continue
    }
    foreach gate [dict get $taps $tap] {
      set pin [get_pins -of_objects $gate -filter "lib_pin_name==CLK"]
      lappend tap_pins $pin
      set time [arrival $pin]
      note [format "tap %-11s %8s ps  %s" $tap [expr {$time eq "" ? "untimed" : [format %.1f $time]}] [get_full_name $pin]]
    }
  }
  lassign [spread $tap_pins] count low high width
  figure tap_spread [expr {$count == 19 ? $width : ""}] max [dict get $limits tap_spread] ps \
    "$count taps timed, earliest [format %.1f [expr {$count ? $low : 0}]] ps, latest [format %.1f [expr {$count ? $high : 0}]] ps"

  # Measure the top's part of each insertion delay
  # The top's own registers and SRAMs end at the top, so their insertion is
  # whole. A partition's clock pin is only part of the way, and the
  # partition's own latency is added when its report is given.
  set sinks [dict get $networks core_clk sinks]
  set own [lmap sink $sinks {expr {[lindex $sink 1] in {flop sram} ? [lindex $sink 0] : [continue]}}]
  lassign [spread $own] own_count own_low own_high width low_pin high_pin
  figure insertion_core_clk_top_registers [expr {$own_count ? $own_high : ""}] max $insertion_limit ps \
    "$own_count flop and SRAM clock pins, latest $high_pin"
  set boundary {core_clk {} rx_clk {}}
  dict for {clock port} $clocks {
    if {$clock ne "core_clk" && ![regexp {^rx\d+_clk$} $clock]} {
      continue
    }
    foreach sink [dict get $networks $clock sinks] {
      if {[lindex $sink 1] eq "partition"} {
        dict lappend boundary [expr {$clock eq "core_clk" ? "core_clk" : "rx_clk"}] [lindex $sink 0]
      }
    }
  }
  foreach clock {core_clk rx_clk} {
    lassign [spread [dict get $boundary $clock]] count low high width low_pin high_pin
    if {$count != 8} {
      failure insertion_${clock}_partition_pins "$count of 8 partition $clock pins timed"
      continue
    }
    if {[dict exists $partition latest_$clock]} {
      set inside [dict get $partition latest_$clock]
      figure insertion_${clock}_through_partitions [expr {$high + $inside}] max $insertion_limit ps \
        [format "top part %.1f ps to %s and %.1f ps inside the partition" $high $high_pin $inside]
    } else {
      figure insertion_${clock}_partition_pins $high max $insertion_limit ps \
        "top part only, to $high_pin, spread [format %.1f $width] ps; the flat timing report gives the whole"
    }
  }

  # Compose core_clk's insertion and skew across the hierarchy
  # Each partition's registers arrive between its pin's arrival plus the
  # partition's earliest and latest latency from its own report. That
  # report counts the driving cell that the partition's SDC sets on its
  # clock port, and flat timing gives the exact figures.
  set low ""
  set high ""
  if {$own_count && [dict exists $partition latest_core_clk] && [dict exists $partition spread_core_clk]
      && [llength [dict get $boundary core_clk]] == 8} {
    set latest [dict get $partition latest_core_clk]
    set earliest [expr {$latest - [dict get $partition spread_core_clk]}]
    set low $own_low
    set high $own_high
    foreach pin [dict get $boundary core_clk] {
      set time [arrival $pin]
      if {$time eq ""} {
        set low ""
        break
      }
      set low [expr {min($low, $time + $earliest)}]
      set high [expr {max($high, $time + $latest)}]
    }
  }
  set detail [expr {$low eq "" ? "needs the partition's report and every pin timed" : [format "%.1f to %.1f ps, composed from both levels" $low $high]}]
  figure insertion_core_clk_hierarchy [expr {$low eq "" ? "" : $high}] max $insertion_limit ps $detail
  figure hierarchy_skew_core_clk [expr {$low eq "" ? "" : $high - $low}] max [dict get $limits hierarchy_skew] ps \
    "$detail, SRAM clock pins included"
  if {[dict exists $partition spread_core_clk]} {
    figure partition_skew_core_clk [dict get $partition spread_core_clk] max [dict get $limits partition_skew] ps \
      "each copy, from the partition's report; flat timing gives each copy's own"
  }
}

# Measure insertion delay and skew inside the partition
if {$level eq "oduxc_port"} {
  foreach clock {core_clk rx_clk} {
    if {![dict exists $networks $clock]} {
      failure insertion_$clock "no $clock on a port"
      continue
    }
    set pins [lmap sink [dict get $networks $clock sinks] {expr {[lindex $sink 1] eq "flop" ? [lindex $sink 0] : [continue]}}]
    lassign [spread $pins] count low high width low_pin high_pin
    figure insertion_$clock [expr {$count ? $high : ""}] max $insertion_limit ps "$count register clock pins, latest $high_pin"
    figure partition_skew_$clock [expr {$count ? $width : ""}] max [dict get $limits partition_skew] ps \
      "earliest $low_pin"
  }
  note "tap arrivals are measured at the top"
}

# Count core_clk flops behind a clock gate
# Every partition register sits behind its tap's gate at the top, so across
# the hierarchy a partition whose clock pin is gated counts whole.
set flops [lmap sink [dict get $networks core_clk sinks] {expr {[lindex $sink 1] eq "flop" ? $sink : [continue]}}]
set gated [llength [lsearch -all -index 2 -exact $flops 1]]
set share [expr {[llength $flops] ? 100.0 * $gated / [llength $flops] : ""}]
if {$level eq "oduxc_port"} {
  figure gated_share_core_clk $share min [dict get $limits gated_share] % "$gated of [llength $flops] core_clk flops"
} else {
  note [format "info gated_share_core_clk_top %.1f %% (no target), %d of %d of the top's own core_clk flops" \
    [expr {$share eq "" ? 0 : $share}] $gated [llength $flops]]
  set total ""
  if {[dict exists $partition flops]} {
    set total [llength $flops]
    set behind $gated
    foreach sink [dict get $networks core_clk sinks] {
      if {[lindex $sink 1] eq "partition"} {
        incr total [dict get $partition flops]
        incr behind [expr {[lindex $sink 2] ? [dict get $partition flops] : [dict get $partition gated]}]
      }
    }
  }
  figure gated_share_core_clk_hierarchy [expr {$total eq "" || !$total ? "" : 100.0 * $behind / $total}] min \
    [dict get $limits gated_share] % \
    [expr {$total eq "" ? "needs the partition's report" : "$behind of $total core_clk flops, each gated partition counted whole"}]
}

# Count cells by threshold voltage
# Physical-only cells (taps, fillers, decaps) are left out of the count.
if {$mode eq "func"} {
  set counts {R 0 L 0 SL 0 SRAM 0}
  set total 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} [$master getName] -> vt]} {
      dict incr counts $vt
      incr total
    }
  }
  set slvt_share [expr {$total ? 100.0 * [dict get $counts SL] / $total : ""}]
  figure slvt_share $slvt_share max [dict get $limits slvt_share] % "[dict get $counts SL] of $total cells"
  note [format "info lvt_share %.1f %% (no target), %d of %d cells; RVT %d" \
    [expr {$total ? 100.0 * [dict get $counts L] / $total : 0}] [dict get $counts L] $total [dict get $counts R]]
}

finish
