# Spare cells and scan chains

source flow/load.tcl
set variant [expr {[info exists ::env(VARIANT)] ? $::env(VARIANT) : ""}]
load_stage $build/place$variant.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc make_inst {master name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cannot create $name ($master)"
  }
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc make_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "cannot create net $name"
  }
  return $net
}

# Put fourteen delay cells in front of a scan-clocked input pin
proc delay_chain {sink prefix x y} {
  set previous [$sink getNet]
  for {set stage 0} {$stage < 14} {incr stage} {
    set delay [make_inst sg13g2_dlygate4sd3_1 ${prefix}_$stage $x $y]
    set output [make_net ${prefix}_${stage}_net]
    [$delay findITerm A] connect $previous
    [$delay findITerm X] connect $output
    set previous $output
  }
  $sink disconnect
  $sink connect $previous
}

# Merge buffers on the clock roots
# Synthesis leaves a single-drive buffer where the core clock leaves the
# clock and reset unit, and the tree builder then treats everything behind
# it as a tree of its own, 1.2 ns late. Its loads move to the root net and
# the buffer goes.
set merged 0
foreach root [list [[[$block findInst u_pad_clk_core] findITerm p2c] getNet]] {
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm X] getNet]
    foreach load [$output getITerms] {
      if {[$load getInst] eq $inst} continue
      $load disconnect
      $load connect $root
    }
    puts "Merged clock buffer [plain_name $inst] into [$root getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr merged
  }
}

# Macro keep-outs, with their halos, in um
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Move a point out of any keep-out, to the nearest edge and 5 um beyond it.
proc clear_point {x y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x0 - 5}] $y [expr {$x - $x0}]] [list [expr {$x1 + 5}] $y [expr {$x1 - $x}]] \
      [list $x [expr {$y0 - 5}] [expr {$y - $y0}]] [list $x [expr {$y1 + 5}] [expr {$y1 - $y}]]]
    lassign [lindex [lsort -real -index 2 $moves] 0] x y
  }
  return [list $x $y]
}

# Spare groups
# A group on every point of a 180 um grid leaves no cell more than 128 um
# from one. Points under an SRAM move to its nearest edge. Inputs are tied
# low through three tie cells, to stay within the fanout limit of 8, and the
# flops are not scan flops, so they stay off the chains and off the tree.
set spare_pitch 180.0
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_pitch))}]
set rows [expr {int(ceil(($core_y1 - $core_y0) / $spare_pitch))}]
set step_x [expr {($core_x1 - $core_x0) / $columns}]
set step_y [expr {($core_y1 - $core_y0) / $rows}]
set groups 0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    lassign [clear_point [expr {$core_x0 + ($column + 0.5) * $step_x}] [expr {$core_y0 + ($row + 0.5) * $step_y}]] x y
    set prefix spare_${column}_${row}
    set ties {}
    foreach index {0 1 2} {
      set tie [make_inst sg13g2_tielo ${prefix}_tie$index $x $y]
      set net [make_net ${prefix}_low$index]
      [$tie findITerm L_LO] connect $net
      lappend ties $net
    }
    set cells {
      inv0 sg13g2_inv_1 {A 0}
      inv1 sg13g2_inv_1 {A 0}
      nand0 sg13g2_nand2_1 {A 0 B 0}
      nand1 sg13g2_nand2_1 {A 0 B 0}
      nor0 sg13g2_nor2_1 {A 1 B 1}
      nor1 sg13g2_nor2_1 {A 1 B 1}
      mux0 sg13g2_mux2_1 {A0 1 A1 1 S 1}
      flop0 sg13g2_dfrbpq_1 {D 2 CLK 2 RESET_B 2}
      flop1 sg13g2_dfrbpq_1 {D 2 CLK 2 RESET_B 2}
    }
    foreach {name master inputs} $cells {
      set inst [make_inst $master ${prefix}_$name $x $y]
      foreach {pin tie} $inputs {
        [$inst findITerm $pin] connect [lindex $ties $tie]
      }
    }
    incr groups
  }
}
puts "Spare groups: $groups on a ${columns} x ${rows} grid, [format %.1f $step_x] x [format %.1f $step_y] um"
log_step "spare groups"

# Clock tree and edge of each scan flop
# Walk back from the clock pin through gates, buffers and inverters to the
# test clock mux of the host or panel domain, or to the core clock pad.
proc driver_of {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && $driver ne ""} {
    return $driver
  }
  return ""
}

# Results are kept by net, since thousands of flops share each clock net.
proc clock_source {iterm} {
  set start [$iterm getNet]
  if {$start ne "NULL" && [info exists ::clock_sources($start)]} {
    return $::clock_sources($start)
  }
  set inverted 0
  set net $start
  set result ""
  for {set depth 0} {$depth < 40 && $result eq ""} {incr depth} {
    if {$net eq "NULL"} {
      set result [list none $inverted]
      break
    }
    if {[info exists ::clock_sources($net)]} {
      lassign $::clock_sources($net) tree flip
      set result [list $tree [expr {$inverted ^ $flip}]]
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      set result [list port $inverted]
      break
    }
    set inst [$driver getInst]
    set name [plain_name $inst]
    set master [[$inst getMaster] getName]
    if {[string match *host_clk_mux* $name]} {
      set result [list host $inverted]
    } elseif {[string match *panel_clk_mux* $name]} {
      set result [list panel $inverted]
    } elseif {[string match sg13g2_IOPad* $master]} {
      set result [list [expr {$name eq "u_pad_clk_core" ? "core" : "pad"}] $inverted]
    } elseif {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_inv* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_buf* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      set result [list "other:$master" $inverted]
    }
  }
  if {$result eq ""} {
    set result [list deep $inverted]
  }
  if {$start ne "NULL"} {
    set ::clock_sources($start) $result
  }
  return $result
}

# Sort scan flops into segments
# Falling-edge flops come first in every chain, behind its head. Each clock
# tree then has a segment of its own, so a chain changes tree only where a
# lockup latch stands.
set segments {falling {} host {} core {} panel {}}
set rising_net {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  lassign [clock_source [$inst findITerm CLK]] tree inverted
  if {$tree ni {core host panel}} {
    error "[plain_name $inst]: clock traced to $tree"
  }
  if {$inverted && $tree ne "core"} {
    error "[plain_name $inst]: falling-edge flop on the $tree tree"
  }
  set box [$inst getBBox]
  set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict lappend segments [expr {$inverted ? "falling" : $tree}] $entry
}

# Take a rising-edge head for each chain
# A falling-edge flop sees clk_core's falling edge, which leaves the pad's
# input cell about 1.1 ns after the rising one at the slow corner, so the
# falling-edge chain heads sat 1.3 to 1.6 ns after the mean clock arrival in
# shift in full-7bb1df1, against 1.2 ns allowed. Each chain therefore starts
# at the ungated core flop nearest its host_data pad, taken from the core
# segment, and a lockup latch stands between it and the falling-edge flops.
# A synchronizer's stages stay out, since each second stage must follow its
# own first stage on the chain.
proc synchronizer_stage {inst} {
  if {[string match *stage1* [plain_name $inst]]} {
    return 1
  }
  set driver [driver_of [[$inst findITerm D] getNet]]
  return [expr {$driver ne "" && [string match *stage1* [plain_name [$driver getInst]]]}]
}
set core_root [[[$block findInst u_pad_clk_core] findITerm p2c] getNet]
set heads {}
set head_points {}
for {set chain 0} {$chain < 8} {incr chain} {
  set pad [$block findInst u_pad_host_data_$chain]
  if {$pad eq "NULL"} {
    error "u_pad_host_data_$chain not found"
  }
  set box [$pad getBBox]
  set pad_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pad_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best -1
  set best_distance 0
  set index 0
  foreach entry [dict get $segments core] {
    lassign $entry inst x y
    set distance [expr {abs($x - $pad_x) + abs($y - $pad_y)}]
    if {[[$inst findITerm CLK] getNet] eq $core_root && ($best < 0 || $distance < $best_distance)
        && ![synchronizer_stage $inst]} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$best < 0} {
    error "chain $chain: no ungated core flop left for its head"
  }
  dict set heads $chain [lindex [dict get $segments core] $best]
  dict set head_points $chain [list [expr {min(max($pad_x / double($dbu), $core_x0 + 10), $core_x1 - 10)}] \
    [expr {min(max($pad_y / double($dbu), $core_y0 + 10), $core_y1 - 10)}]]
  dict set segments core [lreplace [dict get $segments core] $best $best]
  puts [format "Chain %d head: %s, %.0f um from host_data\[%d\]" $chain \
    [plain_name [lindex [dict get $heads $chain] 0]] [expr {$best_distance / double($dbu)}] $chain]
}

dict for {segment flops} $segments {
  puts "Segment $segment: [llength $flops] scan flops"
}

# Cut each segment into eight strips of equal count from west to east, and
# order each strip along a serpentine of 20 um bands, so that a flop's scan
# output runs to a neighbour and the only long hops are between segments.
# Strips go to chains so that chain lengths differ by one at most.
proc serpentine {flops} {
  set keyed {}
  foreach entry $flops {
    lassign $entry inst x y
    set band [expr {int($y / (20.0 * $::dbu))}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $entry]
  }
  set sorted [lsort -integer -index 1 $keyed]
  set sorted [lsort -integer -index 0 $sorted]
  set ordered {}
  foreach item $sorted {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set chains 8
set chain_flops {}
for {set chain 0} {$chain < $chains} {incr chain} {
  dict set chain_flops $chain {}
}
set offset 0
foreach segment {falling host core panel} {
  set flops [lsort -integer -index 1 [dict get $segments $segment]]
  set count [llength $flops]
  set base [expr {$count / $chains}]
  set extra [expr {$count % $chains}]
  set start 0
  for {set step 0} {$step < $chains} {incr step} {
    set chain [expr {($offset + $step) % $chains}]
    set length [expr {$base + ($step < $extra ? 1 : 0)}]
    set strip [serpentine [lrange $flops $start [expr {$start + $length - 1}]]]
    dict set chain_flops $chain [concat [dict get $chain_flops $chain] [list [list $segment $strip]]]
    incr start $length
  }
  set offset [expr {($offset + $extra) % $chains}]
}

# Put each synchronizer's second stage right behind its first
# A first stage whose scan output ran to another flop fed two flops in
# shift, which sign-off's crossing check reads as a broken synchronizer (the
# BIST request's first stage into an engine 2 register in full-c47c7b5).
# The second stage moves behind its first stage. Where it leaves another
# strip, that strip takes the free flop of the first stage's strip nearest
# to the place it left, so chain lengths stay as they were.
set strips [dict create]
set strip_segment [dict create]
set strip_of [dict create]
dict for {chain runs} $chain_flops {
  set run_index 0
  foreach run $runs {
    lassign $run segment flops
    dict set strips "$chain $run_index" $flops
    dict set strip_segment "$chain $run_index" $segment
    foreach entry $flops {
      dict set strip_of [lindex $entry 0] "$chain $run_index"
    }
    incr run_index
  }
}
proc entry_index {flops inst} {
  return [lsearch -exact -index 0 $flops $inst]
}
set paired [dict create]
set pairs 0
foreach first [dict keys $strip_of] {
  if {![string match *stage1* [plain_name $first]]} continue
  set second ""
  set first_q [[$first findITerm Q] getNet]
  if {$first_q eq "NULL"} {
    error "[plain_name $first]: output not connected"
  }
  foreach iterm [$first_q getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      set second [$iterm getInst]
    }
  }
  if {$second eq "" || ![dict exists $strip_of $second]} {
    error "[plain_name $first]: no scan flop takes its output"
  }
  set first_key [dict get $strip_of $first]
  set second_key [dict get $strip_of $second]
  if {[dict get $strip_segment $first_key] ne [dict get $strip_segment $second_key]} {
    error "[plain_name $first] and [plain_name $second] lie in different segments"
  }
  set second_flops [dict get $strips $second_key]
  set second_index [entry_index $second_flops $second]
  set second_entry [lindex $second_flops $second_index]
  dict set strips $second_key [lreplace $second_flops $second_index $second_index]
  set first_flops [dict get $strips $first_key]
  set first_flops [linsert $first_flops [expr {[entry_index $first_flops $first] + 1}] $second_entry]
  dict set paired $first 1
  dict set paired $second 1
  if {$first_key ne $second_key} {
    lassign $second_entry - sx sy
    set best -1
    set best_distance 0
    for {set index 0} {$index < [llength $first_flops]} {incr index} {
      lassign [lindex $first_flops $index] inst x y
      if {[dict exists $paired $inst] || [string match *stage1* [plain_name $inst]]} continue
      set distance [expr {abs($x - $sx) + abs($y - $sy)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    if {$best < 0} {
      error "[plain_name $first]: its strip has no free flop to give back"
    }
    set moved [lindex $first_flops $best]
    set first_flops [lreplace $first_flops $best $best]
    dict set strips $second_key [linsert [dict get $strips $second_key] $second_index $moved]
    dict set strip_of [lindex $moved 0] $second_key
  }
  dict set strips $first_key $first_flops
  dict set strip_of $second $first_key
  incr pairs
}
dict for {chain runs} $chain_flops {
  set updated {}
  set run_index 0
  foreach run $runs {
    lappend updated [list [lindex $run 0] [dict get $strips "$chain $run_index"]]
    incr run_index
  }
  dict set chain_flops $chain $updated
}
puts "Synchronizer stages put together: $pairs"

# Stitch
# Chain k enters at host_data[k] and leaves through u_scan_out_k to
# panel_data[k]. A lockup latch, open while its launching tree's clock is
# low, stands at each change of tree, so the receiving flop sees the bit half
# a cycle later whatever the skew between the trees. The one behind the head
# holds the head's old bit through the high phase, so the first falling-edge
# flop takes that bit and not the one the head has just taken. A chain never
# ends on a synchronizer's first stage, since the crossing check reads that
# as a second load on the stage.
proc find_one {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "$pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc q_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [make_net "[plain_name $inst]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc connect_input {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

set tie_high [make_inst sg13g2_tiehi scan_lockup_tie [expr {($core_x0 + $core_x1) / 2}] [expr {$core_y0 + 20}]]
set lockup_reset [make_net scan_lockup_reset]
[$tie_high findITerm L_HI] connect $lockup_reset
set lockup_loads 0
set lockups 0
set report {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set pad [find_one u_pad_host_data_$chain]
  set previous_net [[$pad findITerm p2c] getNet]
  set previous_tree ""
  set previous_segment ""
  set previous_clock ""
  set previous_inst $pad
  set length 0
  set runs [concat [list [list head [list [dict get $heads $chain]]]] [dict get $chain_flops $chain]]

  # keep synchronizer first stages off the end of every run, since a run
  # ends on a lockup latch or on the chain's tail buffer
  set ordered {}
  foreach run $runs {
    lassign $run segment flops
    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
      if {![string match *stage1* [plain_name [lindex $flops $index 0]]]} break
    }
    if {$index < 0 && [llength $flops]} {
      error "chain $chain: every flop of its $segment run is a synchronizer's first stage"
    }
    if {$index >= 0} {
      set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
    }
    lappend ordered [list $segment $flops]
  }
  set runs $ordered

  foreach run $runs {
    lassign $run segment flops
    if {![llength $flops]} continue
    set tree [expr {$segment in {head falling} ? "core" : $segment}]
    set to_falling [expr {$segment eq "falling" && $previous_segment ni {"" falling}}]
    if {$previous_tree ne "" && ($tree ne $previous_tree || $to_falling)} {
      # lockup between the trees, or from a rising-edge flop to the falling
      # ones, clocked by the launching tree's true clock
      set box [$previous_inst getBBox]
      set lockup [make_inst sg13g2_dllrq_1 scan_lockup_$lockups \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
      connect_input [$lockup findITerm D] $previous_net
      connect_input [$lockup findITerm GATE_N] $previous_clock
      connect_input [$lockup findITerm RESET_B] $lockup_reset
      incr lockup_loads
      set previous_net [make_net scan_lockup_${lockups}_q]
      [$lockup findITerm Q] connect $previous_net
      incr lockups
    }
    foreach entry $flops {
      set inst [lindex $entry 0]
      connect_input [$inst findITerm SCD] $previous_net
      set previous_net [q_net $inst]
      set previous_inst $inst
      incr length
    }
    if {$segment eq "head"} {
      # Delay the head's scan input
      # host_data may change at the scan clock's edge (input delay 0), and
      # the head takes it on the rising edge through the core tree, like the
      # scan_en register, so it gets the same fourteen delay cells. They
      # stand at the pad, so that the link's input net carries no long wire.
      delay_chain [$previous_inst findITerm SCD] tree_scan_head_${chain}_delay \
        {*}[clear_point {*}[dict get $head_points $chain]]
    }
    # the launching tree's true clock: the clock pin's net, or for a
    # falling-edge flop the net before its inverter
    lassign [clock_source [$previous_inst findITerm CLK]] - inverted
    set clock_net [[$previous_inst findITerm CLK] getNet]
    if {$inverted} {
      set clock_net [[[[driver_of $clock_net] getInst] findITerm A] getNet]
    }
    set previous_clock $clock_net
    set previous_tree $tree
    set previous_segment $segment
  }
  set tail_buffer [find_one *u_scan_out_$chain]
  connect_input [$tail_buffer findITerm A] $previous_net
  lappend report [format "Chain %d: %d flops, ends at %s" $chain $length [plain_name $previous_inst]]
}
foreach line $report {
  puts $line
}
puts "Lockup latches: $lockups"
if {$lockup_loads > 8} {
  # spread the lockups' reset pins over more tie cells
  set loads {}
  foreach iterm [$lockup_reset getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set index 0
  foreach iterm $loads {
    if {$index % 8 == 0 && $index > 0} {
      set box [[$iterm getInst] getBBox]
      set tie [make_inst sg13g2_tiehi scan_lockup_tie$index [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
      set net [make_net scan_lockup_reset$index]
      [$tie findITerm L_HI] connect $net
    }
    if {$index >= 8} {
      $iterm disconnect
      $iterm connect $net
    }
    incr index
  }
}

# Remove the tie cells that scan replacement left without loads
set removed 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || [llength [$net getITerms]] <= 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
puts "Removed $removed unloaded tie cells"
log_step "scan chains"

# Buffered trees for the resets and the scan enable
# Placement repair leaves each of these nets as a fanout chain of up to ten
# buffers that grew one limit at a time, and later repairs resize and
# extend it. Each is rebuilt here, before the clock trees, as a tree of
# clusters of at most eight pins, cut across the longer side of their box
# into halves of whole clusters, with a buffer at the middle of each one.
# Buffers and nets are named tree_*, so that later stages can find them,
# and each net carries _net after its buffer's name: a net and an instance
# of one name stopped sign-off's netlist reader ("Cannot add cell").
proc tree_loads {net} {
  set loads {}
  set buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $loads $buffers]
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc split_cluster {items} {
  if {[llength $items] <= 8} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set groups [expr {([llength $sorted] + 7) / 8}]
  set half [expr {round([llength $sorted] * ($groups / 2) / double($groups))}]
  return [concat [split_cluster [lrange $sorted 0 [expr {$half - 1}]]] [split_cluster [lrange $sorted $half end]]]
}

proc build_tree {net name} {
  lassign [tree_loads $net] loads buffers
  set items {}
  foreach iterm $loads {
    lappend items [list $iterm {*}[pin_point $iterm]]
  }

  # cluster level by level up to eight pins
  set level 0
  set count 0
  while {[llength $items] > 8} {
    set master [expr {$level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
    set next {}
    foreach cluster [split_cluster $items] {
      set xs [lmap item $cluster {lindex $item 1}]
      set ys [lmap item $cluster {lindex $item 2}]
      lassign [clear_point [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0 / $::dbu}] \
        [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0 / $::dbu}]] x y
      set buffer [make_inst $master tree_${name}_${level}_[llength $next] $x $y]
      set output [make_net tree_${name}_${level}_[llength $next]_net]
      [$buffer findITerm X] connect $output
      foreach item $cluster {
        connect_input [lindex $item 0] $output
      }
      lappend next [list [$buffer findITerm A] [um $x] [um $y]]
      incr count
    }
    set items $next
    incr level
  }

  # root buffer beside the driver, kept inside the core
  lassign [pin_point [$net getFirstOutput]] x y
  set x [expr {min(max($x, [$::core xMin] + [um 10]), [$::core xMax] - [um 10]) / double($::dbu)}]
  set y [expr {min(max($y, [$::core yMin] + [um 10]), [$::core yMax] - [um 10]) / double($::dbu)}]
  lassign [clear_point $x $y] x y
  set root [make_inst sg13g2_buf_16 tree_${name}_root $x $y]
  set output [make_net tree_${name}_root_net]
  [$root findITerm X] connect $output
  foreach item $items {
    connect_input [lindex $item 0] $output
  }
  [$root findITerm A] connect $net
  incr count

  # drop the old chain
  set old_nets [lmap buffer $buffers {[$buffer findITerm X] getNet}]
  foreach buffer $buffers {
    odb::dbInst_destroy $buffer
  }
  foreach old $old_nets {
    if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  puts [format "Tree %s: %d loads, %d buffers removed, %d placed on %d levels" $name [llength $loads] \
    [llength $buffers] $count [expr {$level + 1}]]
}

# Find each reset's root, the test-mode select after its synchronizer, from
# the domain's reset net in the core.
foreach reset {rst_core_n rst_core_mem_n rst_core_lane_n rst_core_link_n rst_panel_n rst_panel_mem_n rst_panel_lane_n rst_link_n rst_host_n} {
  set net [$block findNet u_core/$reset]
  if {$net eq "NULL"} {
    error "reset net u_core/$reset not found"
  }
  build_tree $net $reset
}
set scan_enable [$block findNet u_core/scan_enable]
if {$scan_enable eq "NULL"} {
  error "scan enable net u_core/scan_enable not found"
}
build_tree $scan_enable scan_enable

# Delay the scan_en pin ahead of its register
# The pin may change at the scan clock's edge (input delay 0), while the
# register's clock arrives through the core tree, 2.62 ns later at the fast
# corner in full-7bb1df1. Fourteen delay cells of about 0.24 ns each give
# 3.4 ns at the fast corner, 0.8 ns more than that, and their 9.3 ns at the
# slow corner leave the pin 7.9 ns of its budget before any clock latency.
# The tree behind the register needs no delay, since its sinks share the
# register's clock.
set register [find_one u_core/u_clk_rst/scan_enable_q*]
set register_input [$register findITerm D]
set pad_net [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
if {[$register_input getNet] ne $pad_net} {
  error "[plain_name $register]: D is not on the scan_en pad"
}
lassign [$register getLocation] x y
delay_chain $register_input tree_scan_en_delay {*}[clear_point [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
log_step "reset and scan enable trees"

# Give each tie load a tie cell of its own
# Flops without a reset share one tie-high cell per unit, which left a net
# of 1,634 pins with a 40 ns slew.
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO

# legalize the new cells
global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
log_step "legalization"

estimate_parasitics -placement
report_stage_timing "spares and scan"
write_db $build/dft$variant.odb
write_verilog $build/scan$variant.v
