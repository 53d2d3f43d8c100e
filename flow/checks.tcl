# Constraint, macro and supply checks

set failures {}

# Read the constraints again and catch any name that matches nothing
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
foreach line [split $messages \n] {
  if {[regexp {not found|no valid objects|matches nothing} $line]} {
    lappend failures "constraint: $line"
  }
}

# Find unconstrained endpoints, unclocked registers and loops
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set messages [utl::teeStringEnd]
foreach line [split $messages \n] {
  if {[string trim $line] ne ""} {
    lappend failures "timing: $line"
  }
}

# Check that every macro is placed inside the core, on the site grid and
# clear of every other macro
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend failures "macro: $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0} {
    lappend failures "macro: $name is off the site grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Check that every supply pin is on its net and every net is one grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
# Before legalization, cells do not sit on the rails yet, so only the grid
# itself is checked there.
set grid_scope [expr {[info exists ::env(FLOW_STOP)] ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
  set terminals [expr {[llength [[$block findNet $net] getBTerms]] ? "" : "-dont_require_terminals"}]
  if {[catch {check_power_grid -net $net {*}$grid_scope {*}$terminals} message]} {
    lappend failures "supply: $net: $message"
  }
}

# Report
set report [open $out/reports/checks.rpt w]
foreach failure $failures {
  puts $report $failure
}
puts $report "failures [llength $failures]"
close $report
if {[llength $failures]} {
  error "[llength $failures] checks failed, listed in $out/reports/checks.rpt"
}
puts "Constraint, macro and supply checks passed"
