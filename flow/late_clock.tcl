# Late clocks for registers behind a late launch

# Move each register whose input misses setup, with its launch clock over
# 0.3 ns later than its own and more than 1 ns left on its outputs, behind
# two buffers on its own clock net, about 0.18 ns later at the slow corner.
# Up to three rounds, each timed after the last, move a register further.
# Returns the number of moves.
proc clock_late_registers {prefix} {
  set moves 0
  for {set round 0} {$round < 3} {incr round} {
    set moved [clock_late_round ${prefix}_$round]
    if {!$moved} break
    incr moves $moved
  }
  return $moves
}

proc clock_late_round {prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # List the candidates first, since the path ends of one search are gone
  # after the next
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -path_group clk_core \
      -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    if {![$path_end is_check] || [$path_end clk_skew] < 0.3e-9} continue
    set iterm [sta::sta_to_db_pin [$path_end pin]]
    if {$iterm ne "NULL"} {
      lappend candidates [$iterm getInst]
    }
  }

  # Keep those whose outputs have room
  set late_registers [dict create]
  foreach inst $candidates {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [dict exists $late_registers [$inst getName]]} continue
    set outputs [find_timing_paths -path_delay max -corner slow -from [get_cells [plain_name $inst]] -group_path_count 1]
    if {[llength $outputs] && [[lindex $outputs 0] slack] < 1.0e-9} continue
    dict set late_registers [$inst getName] $clock_pin
  }

  # Give each clock net's moved registers two buffers at their middle
  set late_nets [dict create]
  dict for {name clock_pin} $late_registers {
    dict lappend late_nets [[$clock_pin getNet] getName] $clock_pin
  }
  set group 0
  dict for {net_name clock_pins} $late_nets {
    set xs {}
    set ys {}
    foreach clock_pin $clock_pins {
      lassign [$clock_pin getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
    set previous [$block findNet $net_name]
    foreach stage {0 1} {
      set name ${prefix}_${group}_$stage
      set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set stage_net [odb::dbNet_create $block ${name}_net]
      $stage_net setSigType CLOCK
      [$buffer findITerm A] connect $previous
      [$buffer findITerm X] connect $stage_net
      set previous $stage_net
    }
    foreach clock_pin $clock_pins {
      $clock_pin disconnect
      $clock_pin connect $previous
    }
    incr group
  }
  puts "Registers clocked late: [dict size $late_registers] on [dict size $late_nets] clock nets"
  return [dict size $late_registers]
}
