# Floorplan

read_db $::env(FLOW_OUT)/scan.odb
source flow/platform.tcl
apply_flow_settings
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Shape the level, place its pins and macros
source flow/$level/floorplan.tcl

# Insert well taps and end caps
# The kit wants a tap within 30 um along each well; 25 um leaves margin.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

# Report and write
report_design_area
write_db $out/floorplan.odb
