# Extract a saved database's wires as sign-off does, one SPEF for each corner, in a process of its own (flow/eco.tcl),
# since extraction drops the router's patches from the database in memory

source flow/common.tcl
read_corners
read_db $::env(EXTRACT_DATABASE)
extract_corners $::env(EXTRACT_STAGE)
puts "extracted $::env(EXTRACT_DATABASE) to $out/$::env(EXTRACT_STAGE)_*.spef"
