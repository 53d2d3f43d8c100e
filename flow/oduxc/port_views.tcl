# Partition abstract of the routed partition, before the top's detailed route
#
# The top's stages up to global routing take the early abstract of the
# partition's tree stage. Its obstructions end at the tree stage's highest
# shape (105.863 um in the fourth pass), those of the routed partition's
# abstract at its highest wire (106.349 um), so the top's router could use a
# strip along each partition's edge on M1 to M5 that the partition's own
# wires occupy, and sign-off's macros check finds the two abstracts unequal.
# This stage reads the routed abstract into a library of its own, moves
# every partition instance onto its master (the pins must be equal, or the
# swap fails), removes the early master and its library, and writes the
# global-routed database back in place. Placement, nets and route guides
# are unchanged. Run again on a database that already holds the routed
# master, it moves the instances onto the abstract read again.

read_db $::env(FLOW_OUT)/groute.odb
source flow/platform.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set lef $port_views/oduxc_port.lef
if {![file exists $lef]} {
  error "no partition abstract at $lef"
}
set old [$db findMaster oduxc_port]
if {$old eq "NULL"} {
  error "no oduxc_port master in the global-routed database"
}
set old_lib [$old getLib]

# A database that this stage wrote before holds the routed_a or routed_b
# library: the abstract goes into the other one.
set routed_lib oduxc_port_routed_a
if {[$old_lib getName] eq $routed_lib} {
  set routed_lib oduxc_port_routed_b
}

# Read the routed abstract under the new library's name
file copy -force $lef $out/$routed_lib.lef
read_lef -library $out/$routed_lib.lef
set new [[$db findLib $routed_lib] findMaster oduxc_port]
if {$new eq "NULL"} {
  error "no oduxc_port macro in $lef"
}
if {[llength [$new getMTerms]] != [llength [$old getMTerms]]} {
  error "pin counts differ: [llength [$old getMTerms]] early, [llength [$new getMTerms]] routed"
}

# Move the instances, then remove the early master and its library
set moved 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $old} {
    continue
  }
  if {![$inst swapMaster $new]} {
    error "[$inst getName] does not take the routed abstract"
  }
  incr moved
}
if {$moved != 8} {
  error "$moved partition instances moved, 8 expected"
}
odb::dbMaster_destroy $old
if {[llength [$old_lib getMasters]] == 0} {
  odb::dbLib_destroy $old_lib
}
set top [lindex [[lindex [$new getObstructions] 0] yMax] 0]
puts "Moved $moved partition instances onto the routed abstract (first obstruction to y = $top)"

# Write the database back in place
write_db $out/groute_views.odb
file rename -force $out/groute_views.odb $out/groute.odb
