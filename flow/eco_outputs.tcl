# Panel data and credit output delays

# Time the output ports at each corner in a process of its own
# Reads $database with ${spef}_slow.spef and ${spef}_fast.spef, and returns
# each port's slow setup and fast hold slack, or none for a port without a
# path.
proc measure_outputs {database spef stage} {
  global build
  set runs {}
  foreach corner {slow fast} {
    set table $build/eco_ports_${stage}_$corner.txt
    set log $build/eco_ports_${stage}_$corner.log
    file delete $table
    # The shell writes the log, so that both processes run at once and
    # the pipe still returns each one's exit status.
    set command [list sh -c {exec "$@" > "$0" 2>&1} $log env ECO_CORNER=$corner ECO_DATABASE=$database \
      ECO_SPEF=${spef}_$corner.spef ECO_TABLE=$table openroad -exit -no_init -threads 3 flow/eco_ports.tcl]
    lappend runs $corner [open |$command r] $table $log
  }
  set slack [dict create]
  foreach {corner channel table log} $runs {
    if {[catch {close $channel} message]} {
      error "output timing at the $corner corner failed, see $log: $message"
    }
    set file [open $table]
    foreach line [split [read $file] \n] {
      if {$line eq "" || [string index $line 0] eq "#"} continue
      lassign $line port setup hold
      dict set slack $port $corner [expr {$corner eq "slow" ? $setup : $hold}]
    }
    close $file
  }
  log_step "output timing, $stage"
  return $slack
}

# Write the extraction for a database with chains
# Each data mux's route ends at its pad's c2p pin, and the chain's first
# cell stands near the pad, so the route is ended at that cell's input
# instead. The chains' own nets are left out and estimated.
proc chain_spef {spef scratch} {
  global block
  set edits {}
  foreach {index name} [exec grep -E {^\*[0-9]+ u_pad_(panel_data_[0-9]+|host_credit)$} ${spef}_slow.spef] {
    set pin_name [string range $name 6 end]
    if {[$block findInst output_delay_${pin_name}_0] ne "NULL"} {
      append edits "s/\\$index:c2p\\b/output_delay_${pin_name}_0:A/g;"
    }
  }
  foreach corner {slow fast} {
    exec sed -e "/:c2p\\b/{$edits}" ${spef}_$corner.spef > ${scratch}_$corner.spef
  }
}

# Choose the first chain that meets both targets, else the one that
# balances them
# Each candidate is {index slow_setup fast_hold}, shortest chain first.
# Returns the index and whether both targets are met.
proc pick_chain {candidates} {
  foreach candidate $candidates {
    lassign $candidate index setup hold
    if {$hold >= 0.10 && $setup >= 0.25} {
      return [list $index 1]
    }
  }
  set best {}
  foreach candidate $candidates {
    lassign $candidate index setup hold
    set margin [expr {min($hold - 0.10, $setup - 0.25)}]
    if {$best eq "" || $margin > $best_margin} {
      set best $index
      set best_margin $margin
    }
  }
  return [list $best 0]
}

# Remove the blockage that the floorplan put on a port's chain point
# Returns the number of boxes removed.
proc remove_chain_reserve {port} {
  global block
  set pad [$block findInst u_pad_[string map {[ _ ] {}} $port]]
  lassign [chain_point $pad] x y
  set removed 0
  foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] ne "NULL"} continue
    set box [$blockage getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
    odb::dbBlockage_destroy $blockage
    incr removed
  }
  return $removed
}

# Put a chain and its buffers between a port's data mux and its pad
# The cells stand at the point of the core nearest the pad, so that the
# data mux drives the route to the pad, as it did before, and the pad
# buffer drives the pad's input through a short wire. The sites there are
# freed first.
proc insert_output_chain {port masters} {
  global block entry_buffer pad_buffer
  remove_chain_reserve $port
  if {![llength $masters]} return
  set pin_name [string map {[ _ ] {}} $port]
  set pad [$block findInst u_pad_$pin_name]
  lassign [chain_point $pad] x y
  insert_delays [$pad findITerm c2p] [concat [list $entry_buffer] $masters [list $pad_buffer]] output_delay_$pin_name $x $y
}

# Take a port's chain out again and reconnect its pad to the data mux
proc remove_output_chain {port} {
  global block
  set pin_name [string map {[ _ ] {}} $port]
  set first [$block findInst output_delay_${pin_name}_0]
  if {$first eq "NULL"} return
  set sink [[$block findInst u_pad_$pin_name] findITerm c2p]
  set source [[$first findITerm A] getNet]
  $sink disconnect
  set nets {}
  for {set stage 0} {[set cell [$block findInst output_delay_${pin_name}_$stage]] ne "NULL"} {incr stage} {
    lappend nets [[$cell findITerm X] getNet]
    $cell setDoNotTouch 0
    odb::dbInst_destroy $cell
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  $sink connect $source
}

# Legalise the chains with every other cell locked
# The chains are measured where they will stand, because the core edge
# beside a pad can be full and push a chain 100 um or more away from it.
proc legalize_output_chains {} {
  global block
  set locked {}
  foreach inst [$block getInsts] {
    if {[string match output_delay_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set_placement_padding -global -left 0 -right 0
  # A full core edge can leave a chain cell without a site in the default
  # reach (DPL-0036 at panel_data[8] and [9] in full-9f0a74c), so such a
  # legalisation is repeated with the ECO's wider reach. The tool reads
  # that reach in microns (4,166 sites and 105 rows in the log).
  if {[catch {detailed_placement} message]} {
    puts "ECO: chain legalisation within the default reach failed ($message), again within 2,000 um across and 400 um up and down"
    detailed_placement -max_displacement {2000 400}
  }
  check_placement -verbose
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# List the chains, shortest first
set short sg13g2_dlygate4sd1_1
set middle sg13g2_dlygate4sd2_1
set long sg13g2_dlygate4sd3_1
set chains [list {} [list $short] [list $middle] [list $long] [list $long $short] [list $long $middle] \
  [list $long $long] [list $long $long $short] [list $long $long $middle] [list $long $long $long] \
  [list $long $long $long $short] [list $long $long $long $middle] [list $long $long $long $long]]

# End every chain with a buffer at the pad
# The pad's c2p input is 37 fF at slow and 42 fF at fast in the Liberty, and
# a buf_4 drives that with an edge of about 0.1 ns at slow, where the pad's
# delay is within 0.03 ns of its delay for an ideal edge (a buf_2 leaves
# 0.17 ns and a delay cell 0.33 ns).
set pad_buffer sg13g2_buf_4

# Begin every chain with a buffer too
# The data mux's route ends at the chain's first input, and the antenna
# rule weighs that route's metal against the input's gate area. A delay
# cell's input has 0.109 um2 in the LEF, so the 640 um route to
# panel_data[19] of full-74014a3 came to 369 times it on Metal2 (200
# allowed). A buf_4 has 0.315 um2, which takes that route to 128, and
# diodes beside the input do not help where the router joins them to the
# route on Metal3 only.
set entry_buffer sg13g2_buf_4

# Estimate each chain's delay for the first choice
# These are the Liberty delays at light load with the 5% derate, and only
# the first choice uses them: each port's chain is then measured and the
# estimates scaled to it. The pad buffer counts as no delay, because the
# sharp edge that it gives the pad saves about what it adds (0.3 ns at
# slow). The entry buffer is counted at its delay for a 0.3 ns input edge
# (slow) and 0.15 ns (fast) into a delay cell.
set cell_delay [dict create \
  slow [dict create $short 0.27 $middle 0.36 $long 0.65 $entry_buffer 0.25] \
  fast [dict create $short 0.11 $middle 0.15 $long 0.27 $entry_buffer 0.10]]
set chain_delay [dict create]
foreach corner {slow fast} {
  set delays {}
  foreach chain $chains {
    set total [expr {[llength $chain] ? [dict get $cell_delay $corner $entry_buffer] : 0.0}]
    foreach master $chain {
      set total [expr {$total + [dict get $cell_delay $corner $master]}]
    }
    lappend delays $total
  }
  dict set chain_delay $corner $delays
}

# Measure the ports without chains
# Each DDR data bit changes with the clock edge that panel_clk leaves on,
# and the data pad's falling edge into 10 pF is faster than the clock pad's
# rising edge, so the data bits miss hold at both corners without a chain.
# A port that needs no delay gets no buffer either. Its data mux drives the
# pad as before, because most of that load (up to 180 fF at slow on the
# route stage's wires of full-8742eb2) is the route from the mux, which the
# mux would still drive with a buffer at the pad.
write_db $output_database
set without_chains [measure_outputs $output_database $output_spef before]

# Insert the first choice
set choice [dict create]
dict for {port slack} $without_chains {
  set setup [dict get $slack slow]
  set hold [dict get $slack fast]
  if {($setup eq "none") != ($hold eq "none")} {
    error "$port has a path at one corner only"
  }
  if {$setup eq "none"} {
    puts "ECO: $port has no path and its data mux is tied off, no chain"
    continue
  }
  set candidates {}
  for {set index 0} {$index < [llength $chains]} {incr index} {
    lappend candidates [list $index [expr {$setup - [lindex [dict get $chain_delay slow] $index]}] \
      [expr {$hold + [lindex [dict get $chain_delay fast] $index]}]]
  }
  lassign [pick_chain $candidates] index met
  if {!$met} {
    puts "ECO: $port cannot have both fast hold of 0.10 ns and slow setup of 0.25 ns by estimate, chain $index balances them"
  }
  dict set choice $port $index
  insert_output_chain $port [lindex $chains $index]
}

# Free the reserved sites of ports that took no chain
set unused 0
foreach port [dict keys $without_chains] {
  incr unused [remove_chain_reserve $port]
}
puts "ECO: $unused reserved chain boxes without a chain removed"

# Measure the first choice and choose once more where it misses
# Every other chain's delay is its estimate scaled by the measured delay of
# the chain in place. One step is not always enough: at the fast corner a
# short cell in place of a middle one is only 0.04 ns.
legalize_output_chains
write_db $output_database
chain_spef $output_spef $build/eco_outputs
set first_choice [measure_outputs $output_database $build/eco_outputs first]
dict for {port index} $choice {
  set setup [dict get $first_choice $port slow]
  set hold [dict get $first_choice $port fast]
  if {$hold >= 0.10 && $setup >= 0.25} continue
  set setup_scale 1.0
  set hold_scale 1.0
  if {$index > 0} {
    set setup_scale [expr {([dict get $without_chains $port slow] - $setup) / [lindex [dict get $chain_delay slow] $index]}]
    set hold_scale [expr {($hold - [dict get $without_chains $port fast]) / [lindex [dict get $chain_delay fast] $index]}]
  }
  set candidates {}
  for {set other 0} {$other < [llength $chains]} {incr other} {
    lappend candidates [list $other \
      [expr {[dict get $without_chains $port slow] - $setup_scale * [lindex [dict get $chain_delay slow] $other]}] \
      [expr {[dict get $without_chains $port fast] + $hold_scale * [lindex [dict get $chain_delay fast] $other]}]]
  }
  lassign [pick_chain $candidates] other met
  puts [format "ECO: %s chain %d reads slow setup %.3f, fast hold %.3f ns, chain %d taken" $port $index $setup $hold $other]
  if {!$met} {
    puts "ECO: $port cannot have both fast hold of 0.10 ns and slow setup of 0.25 ns by measurement, chain $other balances them"
  }
  if {$other != $index} {
    remove_output_chain $port
    insert_output_chain $port [lindex $chains $other]
    dict set choice $port $other
  }
}

# Measure the final chains
legalize_output_chains
write_db $output_database
chain_spef $output_spef $build/eco_outputs
set final_choice [measure_outputs $output_database $build/eco_outputs final]
puts "ECO: output chains on the first round's extraction (port, chain, cells, slow setup and fast hold before and after, ns)"
dict for {port index} $choice {
  set setup [dict get $final_choice $port slow]
  set hold [dict get $final_choice $port fast]
  puts [format "ECO: %-16s %2d  %-50s %7.3f %7.3f  %7.3f %7.3f%s" $port $index [join [lindex $chains $index] +] \
    [dict get $without_chains $port slow] [dict get $without_chains $port fast] $setup $hold \
    [expr {$hold >= 0.10 && $setup >= 0.25 ? "" : "  below target"}]]
}

# Time the outputs on the final layout
# The chain table above is timed before the second round routes the chain
# nets again. In full-9f0a74c it read panel_data[1] at +0.44 ns, where
# sign-off read -0.007 ns on the routed chain nets and their coupling, so
# the ports are timed once more on the ECO's final database and extraction.
proc report_routed_outputs {database spef} {
  set routed [measure_outputs $database $spef routed]
  puts "ECO: output ports on the final extraction (port, slow setup, fast hold, ns)"
  set below 0
  set misses 0
  dict for {port slack} $routed {
    set setup [dict get $slack slow]
    set hold [dict get $slack fast]
    set note ""
    if {$setup eq "none"} {
      set note "  no path, tied off"
    } elseif {$setup < 0 || $hold < 0} {
      set note "  miss"
      incr misses
      incr below
    } elseif {$hold < 0.10 || $setup < 0.25} {
      set note "  below target"
      incr below
    }
    if {$setup ne "none"} {
      set setup [format %.3f $setup]
      set hold [format %.3f $hold]
    }
    puts [format "ECO: %-16s %7s %7s%s" $port $setup $hold $note]
  }
  puts "ECO: [dict size $routed] output ports timed on the final extraction, $below below the targets of 0.25 ns setup and 0.10 ns hold, $misses with negative slack"
  return $misses
}
