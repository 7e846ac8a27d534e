# Build the ECO route check's small block to a detailed route
#
# make openroad LEVEL=khojak_lane_pair SCRIPT=tests/cases/eco_route_build.tcl RESULTS_DIR=DIR
# writes DIR/5_3_detail_route.odb. The cells of the long chain stand about
# 100 um apart, so that the ECO stage repairs it.

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_liberty $::env(STDCELL_LIB_SLOW)
read_verilog tests/cases/eco_route_block.v
link_design eco_route_block

initialize_floorplan -die_area {0 0 420 60} -core_area {10 10 410 50} -site $::env(SITE)
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $::env(TRACK_PITCH_X) -y_offset 0 -y_pitch $::env(TRACK_PITCH_Y)
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
place_pins -hor_layers Metal3 -ver_layers Metal2

# Place each cell by hand: the chain across the core, the short path at its west end
set places {
  u_launch 20 20  u_g1 80 20  u_g2 140 30  u_g3 200 20  u_g4 260 30  u_g5 320 20
  u_g6 360 30  u_g7 380 20  u_capture 390 30  u_out 395 20
  u_side 30 30  u_m1 40 20  u_side_out 50 30
}
set block [ord::get_db_block]
set units [$block getDefUnits]
foreach {name x y} $places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco_route_build: no cell $name" }
  $inst setLocation [expr {int($x * $units)}] [expr {int($y * $units)}]
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
global_route
detailed_route -droute_end_iter 10
file mkdir $::env(RESULTS_DIR)
write_db $::env(RESULTS_DIR)/5_3_detail_route.odb
puts "eco_route_build: wrote $::env(RESULTS_DIR)/5_3_detail_route.odb"
