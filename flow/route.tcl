# Detailed route

source flow/load.tcl
load_stage $build/route_prep.odb
set_propagated_clock [all_clocks]

# Route on Metal1 to Metal5
# The guides of the global route are read back, since a database keeps no
# guides.
read_guides $build/route.guide
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -output_drc $build/route_drc.rpt -output_maze $build/route_maze.log \
  -bottom_routing_layer Metal1 -top_routing_layer Metal5 -droute_end_iter 64 -verbose 1
log_step "detailed route"

# Check antennas after routing
check_antennas -report_file $build/route_antenna.rpt
write_db $build/route.odb
