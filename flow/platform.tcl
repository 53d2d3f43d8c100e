# ASAP7 views and corners

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
set vts $::env(FLOW_VTS)
set_thread_count $::env(FLOW_THREADS)
source $platform/liberty_suppressions.tcl

# Silence arcs that differ between the corners' libraries
# The fast SIMPLE libraries lack some arcs of the slow ones; timing takes
# each corner's own.
suppress_message STA 1111

# Find the partition's views
# Stages up to the top's placement take the early views of the partition's
# tree stage, and later ones the views of its routed database.
set port_views build/oduxc_port
if {[info exists ::env(FLOW_PORT_VIEWS)]} {
  set port_views $::env(FLOW_PORT_VIEWS)
}

# Read technology, cell and macro LEFs, unless a stage database holds them
if {[[ord::get_db] getTech] eq "NULL"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  if {$level eq "oduxc"} {
    read_lef $platform/lef/fakeram_256x128.lef
    read_lef $port_views/oduxc_port.lef
  }
}

# Read Liberty by corner
# A standard cell library comes first, so the session keeps its units (ps, fF).
proc cell_libraries {vt process} {
  set dir $::platform/lib/NLDM
  set libraries {}
  foreach {group date} {SEQ 220123 INVBUF 220122 AO 211120 OA 211120 SIMPLE 211120} {
    set name $dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$date.lib
    if {[file exists $name.gz]} {
      append name .gz
    }
    lappend libraries $name
  }
  return $libraries
}

set corners {slow SS fast FF}
if {[info exists ::env(FLOW_CORNER)]} {
  set corners [dict get {ss {slow SS} tt {typical TT} ff {fast FF}} $::env(FLOW_CORNER)]
}
define_corners {*}[dict keys $corners]
foreach {corner process} $corners {
  foreach vt $vts {
    foreach library [cell_libraries $vt $process] {
      read_liberty -corner $corner $library
    }
  }
  if {$level eq "oduxc"} {
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
    set view $port_views/oduxc_port_[string tolower $process].lib
    if {[file exists $view]} {
      read_liberty -corner $corner $view
    }
  }
}

# Keep out cells that the flow must not pick, and set layer parasitics,
# once a design is loaded
# DFFHQx4 has no scan twin, and scan flops and clock gates are placed by
# script only.
proc apply_flow_settings {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFHQNx2* DFFHQNx3*}
  source $::platform/setRC.tcl
}
