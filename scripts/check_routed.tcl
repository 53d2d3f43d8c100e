# Every signal net with two or more pins has routed wires
#
# Run as: CHECK_DB=build/LEVEL/route.odb openroad -exit scripts/check_routed.tcl
# or source it in a session that has the database loaded. It writes the
# nets without wires to CHECK_REPORT, if given, and fails when there is one.

proc check_routed {block report} {
  set missing {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend missing [$net getName]
    }
  }
  if {$report ne ""} {
    set handle [open $report w]
    puts $handle "[llength $missing] signal nets without wires"
    foreach name $missing {
      puts $handle $name
    }
    close $handle
  }
  if {[llength $missing] > 0} {
    error "check_routed: FAIL, [llength $missing] signal nets without wires, e.g. [lrange $missing 0 4]"
  }
  puts "check_routed: PASS, every signal net with two or more pins has wires"
}

if {[info exists ::env(CHECK_DB)]} {
  read_db $::env(CHECK_DB)
  set report ""
  if {[info exists ::env(CHECK_REPORT)]} {
    set report $::env(CHECK_REPORT)
  }
  check_routed [ord::get_db_block] $report
}
