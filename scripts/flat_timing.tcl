# Flat timing of the slice

# Run as: FLAT_CORNER=ss FLAT_MODE=func sta -no_init -exit scripts/flat_timing.tcl
set failures {}
set results {}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc note {line} {
  lappend ::results $line
  puts "flat_timing: $line"
}

proc failure {name detail} {
  lappend ::failures $name
  note "FAIL $name: $detail"
}

# Record a figure against its target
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
  if {$status eq "FAIL"} {
    lappend ::failures $name
  }
  note [format "%s %s %s (%s %s %s)%s" $status $name $shown $bound $limit $unit \
    [expr {$detail eq "" ? "" : ", $detail"}]]
}

proc finish {} {
  note [format "summary oduxc flat %s %s: %d figures, %d failed%s" $::flat_corner $::mode \
    [llength [lsearch -all -regexp $::results {^(PASS|FAIL) }]] [llength $::failures] \
    [expr {[llength $::failures] ? " ([join [lsort -unique $::failures] {, }])" : ""}]]
  if {[info exists ::env(FLAT_REPORT)]} {
    file mkdir [file dirname $::env(FLAT_REPORT)]
    set file [open $::env(FLAT_REPORT) w]
    puts $file [join $::results \n]
    close $file
  }
  exit [expr {[llength $::failures] ? 1 : 0}]
}

# Read the session's settings
# FLAT_REPORT keeps the result lines, the FLAT_*_NETLIST and FLAT_*_SPEF
# settings replace the final views, and FLAT_LIMIT_<NAME> a target.
set flat_corner [string tolower [setting FLAT_CORNER ""]]
set mode [setting FLAT_MODE func]
set process [dict get {ss SS ff FF} [expr {$flat_corner in {ss ff} ? $flat_corner : "ss"}]]
if {$flat_corner ni {ss ff} || $mode ni {func shift}} {
  puts "flat_timing: FAIL setting: FLAT_CORNER must be ss or ff and FLAT_MODE func or shift"
  exit 1
}
set port_netlist [setting FLAT_PORT_NETLIST build/oduxc_port/final.v]
set top_netlist [setting FLAT_TOP_NETLIST build/oduxc/final.v]
set port_spef [setting FLAT_PORT_SPEF build/oduxc_port/final.spef]
set top_spef [setting FLAT_TOP_SPEF build/oduxc/final.spef]
set sdc constraints/oduxc.$mode.sdc
set paths_shown [setting FLAT_PATHS 10]

# Targets in ps
set limits {insertion 595 hierarchy_skew 100 partition_skew 80 slack 0}
dict for {name value} $limits {
  set override FLAT_LIMIT_[string toupper $name]
  if {[info exists ::env($override)]} {
    dict set limits $name $::env($override)
    note "note: target $name set to $::env($override) by $override"
  }
}

# Check that every view exists
note "flat timing of oduxc at $flat_corner in $mode mode"
foreach file [list $port_netlist $top_netlist $port_spef $top_spef $sdc] {
  if {![file exists $file]} {
    failure views "$file not found"
  }
}
if {[llength $failures]} {
  finish
}

# Read the cells of one corner
# Every threshold voltage is read, so that no cell the flow swapped in is a
# black box.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212 1140
define_corners $flat_corner
foreach vt {R L SL} {
  foreach {group date} {SEQ 220123 INVBUF 220122 AO 211120 OA 211120 SIMPLE 211120} {
    set name $library_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$date.lib
    if {[file exists $name.gz]} {
      append name .gz
    }
    read_liberty $name
  }
}
read_liberty $library_dir/fakeram_256x128.lib

# Link the top over the partition's netlist
read_verilog $port_netlist
read_verilog $top_netlist
if {[catch {link_design oduxc} message]} {
  failure link "link_design failed: $message"
  finish
}
set black_boxes {}
set partitions 0
set cell_count 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    if {[get_property $cell ref_name] eq "oduxc_port"} {
      incr partitions
    }
    continue
  }
  incr cell_count
  set library_cell [get_property $cell liberty_cell]
  if {($library_cell eq "NULL" || $library_cell eq "") && [get_property $cell ref_name] ne "fakeram_256x128"} {
    lappend black_boxes "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $black_boxes]} {
  failure link "[llength $black_boxes] black boxes, first [lrange $black_boxes 0 4]"
} elseif {$partitions != 8} {
  failure link "$partitions partition instances of oduxc_port, expected 8"
} else {
  note "pass link: $cell_count leaf cells, 8 partitions, no black box"
}
if {[llength $failures]} {
  finish
}

# Read the top's parasitics and each partition copy's
read_spef $top_spef
for {set port 0} {$port < 8} {incr port} {
  read_spef -path u_port$port $port_spef
}

# Answer each clock's mean arrival once while the constraints are read
# The SDC counts every port group and scan chain from the mean clock arrival,
# and each count walks every register of the flat design, hundreds of times
# over. Nothing the SDC sets after its first count moves a clock arrival, so
# once the SDC has sourced the sign-off helper, its register walk and its
# answer per clock are kept.
proc cache_clock_arrival {command code result operation} {
  if {![string match "*signoff/sdc.tcl*" $command] || [info commands ::at_mean_arrival] eq ""
      || [info commands ::clock_arrival::latencies] eq ""} {
    return
  }
  catch {rename ::clock_arrival::latencies_once ""}
  catch {rename ::clock_arrival::at_mean_arrival_once ""}
  rename ::clock_arrival::latencies ::clock_arrival::latencies_once
  rename ::at_mean_arrival ::clock_arrival::at_mean_arrival_once
  array unset ::clock_arrival::cached
  proc ::clock_arrival::latencies {{skip {}}} {
    variable cached
    if {![info exists cached(latencies,$skip)]} {
      set cached(latencies,$skip) [latencies_once $skip]
    }
    return $cached(latencies,$skip)
  }
  proc ::at_mean_arrival {clock} {
    upvar #0 ::clock_arrival::cached cached
    if {![info exists cached(answer,$clock)]} {
      set cached(answer,$clock) [::clock_arrival::at_mean_arrival_once $clock]
    }
    return $cached(answer,$clock)
  }
}
trace add execution source leave cache_clock_arrival

# Read the mode's constraints with the trees propagated
# The SDC's port budgets follow the mean clock arrival of the built tree.
set clock_tree_built 1
read_sdc $sdc
trace remove execution source leave cache_clock_arrival
set_propagated_clock [all_clocks]

# Take the partition's crossing bounds for each copy's clocks
# The partition's SDC bounds its crossings between rx_clk and core_clk by
# one core cycle with no hold check, since the Gray pointers and the FIFO
# words they qualify cross through two-flop synchronizers (proved by the
# sign-off crossings check). The top's SDC has no such bound, since no path
# of the top's own crosses between the two, so flat timing would time the
# partitions' synchronizers as synchronous paths. Each copy's rx_clk is the
# top's rx<p>_clk.
for {set port 0} {$port < 8} {incr port} {
  set rx_clock [get_clocks rx${port}_clk]
  if {![llength $rx_clock]} {
    failure crossing_bounds "no clock rx${port}_clk in $mode mode"
    finish
  }
  set_max_delay 940 -ignore_clock_latency -from $rx_clock -to [get_clocks core_clk]
  set_false_path -hold -from $rx_clock -to [get_clocks core_clk]
  set_max_delay 940 -ignore_clock_latency -from [get_clocks core_clk] -to $rx_clock
  set_false_path -hold -from [get_clocks core_clk] -to $rx_clock
}

# Read the top's parasitics again
# OpenSTA times a port load set after the SPEF wrongly until the SPEF is read
# again, and the SDC sets the loads of the top's ports.
read_spef $top_spef

# Count drivers whose nets the SPEF files cover only in part
# OpenSTA does not join a net's parasitics across a hierarchy boundary, so a
# net that enters a partition keeps only the top's part of its wire.
with_output_to_variable annotation {
  report_parasitic_annotation
}
foreach line [split $annotation \n] {
  if {[regexp {Found (\d+) (.*)\.} $line -> count what]} {
    note "parasitics: $count $what"
  }
}

# Sum setup and hold by capture clock
# Each endpoint counts once, with its worst path. Path ends are read at once,
# because a later report frees them.
set worst {}
foreach {side delay} {setup max hold min} {
  set groups {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint] {
    set clock [get_property $end endpoint_clock]
    set group [expr {$clock eq "" || $clock eq "NULL" ? "unclocked" : [get_name $clock]}]
    set slack [get_property $end slack]
    dict lappend groups $group $slack
    if {$slack < 0} {
      dict lappend worst $side,$group [list $slack [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
    }
  }
  if {![dict size $groups]} {
    failure ${side}_groups "no $side path in $mode mode"
    continue
  }
  note "$side by capture clock, $flat_corner $mode"
  foreach group [lsort [dict keys $groups]] {
    set slacks [lsort -real [dict get $groups $group]]
    set negative [lmap slack $slacks {expr {$slack < 0 ? $slack : [continue]}}]
    set total [expr {[llength $negative] ? [tcl::mathop::+ {*}$negative] : 0.0}]
    figure ${side}_wns_$group [lindex $slacks 0] min [dict get $limits slack] ps \
      [format "TNS %.1f ps, %d of %d endpoints failing" $total [llength $negative] [llength $slacks]]
    # Name the worst failing paths of the group
    if {[dict exists $worst $side,$group]} {
      foreach entry [lrange [lsort -real -index 0 [dict get $worst $side,$group]] 0 2] {
        note [format "  %8.1f ps  %s -> %s" {*}$entry]
      }
    }
  }
}

# Report the worst paths across the partition boundary
# A path crosses when it passes a pin of a partition instance.
set boundary [get_pins {u_port*/*}]
if {![llength $boundary]} {
  failure boundary_paths "no partition boundary pins found"
} else {
  foreach {side delay} {setup max hold min} {
    set crossing {}
    foreach end [find_timing_paths -path_delay $delay -through $boundary -group_path_count $paths_shown \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
      lappend crossing [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
    }
    if {![llength $crossing]} {
      failure boundary_$side "no $side path crosses the partition boundary"
      continue
    }
    set crossing [lrange [lsort -real -index 0 $crossing] 0 [expr {$paths_shown - 1}]]
    note "worst $side paths across the boundary"
    foreach entry $crossing {
      note [format "  %8.1f ps  %s -> %s" {*}$entry]
    }
    figure boundary_${side}_slack [lindex $crossing 0 0] min [dict get $limits slack] ps \
      "worst of [llength $crossing] shown"
    report_checks -path_delay $delay -through $boundary -group_path_count 1 -endpoint_path_count 1 \
      -fields {slew capacitance fanout} -digits 1
  }
}

# Measure insertion delay and skew flat
# Latency is the late arrival of the rising edge at each register and SRAM
# clock pin. A register the clock does not reach fails, since it would be
# left out of every figure.
proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || abs($time) > 1e20} {
    return ""
  }
  return $time
}

proc spread {times} {
  if {![llength $times]} {
    return {"" "" ""}
  }
  set sorted [lsort -real -index 1 $times]
  return [list [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end 1] - [lindex $sorted 0 1]}]]
}

# Lift the test enable's case value for the arrivals of shift mode
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so the
# registers behind the gates would have no arrival. The kit's ICG has one
# rising arc from CLK to GCLK, with no condition, so with SE free a rising
# edge through a gate takes the delay that it has in shift.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  note "insertion and skew below are read with the case value on scan_en lifted, slack above with it"
}

array set sinks {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  set time [arrival $pin]
  if {![llength $clocks] || $time eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set name [get_full_name $pin]
  set clock [get_name [lindex $clocks 0]]
  set scope top
  regexp {^u_port(\d+)/} $name -> scope
  if {[regexp {^rx\d+_clk$} $clock]} {
    set clock rx_clk
  }
  lappend sinks($clock,$scope) [list $name $time]
}
if {[llength $unclocked]} {
  failure clock_reach "[llength $unclocked] register clock pins without a clock arrival in $mode mode, first [lrange $unclocked 0 2]"
}
foreach clock {core_clk rx_clk} {
  set scopes [lsort -dictionary [lmap key [array names sinks $clock,*] {lindex [split $key ,] 1}]]
  if {![llength $scopes]} {
    failure insertion_$clock "no register clock pin on $clock"
    continue
  }
  set all {}
  foreach scope $scopes {
    set times $sinks($clock,$scope)
    lappend all {*}$times
    if {$scope eq "top"} {
      continue
    }
    lassign [spread $times] early late width
    figure partition_skew_${clock}_u_port$scope $width max [dict get $limits partition_skew] ps \
      [format "%d pins, %.1f to %.1f ps" [llength $times] [lindex $early 1] [lindex $late 1]]
  }
  lassign [spread $all] early late width
  figure insertion_$clock [lindex $late 1] max [dict get $limits insertion] ps "[llength $all] pins, latest [lindex $late 0]"
  if {$clock eq "core_clk"} {
    figure hierarchy_skew_core_clk $width max [dict get $limits hierarchy_skew] ps \
      "SRAM clock pins included, earliest [lindex $early 0], latest [lindex $late 0]"
  }
}

finish
