# Clock report fixture with the band tap enabled from a gated register

read_db $::env(FIXTURE_DB)
set block [ord::get_db_block]
set gate [$block findInst {u_tap_band.u_gate.u_icg}]
if {$gate eq "NULL"} {
  error "band tap gate not found"
}

# Walk the gated clock through its buffers to the first register
set net [[$gate findITerm GCLK] getNet]
set register ""
while {$register eq "" && $net ne "NULL"} {
  set next "NULL"
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK]} {
      set register $inst
      break
    }
    if {[string match BUF* $master] && [$iterm isInputSignal]} {
      set next [[$inst findITerm Y] getNet]
    }
  }
  set net $next
}
if {$register eq ""} {
  error "no register found behind the band tap's gate"
}

# Drive the gate's enable from that register
set enable [$gate findITerm ENA]
$enable disconnect
$enable connect [[$register findITerm QN] getNet]
puts "band tap enable now comes from [$register getName]"
write_db $::env(FIXTURE_OUT)
