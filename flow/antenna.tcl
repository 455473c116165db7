# Antenna repair on routed nets
#
# The resizer's repair_antennas routes the changed nets again inside its own
# incremental global route, which does not accept overflow: with the
# spine's overflow it stopped every round of full-7bb1df1 with GRT-0232,
# in the route stage (206 nets over the ratio) and in the ECO (259). This
# repair does the same work in steps that accept the overflow. It reads
# check_antennas' report, puts an sg13g2_antennanp diode beside every pin
# whose section reports a VIOLATED ratio, legalizes the diodes with every
# other cell locked, and routes the changed nets again globally with
# overflow allowed. Detailed routing then reconnects them.

# Pins with a violated ratio in a check_antennas report: a list of
# {net instance pin} triples. A report without a single net section while
# the check counted violations is an error, not an empty list.
proc antenna_violations {report} {
  set handle [open $report]
  set net ""
  set pin ""
  set found {}
  set nets 0
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      incr nets
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+)\s+\(} $line -> inst term]} {
      set pin [list $net $inst $term]
    } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
      if {[lsearch -exact $found $pin] < 0} {
        lappend found $pin
      }
    }
  }
  close $handle
  return [list $nets $found]
}

# Insert the diodes for one report and route the changed nets globally.
# Returns the number of diodes.
proc repair_antennas_routed {report prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set master [$db findMaster sg13g2_antennanp]
  lassign [antenna_violations $report] nets pins
  if {$nets > 0 && [llength $pins] == 0} {
    error "antenna report $report lists $nets nets but no violated pin could be read"
  }
  global_route -start_incremental -allow_congestion
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend placed $inst
    }
  }
  set diodes 0
  foreach triple $pins {
    lassign $triple net_name inst_name term
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "antenna repair: instance $inst_name not found"
    }
    set iterm [$inst findITerm $term]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "antenna repair: pin $inst_name/$term not found or unconnected"
    }
    lassign [$inst getLocation] x y
    set diode [odb::dbInst_create $block $master ${prefix}_$diodes]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    incr diodes
  }
  global_connect
  set_placement_padding -global -left 0 -right 0
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_route -end_incremental -allow_congestion -congestion_iterations 5
  puts "Antenna diodes placed: $diodes on [llength $pins] pins of $nets nets"
  return $diodes
}
