# Extraction of a saved database in a session of its own (parasitics.tcl)
#
# EXTRACT_ODB names the database and EXTRACT_SPEF the file to write.

source [file join [file dirname [info script]] flow.tcl]

read_db $::env(EXTRACT_ODB)
set_routing_rc
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "flow: extracted $::env(EXTRACT_ODB) to $::env(EXTRACT_SPEF)"
