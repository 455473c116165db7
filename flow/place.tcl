# Placement

source flow/load.tcl
load_stage $build/grid.odb
set block [ord::get_db_block]

# Clock the clock gates early
# Clocks stay ideal until the tree stage, but each clock gate stands a tree
# branch above its registers. On the tree stage's database of
# full-74014a3 the worst path into each gate's enable was launched 0.88 to
# 1.32 ns after the gate's own clock (10th to 90th percentile of the 408
# gates, median 1.11 ns), so placement saw the colour history's gate
# enables with 1.0 ns to spare and the tree stage found them at -0.38 ns.
# The gates' clock pins take an ideal latency of -1.1 ns in this stage, so
# that the timing-driven rounds and setup repair work on those paths.
set gate_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gate_clocks [get_pins "[$inst getName]/CLK"]
  }
}
if {![llength $gate_clocks]} {
  error "no clock gate found"
}
set_clock_latency -1.1 $gate_clocks
puts "Clock gates clocked 1.1 ns early: [llength $gate_clocks]"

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
#
# The rate buffers and the SRAM interface strips stay where the regions put
# them through the timing-driven rounds below, held fixed, and are freed for
# repair and legalization after. Freed with the rest, 525 of rate buffer 0's
# 542 cells and 181 of its 216 interface cells went to the far side of
# rb_mem 0 from its pins, towards pkt_demux, in full-e07484a, so the SRAM's
# address, data in and data out crossed the spine rather than the rate
# buffer's 68-bit write port. Kept as regions instead, the strips made the
# placer diverge at its first step (GPL-0304) in a trial.
set held {}
foreach group [$block getGroups] {
  set hold [regexp {^(rate_buffer|sram)_} [$group getName]]
  foreach inst [$group getInsts] {
    if {[odb::dbStringProperty_find $inst region] eq "NULL"} {
      odb::dbStringProperty_create $inst region [$group getName]
    }
    if {$hold} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  odb::dbGroup_destroy $group
}
puts "Cells held through the timing-driven rounds: [llength $held]"
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Bring the SRAM interface registers to their pins
# The strips run the length of each pin edge, and placement in the regions
# put each register where its logic pulled it along the strip, up to 335 um
# from its pin (spr_mem 2 in full-e485833). Each input register, with the
# buffers between it and its pins, moves to the column of its nearest pin
# when it stands over 100 um away, and each load of an SRAM data output to
# its pin's column when it stands over 30 um to one side. All of them stay
# held through the timing-driven rounds.
set dbu [$block getDbUnitsPerMicron]
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc move_to_column {inst x} {
  set box [$inst getBBox]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x - ([$box xMax] - [$box xMin]) / 2}] [$box yMin]
  $inst setPlacementStatus FIRM
}
set input_registers {}
set moved_outputs 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {$inst eq $macro || [[$inst getMaster] isBlock]} continue
        lassign [centre $inst] x y
        if {abs($x - $pin_x) > 30 * $dbu} {
          move_to_column $inst $pin_x
          lappend held $inst
          incr moved_outputs
        }
      }
      continue
    }
    set chain {}
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      lappend chain [$driver getInst]
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver eq "NULL" || ![regexp {^sg13g2_s?df} [[[$driver getInst] getMaster] getName]]} continue
    set flop [$driver getInst]
    lassign [centre $flop] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {![dict exists $input_registers $flop] || $distance < [lindex [dict get $input_registers $flop] 0]} {
      dict set input_registers $flop [list $distance $pin_x $chain]
    }
  }
}
set moved_inputs 0
dict for {flop entry} $input_registers {
  lassign $entry distance pin_x chain
  if {$distance <= 100 * $dbu} continue
  foreach inst [concat [list $flop] $chain] {
    move_to_column $inst $pin_x
    lappend held $inst
  }
  incr moved_inputs
}
puts "SRAM registers brought to their pins: $moved_inputs input registers, $moved_outputs data output loads"

# Buffer the wide SRAM input nets
# Each SRAM's BIST data register drives all of its A_BIST_DIN pins, 32 or
# 64 along a 784 um pin edge. The timing-driven rounds and design repair
# strung that net into a chain of eight buffers, 4.4 ns from the register
# to spr_mem 1's last pins in full-c47c7b5, the worst setup path at
# sign-off (-2.28 ns at the slow corner). Such a net now gets a tree
# instead: a buffer at the middle of each group of at most eight pins
# within 150 um, and one large buffer at the middle of the groups, held
# with the register's own net through this stage's rounds and repairs.
source flow/groups.tcl
set dbu [$block getDbUnitsPerMicron]
set span [expr {150 * $dbu}]
set wide_nets [dict create]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    dict set wide_nets [$net getName] $net
  }
}
set sram_tree_cells {}
set sram_tree_nets {}
dict for {name net} $wide_nets {
  set items {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
      lassign [$load getAvgXY] found x y
      lappend items [list $load $x $y]
    }
  }
  if {[llength $items] <= 8} continue
  set index [llength $sram_tree_cells]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] sram_in_$index]
  set root_net [odb::dbNet_create $block sram_in_${index}_net]
  [$root findITerm A] connect $net
  [$root findITerm X] connect $root_net
  lappend sram_tree_cells $root
  lappend sram_tree_nets $net $root_net
  set xs {}
  set ys {}
  foreach group [load_groups $items $span] {
    set gx [expr {([tcl::mathfunc::max {*}[lmap item $group {lindex $item 1}]] + [tcl::mathfunc::min {*}[lmap item $group {lindex $item 1}]]) / 2}]
    set gy [expr {([tcl::mathfunc::max {*}[lmap item $group {lindex $item 2}]] + [tcl::mathfunc::min {*}[lmap item $group {lindex $item 2}]]) / 2}]
    set buffer_name sram_in_[llength $sram_tree_cells]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $buffer_name]
    $buffer setLocation $gx $gy
    $buffer setPlacementStatus PLACED
    set group_net [odb::dbNet_create $block ${buffer_name}_net]
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm X] connect $group_net
    foreach item $group {
      [lindex $item 0] disconnect
      [lindex $item 0] connect $group_net
    }
    lappend sram_tree_cells $buffer
    lappend sram_tree_nets $group_net
    lappend xs $gx
    lappend ys $gy
  }
  $root setLocation [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
  $root setPlacementStatus PLACED
  puts [format "SRAM input net %s: %d pins in %d groups" $name [llength $items] [expr {[llength $sram_tree_cells] - $index - 1}]]
}
global_connect
set_dont_touch [lmap inst $sram_tree_cells {get_cells [$inst getName]}]
set_dont_touch [lmap net $sram_tree_nets {get_nets [$net getName]}]
puts "SRAM input trees: [llength $sram_tree_cells] buffers"

# Hold the resets
# The rebuffering in the timing-driven rounds stops on the reset nets at
# their roots in u_clk_rst (RSZ-2008, wire step options empty), first on
# rst_core_mem_n and, with that one held, on rst_core_n. Design repair
# buffers them after global placement, and the test stage rebuilds them as
# trees.
set resets {}
foreach reset {rst_core_n rst_core_mem_n rst_core_lane_n rst_core_link_n rst_panel_n rst_panel_mem_n rst_panel_lane_n rst_link_n rst_host_n} {
  lappend resets [get_nets u_core/$reset]
}
set_dont_touch $resets

# Hold the nets inside the synchronizers
# In the first build of the reset changes the timing-driven rounds pulled
# the link error synchronizer's second stage towards the status register,
# 1 mm from its first stage, and buffered the net between them. That takes
# resolution time from the synchronizer and leaves the test stage no scan
# order for the pair. The first stages' output nets are held through the
# rounds, and each second stage is then moved onto its first stage before
# repair, which buffers the second stage's output instead.
set synchronizers {}
foreach inst [$block getInsts] {
  if {![string match *stage1* [plain_name $inst]]} continue
  set net [[$inst findITerm Q] getNet]
  set second NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
      set second [$iterm getInst]
    }
  }
  if {$second eq "NULL" || [llength [$net getITerms]] != 2} {
    error "[plain_name $inst]: its output does not drive one flop alone"
  }
  $net setDoNotTouch 1
  lappend synchronizers $inst $second $net
}
puts "Synchronizers held together: [expr {[llength $synchronizers] / 3}]"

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
#
# Two parts of the south-west quadrant that no region owns are blocked while
# the rounds run: the strip between pkt_demux and lb_mem 2's strip, below
# rb_mem 0, and the corner below mbist. The rounds spread each engine from
# its region, and with the rate buffers held, 3,645 of engine 0's cells (its
# substream demultiplexer among them) stood south of the spine, most of them
# in and around those spaces, away from their rate buffer and the rest of
# the engine (trial place-held in the record grt-e07484a): on the clock-tree
# database 514 nets crossed the spine away from its gap and bands, and
# clk_core read -6.82 ns at global route. With the spaces blocked, 1,544
# stayed south, 345 nets crossed away from the gap and bands, and clk_core
# read -1.25 ns (trial place-voids). Repair, the scan and clock-tree stages
# and decap may use the spaces after.
set region_box {}
foreach name {slice_engine_2 pkt_demux mbist sram_lb_2} {
  dict set region_box $name [odb::dbStringProperty_find $block "region $name"]
  dict set region_box $name [[dict get $region_box $name] getValue]
}
lassign [dict get $region_box slice_engine_2] e2x0 e2y0 e2x1 e2y1
lassign [dict get $region_box pkt_demux] dx0 dy0 dx1 dy1
lassign [dict get $region_box mbist] mx0 my0 mx1 my1
lassign [dict get $region_box sram_lb_2] lx0 ly0 lx1 ly1
set dbu [$block getDbUnitsPerMicron]
set voids {}
# The back of each SRAM whose own slice spilled behind it in
# full-6e48aad (lb_mem 0, 348 engine 0 cells, and spr_mem 2, 972 engine 2
# cells, within 200 um) is blocked as well, from the halo to the core edge.
set core [$block getCoreArea]
set backs {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set name [plain_name $macro]
  if {![string match {*g_slice\[0\].u_slice_engine/u_lb_mem*} $name] && ![string match {*g_slice\[2\].u_spr_render/u_spr_mem*} $name]} continue
  set box [$macro getBBox]
  if {[$macro getOrient] eq "R0"} {
    lappend backs [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu) + 10}] [expr {[$box xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
  } else {
    lappend backs [list [expr {[$box xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu) - 10}]]
  }
}
if {[llength $backs] != 2} {
  error "found [llength $backs] of the two SRAM backs to block"
}
foreach box [concat [list [list $dx1 $e2y1 $lx0 $dy1] [list $mx0 $e2y0 $mx1 $my0]] $backs] {
  lassign $box x0 y0 x1 y1
  lappend voids [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  puts [format "Void held free in the timing-driven rounds: (%.1f, %.1f) to (%.1f, %.1f)" $x0 $y0 $x1 $y1]
}
global_placement -skip_initial_place -timing_driven -density 0.70 -pad_left 1 -pad_right 1
foreach void $voids {
  odb::dbBlockage_destroy $void
}
unset_path_exceptions -through $resets
unset_dont_touch $resets
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set far 0
foreach {first second net} $synchronizers {
  $net setDoNotTouch 0
  lassign [$first getLocation] x y
  lassign [$second getLocation] x2 y2
  if {abs($x - $x2) + abs($y - $y2) > 20 * $dbu} {
    incr far
  }
  $second setLocation $x $y
}
puts "Synchronizers: $far second stages moved from over 20 um away onto their first stage"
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
# Free the SRAM input trees
# The scan stage connects a chain to each register's net, and a later
# repair_design stopped on that net while its one load, the tree's root,
# was held (RSZ-3006).
unset_dont_touch [lmap inst $sram_tree_cells {get_cells [$inst getName]}]
unset_dont_touch [lmap net $sram_tree_nets {get_nets [$net getName]}]

write_db $build/[expr {$setup_repair ? "place" : "place_ci"}].odb
