# Clock report case: the core clock mux drives nothing

set mux [[ord::get_db_block] findInst u_core_clock_mux.u_mux]
[$mux findITerm X] disconnect
puts "clocks: disconnected the output of u_core_clock_mux.u_mux"
