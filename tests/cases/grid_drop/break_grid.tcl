# Grid drop fixture without VDD's M8 to M9 vias

read_db $::env(FIXTURE_DB)
set removed 0
foreach wire [[[ord::get_db_block] findNet VDD] getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia]} {
      continue
    }
    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
    if {[[$via getBottomLayer] getName] eq "M8"} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
if {!$removed} {
  error "no M8 to M9 via of VDD was found"
}
puts "Removed $removed VDD vias between M8 and M9"
write_db $::env(FIXTURE_OUT)
