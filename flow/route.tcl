# Detailed route

source flow/load.tcl
source flow/antenna.tcl
load_stage $build/route_prep.odb
set_propagated_clock [all_clocks]

# Route on Metal1 to Metal5
# The guides of the global route are read back, since a database keeps no
# guides. Metal1 serves for pin access only.
read_guides $build/route.guide
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -output_drc $build/route_drc.rpt \
  -droute_end_iter 64 -verbose 1
log_step "detailed route"

# Keep the detailed routes
# The first antenna round of full-7bb1df1 stopped the stage after 41 minutes
# of detailed routing (GRT-0232 in the incremental global route), and the
# routes were lost, so they are written before any repair.
check_antennas -report_file $build/route_antenna_0.rpt
write_db $build/route.odb

# Bound the incremental global routes
# Each antenna round routes the changed nets again in the global router,
# which carries the 43 tracks of overflow round the spine and would run its
# 50 rounds against them every time. Detailed routing follows each round,
# so the router accepts the overflow and stops after 5 rounds.
grt::set_allow_congestion 1
grt::set_congestion_iterations 5

# Repair antennas on the routed nets
# Diodes go in beside the gates of each net that still breaks a ratio, and
# the router then reconnects the nets it has to, up to three rounds. When a
# round stops, route.odb keeps the routes without it, and sign-off's
# antenna check reports what is left.
set repaired [catch {
  for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $build/route_antenna_$round.rpt]
    puts "Antenna round $round: $violations nets over the ratio"
    if {$violations == 0} break
    repair_antennas_routed $build/route_antenna_$round.rpt antenna_route_$round
    detailed_route -output_drc $build/route_drc_$round.rpt -droute_end_iter 64 -verbose 1
    log_step "antenna round $round"
  }
} message]
if {$repaired} {
  puts "Antenna repair stopped: $message"
  puts "route.odb keeps the detailed routes without antenna repair"
} else {
  check_antennas -report_file $build/route_antenna.rpt
  write_db $build/route.odb
}
