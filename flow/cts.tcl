# Clock trees and timing repair

source flow/load.tcl
load_stage $build/dft.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Delay the host link's functional clock
# The host inputs may change at the clock edge in func and in capture, so
# their path to the capture flops must outlast the capture latency of those
# flops for hold and stay within the func latency plus the 3.2 ns that
# their budget leaves for setup. In full-c47c7b5 the test clock reached the
# host mux from a core tree leaf, 5.83 ns after the clk_core pin at the slow
# corner, and seven delay cells on the mux's functional input (about 4.2 ns
# slow and 2 ns fast) moved the func window over that need. The long data
# and clock paths then lost about 0.6 ns to the 5% derates, and the inputs
# missed setup by 0.25 ns (slow) and hold by 0.20 ns (fast) at sign-off. The
# test clock now comes from the pad buffer on a line of its own (below),
# which puts the capture need about 3.4 ns (slow) earlier, so two delay
# cells remain.
set host_mux [$block findInst u_core/u_clk_rst/u_host_clk_mux.u_cell]
if {$host_mux eq "NULL"} {
  error "host clock mux not found"
}
lassign [$host_mux getLocation] x y
insert_delays [$host_mux findITerm A0] [lrepeat 2 sg13g2_dlygate4sd3_1] host_clk_delay $x $y

# Move the panel clock mux to the core clock's pad
# In capture clk_scan reaches the panel flops through this mux, which
# placement had put beside the panel logic, 1,900 um from the core clock's
# pad, where its test input hung on a core tree leaf. In full-c47c7b5 the
# panel flops took clk_scan 1.2 ns after the core flops at the fast corner,
# capture hold repair put up to 4.4 ns of delay cells (slow corner) into
# the core to panel crossings, and the lane FIFO's 8.333 ns bound in func
# missed by 1.59 ns at sign-off. Beside the pad, with its test input on the
# pad buffer after the trees are built (below), the panel tree starts where
# the core tree does. The functional input comes from the clk_panel pad,
# which stands 200 um away, directly: the buffers that placement repair put
# on the long wire to the old place go.
proc remove_unloaded_buffers {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} break
    set buffer [$driver getInst]
    set input_net [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $input_net
  }
}
set panel_mux [$block findInst u_core/u_clk_rst/u_panel_clk_mux.u_cell]
if {$panel_mux eq "NULL"} {
  error "panel clock mux not found"
}
set core_area [$block getCoreArea]
lassign [[[$block findInst u_pad_clk_core] findITerm p2c] getAvgXY] found x y
$panel_mux setLocation [expr {$x + 40 * $dbu}] [expr {[$core_area yMin] + 10 * $dbu}]
set functional_input [$panel_mux findITerm A0]
set old_net [$functional_input getNet]
set pad_net [[[$block findInst u_pad_clk_panel] findITerm p2c] getNet]
$functional_input disconnect
$functional_input connect $pad_net
remove_unloaded_buffers $old_net

# The tree builder moves a mux that drives a tree to the middle of its
# sinks, 1,800 um away, so the mux is legalized and held while it runs.
detailed_placement
$panel_mux setPlacementStatus FIRM
lassign [$panel_mux getLocation] x y
puts "Panel clock mux moved to ([expr {$x / $dbu}], [expr {$y / $dbu}]) um"

# Build the trees
# Liberty's fanout limit of 8 binds the tree too, so leaves take at most
# eight sinks and the trunk gets a buffer every 150 um. The root nets keep
# the default rule, since a non-default rule stopped later repair with
# ODB-0445 on this kit. The clock wire estimate is the fitted one of the
# stage's parasitics.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 150 \
  -distance_between_buffers 150 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 -repair_clock_nets -apply_ndr none
$panel_mux setPlacementStatus PLACED
log_step "clock tree"

# Move each clock inverter to its register
# The falling-edge registers at the SRAM inputs take their clock through an
# inverter, which repair_clock_inverters copies once for each register at
# the first inverter's place. In full-e485833 those copies stood 50 to
# 190 um from their registers after legalization, and five of the
# registers took 162 ps of clock slew at the typical corner (150 ps
# allowed). Each copy now stands at its register before the nets are
# split below, which then groups it with its neighbours. The builder places
# the copies itself, so they are moved after it. The registers stand in
# rows at the SRAM pin edges, where legalization still puts some copies
# 60 um or more away, so every copy also takes four times the drive.
set inverter_master [$db findMaster sg13g2_inv_4]
set moved_inverters 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_inv_* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "CLK"} continue
  lassign [[lindex $loads 0] getAvgXY] found x y
  $inst setLocation $x $y
  $inst swapMaster $inverter_master
  incr moved_inverters
}
puts "Clock inverters moved to their registers: $moved_inverters"

# Split wide and crowded clock nets
# The builder left branch nets up to 1,500 um wide, where macro sinks were
# clustered across the core and register taps fell beside an SRAM, and gave
# the prefetch clock gates' root buffers 16 loads. Loads of such a net are
# cut into groups of at most eight within a 150 um box (on the platform's
# clock wire model a 150 um wire adds about 9 ps of its own RC), and each
# group gets a buffer at its middle. Trunk nets, which drive only tree
# buffers, keep the builder's spacing.
source flow/groups.tcl

set span [expr {150 * $dbu}]
set split_nets 0
set split_buffers 0
set leaf_reach [expr {100 * $dbu}]
set moved_leaves 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set net [$output getNet]
  set items {}
  set sinks 0
  set branches 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend items [list $iterm $x $y]
    set load_name [[$iterm getInst] getName]
    if {![string match clk* $load_name]} {
      incr sinks
    } elseif {[string match clkbuf* $load_name]} {
      incr branches
    }
  }
  if {[llength $items] < 2 || ($sinks == 0 && [llength $items] <= 8)} continue
  set groups [load_groups $items $span]
  if {[llength $groups] == 1 && $branches == 0} {
    # Move a leaf buffer that stands away from its registers
    # In full-74014a3 the builder left 36 leaf buffers 100 to 320 um from
    # the box of their loads, most of them in spr_render 0, whose pixel
    # registers took 210 ps of clock slew at the typical corner (150 ps
    # allowed) on routes of 3.5 times their half-perimeter. Such a buffer
    # moves to the middle of its loads, and its input wire takes the
    # distance.
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    lassign [$output getAvgXY] found x y
    if {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1) > $leaf_reach} {
      $inst setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
      incr moved_leaves
    }
    continue
  }
  if {[llength $groups] == 1} {
    # Give registers on a trunk net a buffer of their own
    # In full-8742eb2 rate buffer 0's prefetch_head register hung on a
    # level-8 trunk net beside five leaf buffers, 490 um from the net's
    # driver, and took a 246 ps clock slew at the typical corner (150 ps
    # allowed), one buffer earlier than its neighbours. The registers of
    # such a net take one buffer and the tree buffers stay on the net. The
    # builder's dummy loads (clkload) count with the registers.
    if {$sinks == 0 || $branches == 0} continue
    set registers {}
    foreach item $items {
      if {![string match clkbuf* [[[lindex $item 0] getInst] getName]]} {
        lappend registers $item
      }
    }
    set groups [list $registers]
  }
  if {[llength $groups] > 8} {
    puts "Warning: [$inst getName] keeps a fanout of [llength $groups] after its split"
  }
  foreach group $groups {
    set xs [lmap item $group {lindex $item 1}]
    set ys [lmap item $group {lindex $item 2}]
    set name clksplit_${split_buffers}
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] $name]
    $buffer setLocation [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
    $buffer setPlacementStatus PLACED
    # The net takes _net after the buffer's name, since a net and an instance
    # of one name stop sign-off's netlist reader ("Cannot add cell").
    set leaf [odb::dbNet_create $block ${name}_net]
    $leaf setSigType CLOCK
    [$buffer findITerm X] connect $leaf
    foreach item $group {
      [lindex $item 0] disconnect
      [lindex $item 0] connect $leaf
    }
    [$buffer findITerm A] connect $net
    incr split_buffers
  }
  incr split_nets
}
puts "Clock nets split: $split_nets, with $split_buffers buffers; leaf buffers moved to their loads: $moved_leaves"
log_step "clock net split"

# Buffer the core clock at its pad
# The pad's input cell drove the 1.4 mm to the macro and register roots
# itself, 700 fF routed in full-7bb1df1, which gave a slew of 1.94 ns and
# 1.36 to 1.5 ns of delay at the roots at the slow corner. A large buffer
# at the core's edge beside the pad now drives that wire.
set pad_pin [[$block findInst u_pad_clk_core] findITerm p2c]
set pad_net [$pad_pin getNet]
lassign [$pad_pin getAvgXY] found x y
set core [$block getCoreArea]
set x [expr {min(max($x, [$core xMin] + 10 * $dbu), [$core xMax] - 10 * $dbu)}]
set y [expr {min(max($y, [$core yMin] + 10 * $dbu), [$core yMax] - 10 * $dbu)}]
set pad_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] clkbuf_pad_clk_core]
$pad_buffer setLocation $x $y
$pad_buffer setPlacementStatus PLACED
set root_net [odb::dbNet_create $block clkbuf_pad_clk_core_net]
$root_net setSigType CLOCK
foreach iterm [$pad_net getITerms] {
  if {$iterm eq $pad_pin} continue
  $iterm disconnect
  $iterm connect $root_net
}
[$pad_buffer findITerm A] connect $pad_net
[$pad_buffer findITerm X] connect $root_net
puts "Core clock pad buffer at [expr {$x / $dbu}] [expr {$y / $dbu}] um, driving [llength [$root_net getITerms]] pins"

# Feed the test clock muxes from the pad buffer
# Each mux's test input leaves its core tree leaf for a line of its own from
# the pad buffer, with a buffer every 300 um, so that in capture and shift
# the host and panel trees start about when the core tree does. The line
# runs along the core's south edge, then north.
proc feed_from_root {sink root_net prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [[$root_net getFirstOutput] getAvgXY] found x0 y0
  lassign [$sink getAvgXY] found x1 y1
  set across [expr {abs($x1 - $x0)}]
  set length [expr {$across + abs($y1 - $y0)}]
  set stages [expr {int($length / (300.0 * $dbu))}]
  set old_net [$sink getNet]
  $sink disconnect
  set previous $root_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set distance [expr {$length * $stage / ($stages + 1.0)}]
    if {$distance <= $across} {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $distance}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($distance - $across)}]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] ${prefix}_$stage]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${prefix}_${stage}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $net
    set previous $net
  }
  $sink connect $previous
  remove_unloaded_buffers $old_net
  puts [format "%s: %.0f um from the pad buffer, %d buffers" [plain_name [$sink getInst]] [expr {$length / $dbu}] $stages]
}
feed_from_root [$panel_mux findITerm A1] $root_net clkbuf_panel_test
feed_from_root [$host_mux findITerm A1] $root_net clkbuf_host_test

# Buffer the clock gates that drive far
# sg13g2_slgcp_1, the kit's only clock gate with a test enable, is weak, and
# the tree builder puts a gated tree's root at the middle of its sinks. In
# full-d546697 engine 1's demultiplexer gate drove 543 fF of wire routed
# round the spine to its root, with a slew of 3.4 ns and 3.06 ns of delay,
# and removal into the flops behind it missed by 3.17 ns. A gate whose
# output net spans over 150 um now drives one large buffer beside it.
set gate_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set gate_pin [$inst findITerm GCLK]
  set gate_net [$gate_pin getNet]
  if {$gate_net eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$gate_net getITerms] {
    lassign [$iterm getAvgXY] found px py
    lappend xs $px
    lappend ys $py
  }
  set reach [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$reach <= $span} continue
  lassign [$inst getLocation] x y
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] clkbuf_gate_$gate_buffers]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set gate_load [odb::dbNet_create $block clkbuf_gate_${gate_buffers}_net]
  $gate_load setSigType CLOCK
  foreach iterm [$gate_net getITerms] {
    if {$iterm eq $gate_pin} continue
    $iterm disconnect
    $iterm connect $gate_load
  }
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm X] connect $gate_load
  incr gate_buffers
}
puts "Clock gates buffered: $gate_buffers"

set_propagated_clock [all_clocks]

# Swap one mode's constraints for another's in this session.
# Deleting a clock deletes the delays and exceptions that name it. The
# others go by name.
proc load_mode {sdc} {
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      delete_generated_clock $clock
    }
  }
  delete_clock [all_clocks]
  unset_path_exceptions -to [get_ports {status[*]}]
  unset_path_exceptions -hold -from [all_inputs]
  unset_path_exceptions -hold -to [all_outputs]
  unset_path_exceptions -hold -to [get_pins -hierarchical */SCD]
  unset_case_analysis [get_ports {test_mode scan_en bist_start rst_n}]
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Lengthen the host test line
# The host tree reaches its registers through about 5 buffers and the core
# tree through about 19, so in capture and shift the host capture flops
# took clk_scan 1.2 ns before the mean of every clk_scan register in
# full-9f0a74c, over sign-off's port skew limit. Buffers go on the line at
# the mux's test input, one at a time with the trees timed in capture, until
# the mux output is within half a buffer of 0.5 ns later at the slow corner
# (about 0.1 ns a buffer, five in a trial on full-9f0a74c). More would come out of
# the host pins' capture hold at the fast corner (+0.62 ns) and, through its
# repair, out of the host inputs' func setup (+0.24 ns). Buffers rather than
# delay cells keep the core tree's ratio of slow to fast delay. In func the
# mux selects its other input, so nothing changes there.
load_mode constraints/capture.sdc
estimate_parasitics -placement
set host_clock [get_pins [plain_name $host_mux]/X]
set test_input [$host_mux findITerm A1]
set line_start [get_property $host_clock arrival_max_rise]
set line_buffers 0
set line_delay 0.0
set step 0.0
while {$line_delay + $step / 2 < 0.5 && $line_buffers < 8} {
  incr line_buffers
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] clkbuf_host_late_$line_buffers]
  $buffer setLocation {*}[$host_mux getLocation]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clkbuf_host_late_${line_buffers}_net]
  $net setSigType CLOCK
  set line_net [$test_input getNet]
  $test_input disconnect
  [$buffer findITerm A] connect $line_net
  [$buffer findITerm X] connect $net
  $test_input connect $net
  estimate_parasitics -placement
  set step [expr {[get_property $host_clock arrival_max_rise] - $line_start - $line_delay}]
  set line_delay [expr {$line_delay + $step}]
}
puts [format "Host test line: %d buffers added, mux output in capture %.3f ns later at the slow corner (%.3f ns)" \
  $line_buffers $line_delay [get_property $host_clock arrival_max_rise]]
load_mode constraints/func.sdc

set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast
report_clock_latency -include_internal_latency
report_stage_timing "clock tree, before repair"

# Clock late the registers that a late branch launches into
# The tree leaves up to 2.7 ns between its earliest and latest registers.
# In full-e485833 slice 1's blend registers took their clock 0.87 ns before
# the engine's vld_line_end register that launches into them, and missed
# setup by 1.07 ns at sign-off, while every path out of them kept 2.0 ns
# (F38). Hold repair below covers their inputs.
source flow/late_clock.tcl
clock_late_registers clklate
estimate_parasitics -placement
report_stage_timing "clock tree, late registers"

# Repair slew and capacitance on the moved nets, then setup and hold
# The test pins are free while repair_design buffers their nets, as in
# placement, and wires over 1,000 um get repeaters as there, which the
# reset and scan enable trees need across the core.
set test_pins [get_ports {test_mode scan_en bist_start}]
unset_case_analysis $test_pins
repair_design -max_wire_length 1000
set_case_analysis 0 $test_pins
log_step "design repair"

# Setup repair keeps a margin of 0.5 ns, the gap that sign-off's routed
# extraction has opened below this stage's placement estimate. Rebuffering
# is left out, as in placement.
set setup_margin 0.5
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp -sequence "unbuffer,sizeup,swap,clone"
log_step "setup repair"

# Output ports are left out of hold repair, as in the ECO: against the
# forwarded clocks they read about 5 ns here, where both corners share one
# generated-clock latency, and 1.03 ns at sign-off.
set_false_path -hold -to [all_outputs]
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0 -repair_tns 100
log_step "hold repair"

# The scan inputs' hold checks carry no condition on the scan enable in the
# Liberty, so the repair above covers the shift paths within each tree with
# the functional clocks. The chains cross between trees at lockup latches.

# Repair hold in capture
# clk_scan reaches every register through the host, core and panel trees,
# so the functional crossings become single-clock paths between trees.
# Hold from the input pins is repaired there as well, since the host clock's
# functional delay leaves the host inputs room for it. In a trial, delay on
# scan inputs broke the crossing bounds of func, so the scan inputs stay
# out, and shift hold covers them.
# The repair runs in two passes (flow/capture_hold.tcl): the first at the
# func period with the setup margin of this stage, so that its delay cells
# stay off the nets that func times tightly, the second at the capture
# period for what is left.
load_mode constraints/capture.sdc
report_worst_slack -min
report_checks -path_delay max -corner slow -from [get_ports scan_en] -format end -group_path_count 3
report_checks -path_delay min -corner fast -from [get_ports scan_en] -format end -group_path_count 3
source flow/capture_hold.tcl
repair_capture_hold $build 0.05 $setup_margin {
  set_false_path -hold -to [all_outputs]
  set_false_path -hold -to [get_pins -hierarchical */SCD]
}
report_worst_slack -min
report_checks -path_delay min -corner fast -group_path_count 3 -format end
report_checks -path_delay min -corner fast -from [get_ports {host_data[*] host_valid}] -group_path_count 3 -format end
load_mode constraints/func.sdc

# Resize on func setup again
# In a trial, the capture hold buffers took a core-to-panel crossing past
# its 8.333 ns bound in func (-0.91 ns), so func setup is repaired once more
# by sizing and pin swaps alone, which add no delay to the hold paths.
report_stage_timing "clock tree, after capture hold"
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_last_gasp -sequence "sizeup,swap"
log_step "func setup repair"

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
log_step "detailed placement"

estimate_parasitics -placement
report_stage_timing "clock tree"

# recovery into the reset trees
report_checks -path_delay max -corner slow -path_group asynchronous -group_path_count 3 -format end
report_checks -path_delay max -corner slow -from [get_ports {host_data[*] host_valid}] -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $build/cts.odb
