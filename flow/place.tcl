# Placement

source flow/load.tcl
load_stage $build/grid.odb

# Soft slice regions
# The global placer takes a region as a fence and then misjudges its free
# area around the SRAMs, so each slice's cells start at the centre of their
# region instead, the regions are dropped, and the placer spreads the cells
# from there without an initial placement. A slice keeps to its quadrant but
# may spill into the bands and channels.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] || [[$inst getMaster] isPad]} continue
  $inst setLocation $core_x $core_y
}
foreach group [$block getGroups] {
  set box [lindex [[$group getRegion] getBoundaries] 0]
  foreach inst [$group getInsts] {
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  puts "Seeded [llength [$group getInsts]] cells of [$group getName]"
}
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# global placement, timing driven
log_step "seeded slice regions"
global_placement -skip_initial_place -timing_driven -density 0.60 -pad_left 1 -pad_right 1

log_step "global placement"

# repair slew, capacitance, fanout and setup
source flow/place_repair.tcl

log_step "setup repair"

# legalize
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
log_step "detailed placement"

estimate_parasitics -placement
report_stage_timing placement
write_db $build/[expr {$setup_repair ? "place" : "place_ci"}].odb
