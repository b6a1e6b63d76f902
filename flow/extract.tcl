# Extract a saved database's wires as sign-off does, one SPEF for each corner, in a process of its own, so that the
# stage that calls it keeps its database in memory as routed (extract_saved_corners in flow/eco.tcl)

source flow/common.tcl
read_corners
read_db $::env(EXTRACT_DATABASE)
extract_corners $::env(EXTRACT_STAGE)
puts "extracted $::env(EXTRACT_DATABASE) to $out/$::env(EXTRACT_STAGE)_*.spef"
