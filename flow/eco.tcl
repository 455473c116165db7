# Timing ECO on the routed database
#
# Repair reads the routed wires' extracted parasitics, which the placement
# estimates of the earlier stages left far from: weak drivers on long routed
# nets, many of them around the SRAMs, set most of the setup misses of the
# first full pass. Slew and capacitance are repaired first (new buffers),
# setup only by resizing and pin swaps, and hold with delay cells. Moved and
# new cells are legalised with every other cell locked, and the design is
# routed again from the global routes (see below for why every wire).
#
# Trial on the layout of route-192b9ba (6 threads): clk_core between
# registers from -4.08 to -2.62 ns and total negative slack from -2,986 to
# -1,952 ns on this stage's own extraction at the slow corner, without OCV;
# the recovery of a rate buffer's address registers went from +1.37 to
# -1.00 ns.

source flow/load.tcl
source flow/antenna.tcl
load_stage $build/route.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

source flow/extraction.tcl

# Extract the routed wires
extract_parasitics -ext_model_file $rules
write_spef $build/eco_before.spef
scaled_spef $build/eco_before
log_step "extraction"
report_stage_timing "routed, extracted"
report_checks -path_delay max -corner slow -group_path_count 2 -fields {slew cap fanout input_pins} -digits 3

# Keep each instance's master and place, to find what the repairs change
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

# Legalise the cells that were resized or added, with every other cell
# locked, and return the nets of every cell that changed or moved. The
# locked cells are freed again.
proc legalize_changed {before} {
  set block [ord::get_db_block]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      incr changed
    } elseif {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  puts "ECO: $changed cells resized or added"

  # Bring new cells that stand outside the core rows to the core edge
  # A repair cell stands at the pin that it serves, which for a pad is in
  # the I/O ring, up to 420 um from the nearest row.
  set core [$block getCoreArea]
  set outside 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} continue
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    set nx [expr {min(max($x, [$core xMin]), [$core xMax] - ([$box xMax] - [$box xMin]))}]
    set ny [expr {min(max($y, [$core yMin]), [$core yMax] - ([$box yMax] - [$box yMin]))}]
    if {$nx != $x || $ny != $y} {
      $inst setLocation $nx $ny
      incr outside
    }
  }
  puts "ECO: $outside new cells brought into the core"

  # Legalise, with a wider search where the default leaves a cell out
  # In the first build of the pin-fault repairs three capture hold delay
  # cells of panel_fmt found no site within the default reach (DPL-0036).
  # The tool reads the wider reach in microns (4,166 sites and 105 rows).
  set_placement_padding -global -left 0 -right 0
  if {[catch {detailed_placement} message]} {
    puts "ECO: legalisation within the default reach failed ($message), again within 2,000 um across and 400 um up and down"
    detailed_placement -max_displacement {2000 400}
  }
  check_placement -verbose

  set dirty [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set moved 1
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master x y
      lassign [$inst getLocation] nx ny
      set moved [expr {$master ne [[$inst getMaster] getName] || $x != $nx || $y != $ny}]
    }
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    if {!$moved} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0} {
        dict set dirty [$net getName] $net
      }
    }
  }
  puts "ECO: [dict size $dirty] nets changed"
  return $dirty
}

# Repair antennas as the route stage does, up to three rounds. Returns 1
# when a round stopped, after which the database keeps the routes without
# it.
proc repair_antennas_rounds {prefix} {
  global build
  set stopped [catch {
    for {set round 1} {$round <= 3} {incr round} {
      set violations [check_antennas -report_file $build/${prefix}_antenna_$round.rpt]
      puts "Antenna round $round: $violations nets over the ratio"
      if {$violations == 0} break
      repair_antennas_routed $build/${prefix}_antenna_$round.rpt antenna_${prefix}_$round
      detailed_route -output_drc $build/${prefix}_drc_$round.rpt -droute_end_iter 64 -verbose 1
      log_step "antenna round $round"
    }
  } message]
  if {$stopped} {
    puts "Antenna repair stopped: $message"
  } else {
    check_antennas -report_file $build/${prefix}_antenna.rpt
  }
  return $stopped
}

# Give each driver of a slew or capacitance miss the next drive strength of
# its own cell, and return how many were changed
proc size_up_electrical_pass {} {
  set drivers [dict create]
  foreach {pin_name pins} [electrical_pins] {
    set driver [[[sta::sta_to_db_pin $pins] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict set drivers [$driver getInst] $driver
    }
  }
  set resized 0
  global slew_buffers
  dict for {inst output} $drivers {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} {
      puts "ECO: [plain_name $inst] ($master) is a macro and keeps its miss"
      continue
    }
    set stronger NULL
    if {[regexp {^(.*)_([0-9]+)$} $master - family strength]} {
      set stronger [[ord::get_db] findMaster ${family}_[expr {$strength * 2}]]
    }
    if {[$inst isDoNotTouch]} {
      puts "ECO: [plain_name $inst] ($master) may not be touched and keeps its miss"
      continue
    }
    if {$stronger eq "NULL"} {
      # Buffer a driver that has no stronger size
      # In full-e485833 five sg13g2_o21ai_1 drove clock-gate enables 300 um
      # away, up to 4.39 ns of slew at sign-off. The driver keeps a short
      # net to a buffer beside it, which drives the old loads. The new net
      # has no parasitics until the next extraction, so a driver is
      # buffered once in a call of size_up_electrical, and the passes after
      # it size the buffer.
      if {[dict exists $::buffered_drivers [$inst getName]]} continue
      dict set ::buffered_drivers [$inst getName] 1
      set net [$output getNet]
      set name eco_slew_buffer_[incr slew_buffers]
      set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_4] $name]
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      set new_net [odb::dbNet_create [ord::get_db_block] ${name}_net]
      $output disconnect
      $output connect $new_net
      [$buffer findITerm A] connect $new_net
      [$buffer findITerm X] connect $net
      puts "ECO: [plain_name $inst] ($master) has no stronger size, $name put after it"
      incr resized
      continue
    }
    $inst swapMaster $stronger
    incr resized
  }
  puts "ECO: [dict size $drivers] drivers of slew and capacitance misses, $resized sized up or buffered"
  return $resized
}

# Size up the drivers of slew and capacitance misses until the report on
# the present parasitics shows none, or no driver over a limit can be
# changed any more, and return how many cells were changed
# One step of drive strength was not always enough: in full-5be9198 the
# last round gave each driver over a limit the next size once, and the
# stage handed on 16 SRAM input pins over their slew limit behind wire
# buffers of the second round's repairs (buf_1 and buf_2, up to 0.895 ns
# against 0.5952 ns); buf_8 cleared them on the same extraction. Each pass
# reads the report again, so a driver is doubled until its loads meet, and
# a stronger cell's larger input capacitance is caught on the net before it.
proc size_up_electrical {} {
  set ::buffered_drivers [dict create]
  set total 0
  for {set pass 1} {$pass <= 5} {incr pass} {
    set resized [size_up_electrical_pass]
    incr total $resized
    if {!$resized} break
  }
  set left [electrical_misses]
  puts "ECO: $total cells sized up or buffered in [expr {min($pass, 5)}] passes, $left pins over a slew or capacitance limit or within 10% of it left on these parasitics"
  return $total
}

# Pins over a slew or capacitance limit, or within 10% of it outside the
# clock networks, on the present parasitics, by name; the pads' own pins
# face the board and are left out
# The margin stands for the difference between this stage's extraction
# and sign-off's, which extracts the final layout on its own.
proc electrical_pins {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_count 50000 -digits 4}
  set pins [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+[-0-9.]+\s+([-0-9.]+) \((VIOLATED|MET)\)} $line - pin_name limit slack]} continue
    if {[string match u_pad_* $pin_name]} continue
    if {$slack >= 0.1 * $limit || [dict exists $pins $pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
      # a top-level port faces the board, as a pad's pin does
      if {[llength [get_ports -quiet $pin_name]]} continue
      # The stage goes on without it; sign-off's electrical check reads the
      # final layout whatever the stage left.
      puts "ECO: pin $pin_name of the electrical report not found, left as it is"
      continue
    }
    # Within the margin only, a pin of a clock network is left to the tree
    if {$slack >= 0 && [sta::is_clock $pin]} continue
    dict set pins $pin_name $pin
  }
  return $pins
}

# Number of pins over a limit or within the margin
proc electrical_misses {} {
  return [dict size [electrical_pins]]
}

set slew_buffers 0
set before [cell_snapshot]

# Global route of every net, so that changed nets can be routed again
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
# Metal4 and Metal5 keep all their tracks, as in route preparation.
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0
# The guides of the first global route are read back, so that the global
# router starts from the routes that the wires follow.
read_guides $build/route.guide
global_route -start_incremental -allow_congestion
log_step "global route"

# Keep the reset and scan enable trees
# The first ECO resized and buffered reset nets in its repairs and took
# recovery into the rate buffers' address registers from -0.23 to
# -1.40 ns at sign-off. The trees that the scan stage built are timed and
# repaired with recovery in the clock-tree stage, so the ECO leaves them.
set tree_nets [get_nets -quiet tree_*]
set tree_cells [get_cells -quiet tree_*]
if {![llength $tree_nets] || ![llength $tree_cells]} {
  error "no reset or scan enable tree found"
}
set_dont_touch $tree_nets
set_dont_touch $tree_cells
puts "ECO: [llength $tree_nets] tree nets and [llength $tree_cells] tree buffers kept"
report_checks -path_delay max -corner slow -path_group asynchronous -group_path_count 3 -format end

# Clock late the registers that a late branch launches into, as in the
# tree stage, on the routed parasitics. Their new clock nets are routed with
# every other net below, and hold repair covers their inputs.
source flow/late_clock.tcl
clock_late_registers ecolate

# Repair slew and capacitance on the routed nets
repair_design
log_step "design repair"

# The trees are held only while repair_design buffers. In the ECO of
# full-7bb1df1 setup repair's pin swaps stopped on a gate fed by a held
# reset net (ODB-0373 on tree_rst_panel_lane_n_0_18), and hold repair on a
# buffer whose loads were held tree buffers (RSZ-3009, "no loads
# specified"). Swapping the inputs of a tree's load leaves the tree as it
# is, and resizing a tree buffer only strengthens it; recovery is timed in
# every repair below.
unset_dont_touch $tree_nets
unset_dont_touch $tree_cells

# Resize on setup, then repair hold
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_last_gasp -sequence "sizeup,swap"
log_step "setup repair"
# Output ports are left out of hold repair: their misses against the
# forwarded clocks read 3 to 4 ns here, where both corners share one
# generated-clock latency, against about 1 ns at sign-off. Delay cells
# chosen in the second round from each corner's own timing mend them.
set_false_path -hold -to [all_outputs]
# Removal checks are left out of hold repair too. With the trees no longer
# held, hold repair put six delay cells into the core reset tree of
# full-7bb1df1 (hold49716 to hold49720, 0.85 to 1.42 ns each), which took
# recovery into engine 2 from +1.38 ns before the ECO to -2.97 ns at
# sign-off, where removal passed with margin.
# The margin of 0.1 ns covers the new routes of this stage: with 0.05 ns,
# full-7bb1df1 ended at -0.03 ns on nine scan inputs at the fast corner in
# shift. The scan inputs' hold checks carry no condition on the scan enable
# in the Liberty, so this repair covers the shift paths within each tree.
set reset_pins [get_pins -hierarchical */RESET_B]
set_false_path -hold -to $reset_pins
repair_timing -hold -hold_margin 0.1 -setup_margin 0.0 -repair_tns 100
log_step "hold repair"

# Repair hold in capture, where clk_scan crosses between the host, core and
# panel trees. Deleting a clock deletes the delays and exceptions that name
# it, and the others go by name.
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
# Scan inputs stay out, as in the clock-tree stage, and func setup is
# resized once more after it. The repair runs in the clock-tree stage's two
# passes (flow/capture_hold.tcl), the first at the func period with 0.1 ns
# of setup margin for the new routes of this stage.
source flow/capture_hold.tcl
repair_capture_hold $build 0.05 0.1 {
  set_false_path -hold -to [all_outputs]
  set_false_path -hold -to [get_pins -hierarchical */SCD]
  set_false_path -hold -to $::reset_pins
}
load_mode constraints/func.sdc
set_false_path -hold -to [all_outputs]
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_last_gasp -sequence "sizeup,swap"
log_step "func setup repair"
report_checks -path_delay max -corner slow -path_group asynchronous -group_path_count 3 -format end

# Legalise the changed and new cells
set dirty [legalize_changed $before]
global_connect
# The router stops after 5 rounds against the spine's overflow, as in the
# route stage, since every net is routed again in detail below.
global_route -end_incremental -allow_congestion -congestion_iterations 5
log_step "incremental global route"

# Route every signal net again from the guides
# Reading a routed database in a new session, the router took some paths
# at the SRAMs' and pads' off-grid pins for non-orthogonal wires and stopped
# (DRT-1010, 49 nets in a trial), and with only the changed nets' wires
# dropped it began with 271,541 violations. Every signal wire is dropped
# instead, and the route stage's own steps follow.
set dropped 0
foreach net [$block getNets] {
  if {[lsearch {POWER GROUND} [$net getSigType]] >= 0} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr dropped
  }
}
puts "ECO: wires of $dropped nets dropped"
detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter 64 -verbose 1
log_step "detailed route"

# Write the database before antenna repair, as the route stage does, and
# before the extraction, which drops the router's patches: written after
# it, the first ECO build lost 28,104 minimum-area patches on Metal2 to
# Metal4, which the sign-off routing check found.
write_db $build/eco.odb

# Repair antennas. When a round stops, eco.odb keeps the routes without it,
# and sign-off's antenna check reports what is left; the extraction below
# reads the session's layout, with the stopped round's diodes.
if {![repair_antennas_rounds eco]} {
  write_db $build/eco.odb
}

# Extract the new routes
# A session of its own reads eco.odb and extracts it, since extraction in
# this one would drop the router's patches from the routes that the second
# round keeps.
exec openroad -exit -no_init -threads [thread_count] flow/eco_extract.tcl >@ stdout 2>@ stderr
scaled_spef $build/eco_first
report_stage_timing "after the first ECO round, extracted"

# Repair hold and setup again on the new routes
# The new routes take other detours than those that the repairs above read:
# in full-c47c7b5 the ECO took clk_core from -1.56 ns on the route stage's
# wires to -2.28 ns on its own (sign-off also read 29 slew and 32
# capacitance misses). This round repairs slew and capacitance with the
# trees held, hold, then setup by sizing and pin swaps, on the new
# extraction, and routes only the nets
# that it changed again, around the routes that every other net keeps. In
# a trial on full-c47c7b5's ECO database, 165 nets were routed again and
# clk_core went to -1.33 ns, with total negative slack from -264 to -77 ns.
# The outputs and the reset pins stay out of hold repair, as above.
set before [cell_snapshot]
global_route -start_incremental -allow_congestion

# Delay the panel data and credit outputs
# The chains are chosen in this round because it reads the first round's
# own extraction and routes again only the nets that it changes, so the
# clock and data routes that the choice measures are those that stay, while
# the first round's repairs and full routing would move them after it.
set output_database $build/eco_outputs.odb
set output_spef $build/eco_first
source flow/eco_outputs.tcl

set_dont_touch $tree_nets
set_dont_touch $tree_cells
# A net whose only load may not be touched stops repair_design (RSZ-3006);
# the round then goes on with what it has done, and says so.
if {[catch {repair_design} message]} {
  puts "ECO: second design repair stopped: $message"
}
log_step "second design repair"
unset_dont_touch $tree_nets
unset_dont_touch $tree_cells

# Size up the drivers of slew and capacitance misses
# In full-8742eb2 both rounds of repair_design left pkt_demux's write data
# registers (sg13g2_sdfrbpq_1, 300 fF allowed) driving 390 fF across the
# spine, and the buffer at the far end took a 2.5 ns slew. Each driver still
# over a limit or within the margin on this extraction is sized up until its
# loads meet (see size_up_electrical); 35 of the 37 drivers found on that
# run's ECO database had a stronger size. The legalisation below makes room
# for the wider cells.
size_up_electrical
set_false_path -hold -to [all_outputs]
set_false_path -hold -to $reset_pins
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0 -repair_tns 100
log_step "second hold repair"
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_last_gasp -sequence "sizeup,swap"
log_step "second setup repair"

# Repair capture hold again after this round's sizing
# In full-3bb26c9 the first round left capture hold at +0.05 ns, and the
# final layout missed it by 0.0055 ns at the fast corner, on the host
# receiver's FIFO storage into pkt_demux's configuration shadow, after this
# round's func hold and setup repairs and new routes. The two passes run
# again on this round's extraction, and func setup is resized after them.
repair_capture_hold $build 0.05 0.05 {
  set_false_path -hold -to [all_outputs]
  set_false_path -hold -to [get_pins -hierarchical */SCD]
  set_false_path -hold -to $::reset_pins
}
load_mode constraints/func.sdc
set_false_path -hold -to [all_outputs]
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_last_gasp -sequence "sizeup,swap"
log_step "second func setup repair"
set dirty [legalize_changed $before]
global_connect
global_route -end_incremental -allow_congestion -congestion_iterations 5
set dropped 0
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr dropped
  }
}
puts "ECO: changed nets that kept their wires, dropped: $dropped"
detailed_route -output_drc $build/eco_second_drc.rpt -droute_end_iter 64 -verbose 1
log_step "second detailed route"
write_db $build/eco.odb
set second_stopped [repair_antennas_rounds eco_second]
if {!$second_stopped} {
  write_db $build/eco.odb
}

# Size up what is left over the electrical limits
# The second round's hold and setup repairs and its new routes come after
# its sizing, and full-74014a3 ended with 8 slew and 4 capacitance pins at
# sign-off, driven by two buf_1, an o21ai_1 and an sdfrbpq_1 among others.
# Each further round reads the last round's extraction from a session of
# its own, sizes up each driver still over a limit until its loads meet on
# that extraction, and routes again only the nets of the cells that this
# changed or moved. The rounds go on until an extraction shows no pin over
# a limit, at most four of them; they add a buffer only after a driver that
# has no stronger size, so hold repair is not run again. After a stopped
# antenna round the session no longer matches eco.odb, and the rounds end.
if {$second_stopped} {
  puts "ECO: sizing rounds left out, since the second round's antenna repair stopped"
} else {
  set extraction eco_second
  foreach round {third fourth fifth sixth} {
    exec env ECO_EXTRACT=$extraction openroad -exit -no_init -threads [thread_count] flow/eco_extract.tcl >@ stdout 2>@ stderr
    scaled_spef $build/$extraction
    set misses [electrical_misses]
    puts "ECO: $misses pins over a slew or capacitance limit or within 10% of it on the extraction $extraction"
    if {!$misses} break
    set before [cell_snapshot]
    global_route -start_incremental -allow_congestion
    set resized [size_up_electrical]
    set dirty [legalize_changed $before]
    global_connect
    global_route -end_incremental -allow_congestion -congestion_iterations 5
    if {!$resized} {
      puts "ECO: $round round changed no cell, $misses pins stay over a limit"
      break
    }
    set dropped 0
    dict for {name net} $dirty {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr dropped
      }
    }
    puts "ECO: $round round, changed nets that kept their wires, dropped: $dropped"
    detailed_route -output_drc $build/eco_${round}_drc.rpt -droute_end_iter 64 -verbose 1
    log_step "$round detailed route"
    write_db $build/eco.odb
    if {[repair_antennas_rounds eco_$round]} {
      puts "ECO: sizing rounds end, since the $round round's antenna repair stopped"
      break
    }
    write_db $build/eco.odb
    set extraction eco_$round
  }
}

# Judge the result on its own extraction
extract_parasitics -ext_model_file $rules
write_spef $build/eco.spef
scaled_spef $build/eco
report_stage_timing "after ECO, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_routed_outputs $build/eco.odb $build/eco
unset_path_exceptions -hold -to [all_outputs]
report_checks -path_delay min -corner slow -to [get_ports {panel_data[*] host_credit}] -group_path_count 5 -format end
