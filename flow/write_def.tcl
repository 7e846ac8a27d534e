# DEF of a stage for the layout picture

source [file join [file dirname [info script]] common flow.tcl]

read_db $::env(RESULTS_DIR)/$::env(IMAGE_STAGE)
write_def $::env(RESULTS_DIR)/picture.def
puts "flow: wrote $::env(RESULTS_DIR)/picture.def"
