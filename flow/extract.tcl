# Extract a routed database's parasitics in a session of its own
#
# extract_parasitics drops the router's patch wires from the database in
# memory (the sign-off command's notes on closing), so a stage that goes
# on to write its database has them extracted here, in a separate session
# that writes only the SPEF. The eighth pass's change stage extracted in
# its own session before it wrote its database, and the sign-off routing,
# drc and lvs checks then found 22,548 corner-spacing violations, 19,131
# via enclosures and 48 missing M2 shapes that the router had mended with
# patches (runs/eighth-pass.rst).
#
# Run as: FLOW_LEVEL=... FLOW_OUT=... FLOW_VTS=... FLOW_THREADS=...
#   EXTRACT_DB=in.odb EXTRACT_SPEF=out.spef openroad flow/extract.tcl

read_db $::env(EXTRACT_DB)
source flow/platform.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
file delete $level.totCap
