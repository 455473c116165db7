# Global route

source flow/load.tcl
load_stage $build/place.odb

# Signal layers and capacity
# Crowding Metal2 slows detailed routing, so it keeps more of its capacity
# free than the layers above.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
# Metal4 and Metal5 keep all their tracks, as in route preparation.
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0

file delete $build/grt_congestion.rpt
tee -variable route_log {
  global_route -congestion_report_file $build/grt_congestion.rpt -allow_congestion -verbose
}

# Total overflow, from the router's final congestion report
set final_overflow ""
foreach line [split $route_log "\n"] {
  regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> final_overflow
}
if {$final_overflow eq ""} {
  error "no total overflow in the router's final congestion report"
}
puts "Global route final overflow: $final_overflow tracks"

# Overflow tiles in the midline channels
# The report file counts the router's two-dimensional grid, so it can list
# tiles over capacity where the final report, taken over the layers, has
# none. Entries without nets (usage 65535) are edges that the router has
# blocked, and are skipped.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set west_edge 0.0
set east_edge 1e9
set south_edge 0.0
set north_edge 1e9
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2 / $dbu}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2 / $dbu}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / $dbu}]
  set x1 [expr {[$box xMax] / $dbu}]
  set y0 [expr {[$box yMin] / $dbu}]
  set y1 [expr {[$box yMax] / $dbu}]
  if {$x1 <= $middle_x} {
    set west_edge [expr {max($west_edge, $x1)}]
  } else {
    set east_edge [expr {min($east_edge, $x0)}]
  }
  if {$y1 <= $middle_y} {
    set south_edge [expr {max($south_edge, $y1)}]
  } else {
    set north_edge [expr {min($north_edge, $y0)}]
  }
}
set overflow {total 0 vertical_channel 0 horizontal_channel 0}
set tiles {total 0 vertical_channel 0 horizontal_channel 0}
if {[file exists $build/grt_congestion.rpt]} {
  set report [open $build/grt_congestion.rpt]
  set amount 0
  set sources ""
  foreach line [split [read $report] "\n"] {
    regexp {srcs:(.*)} $line -> sources
    regexp {overflow:\s*(\d+)} $line -> amount
    if {![regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x0 y0 x1 y1]} continue
    if {[string trim $sources] eq ""} continue
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set places {total}
    if {$x > $west_edge && $x < $east_edge} {
      lappend places vertical_channel
    }
    if {$y > $south_edge && $y < $north_edge} {
      lappend places horizontal_channel
    }
    foreach place $places {
      dict incr overflow $place $amount
      dict incr tiles $place
    }
  }
  close $report
}
puts [format "Channels: vertical %.1f to %.1f um, horizontal %.1f to %.1f um" $west_edge $east_edge $south_edge $north_edge]
dict for {place amount} $overflow {
  puts "Global route report, $place: $amount tracks over capacity in [dict get $tiles $place] tiles"
}

estimate_parasitics -global_routing
report_stage_timing "global route"
write_db $build/grt.odb
