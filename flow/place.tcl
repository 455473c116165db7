# Placement

source flow/load.tcl
load_stage $build/grid.odb
set block [ord::get_db_block]

# Lift the keep-outs for global placement
# The placer counts every placement blockage in the core as used area of
# each region, so the SRAM halos made it judge every region overfull
# (GPL-0302) and diverge. The regions stand clear of the macros and their
# halos, so the blockages go while it runs and come back before repair.
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage getInstance]]
  odb::dbBlockage_destroy $blockage
}

# Global placement in the regions
# The regions hold their cells at about 65%, about 77% with the placer's
# padding, so the target density is 0.82. Each region stops at 20%
# overflow, because small regions whose overflow rose again while the
# engines spread were declared diverged (GPL-0323).
global_placement -density 0.82 -overflow 0.2 -pad_left 1 -pad_right 1
log_step "global placement in the regions"

# restore the keep-outs
foreach keepout $keepouts {
  lassign $keepout x0 y0 x1 y1 macro
  if {$macro eq "NULL"} {
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  } else {
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1 $macro
  }
}
puts "Restored [llength $keepouts] keep-outs"

# Drop the regions
# Timing-driven placement, repair, spare groups, clock trees and decap add
# cells of no region, which could stand only outside every fence: kept in
# the regions, the timing-driven rounds' 8,864 buffers made the placer give
# up (GPL-0307), and with their repairs undone the post-placement repair
# left 6,798 failing endpoints to setup repair. Each cell keeps its region's
# name, and the region boxes stay on the block for the floorplan check. The
# names are written again here, since scan replacement made new flops,
# which kept their groups but lost the floorplan's names.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    if {[odb::dbStringProperty_find $inst region] eq "NULL"} {
      odb::dbStringProperty_create $inst region [$group getName]
    }
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Hold the resets
# The rebuffering in the timing-driven rounds stops on the reset nets at
# their roots in u_clk_rst (RSZ-2008, wire step options empty), first on
# rst_core_mem_n and, with that one held, on rst_core_n. Design repair
# buffers them after global placement, and the test stage rebuilds them as
# trees.
set resets {}
foreach reset {rst_core_n rst_core_mem_n rst_core_lane_n rst_panel_n rst_panel_mem_n rst_panel_lane_n rst_link_n rst_host_n} {
  lappend resets [get_nets u_core/$reset]
}
set_dont_touch $resets

# Leave the held resets untimed
# Unbuffered, they reach their recovery checks with slews of microseconds
# (worst slack -1,511 ns), and the rounds scale every net's weight between
# the worst slack and the cut-off of the worst 10%, which left the real
# paths of -2 to -4 ns at a weight of about 1.
set_false_path -through $resets

# Global placement from the regions, timing driven
# The placer starts from the placement in the regions at a target density of
# 0.70. The scan, tree and hold stages add about 9,000 cells after it, most
# of them beside flops. Placed at 0.82, the engines had 349 tiles of 50 um
# over 75% before the trees and 623 after them, and legalizing the hold
# buffers moved logic up to 287 um, which took the worst register path from
# -1.26 to -5.35 ns at the clock-tree stage.
global_placement -skip_initial_place -timing_driven -density 0.70 -pad_left 1 -pad_right 1
unset_path_exceptions -through $resets
unset_dont_touch $resets
log_step "timing-driven global placement"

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
