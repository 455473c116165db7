# Antenna diodes, decap and global route

source flow/load.tcl
load_stage $build/cts.odb
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc place_cell {master name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cannot create $name ($master)"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Diodes at the SRAM edges
# The SRAM views carry no antenna data, so check_antennas cannot see a long
# net that ends on an SRAM pin or starts at one. Each SRAM input gets a
# diode just outside the pin-edge halo, and each gate that an SRAM output
# drives gets one beside it.
set diodes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set pins_south [expr {[$inst getOrient] eq "R0"}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {$pins_south ? [$box yMin] - 32 * $dbu : [$box yMax] + 31 * $dbu}]
      set diode [place_cell sg13g2_antennanp antenna_sram_$diodes $x $y]
      [$diode findITerm A] connect $net
      incr diodes
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal]} continue
        set location [[$load getInst] getLocation]
        set diode [place_cell sg13g2_antennanp antenna_sram_$diodes [lindex $location 0] [lindex $location 1]]
        [$diode findITerm A] connect $net
        incr diodes
      }
    }
  }
}
puts "SRAM antenna diodes: $diodes"
global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement
log_step "SRAM diodes"

# Decap
# Decap goes into the gaps of every row at an even rate per micron of free
# row, for 8% of the standard-cell area, so that it is spread across the
# core rather than gathered where the grid drops most. Gaps keep a site
# free either side where the row has room, and rows under SRAMs and their
# halos are skipped.
set cell_area 0.0
set by_row {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  set box [$inst getBBox]
  dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax]]
}
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# free spans of a row: the row minus keep-outs that cross it
proc free_spans {x0 x1 y0 y1} {
  set spans [list [list $x0 $x1]]
  foreach box $::keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$by1 <= $y0 || $by0 >= $y1} continue
    set cut {}
    foreach span $spans {
      lassign $span s0 s1
      if {$bx1 <= $s0 || $bx0 >= $s1} {
        lappend cut $span
        continue
      }
      if {$bx0 > $s0} {
        lappend cut [list $s0 $bx0]
      }
      if {$bx1 < $s1} {
        lappend cut [list $bx1 $s1]
      }
    }
    set spans $cut
  }
  return $spans
}

set rows {}
set free_length 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans [free_spans [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  foreach span $spans {
    set free_length [expr {$free_length + [lindex $span 1] - [lindex $span 0]}]
  }
  lappend rows [list $row $spans]
}
set site_width [[[lindex $rows 0 0] getSite] getWidth]
set row_height [[[lindex $rows 0 0] getSite] getHeight]
set decap_share 0.08
set rate [expr {$decap_share * $cell_area / $row_height / $free_length}]
puts [format "Cell area %.0f um2, free row length %.0f um, decap width %.4f um per um of row" \
  [expr {$cell_area / $dbu / $dbu}] [expr {$free_length / $dbu}] $rate]

set decap_widths {}
foreach name {sg13g2_decap_8 sg13g2_decap_4} {
  dict set decap_widths $name [[$db findMaster $name] getWidth]
}
set small_width [dict get $decap_widths sg13g2_decap_4]
set large_width [dict get $decap_widths sg13g2_decap_8]
set owed 0.0
set decaps 0
set abutting 0
set decap_area 0.0
foreach entry $rows {
  lassign $entry row spans
  set box [$row getBBox]
  set origin [$box xMin]
  set y [$box yMin]
  set orient [$row getOrient]
  set cells {}
  if {[dict exists $by_row $y]} {
    set cells [lsort -integer -index 0 [dict get $by_row $y]]
  }
  foreach span $spans {
    lassign $span span0 span1

    # gaps of this span between placed cells
    set gaps {}
    set position $span0
    foreach cell $cells {
      lassign $cell c0 c1
      if {$c1 <= $span0 || $c0 >= $span1} continue
      if {$c0 > $position} {
        lappend gaps [list $position $c0]
      }
      set position [expr {max($position, $c1)}]
    }
    if {$position < $span1} {
      lappend gaps [list $position $span1]
    }

    # A cell goes in once the row passed up to its east end owes it. Owing
    # a whole gap at its west end piled a long empty gap's share there and
    # left the sparse bands along the core's edges with a tenth of the mean
    # density. Where more than a large decap is overdue at a gap, as in the
    # channels at over 80% use, the gap is used up to its edges without
    # the free sites.
    set passed $span0
    foreach gap $gaps {
      lassign $gap g0 g1
      set margin $site_width
      if {$owed + $rate * ($g0 - $passed) > $large_width} {
        set margin 0
      }
      set x [expr {$origin + $site_width * int(ceil(double($g0 - $origin) / $site_width)) + $margin}]
      set limit [expr {$g1 - $margin}]
      while {$x + $small_width <= $limit} {
        set name sg13g2_decap_8
        if {$x + [dict get $decap_widths $name] > $limit} {
          set name sg13g2_decap_4
        }
        set width [dict get $decap_widths $name]
        set due [expr {$owed + $rate * ($x + $width - $passed)}]
        if {$due < $width} {
          # skip to the site where this cell is owed
          set start [expr {$passed + ($width - $owed) / $rate - $width}]
          set x [expr {$origin + $site_width * int(ceil(($start - $origin) / double($site_width)))}]
          continue
        }

        # orient before placing, since a location is the corner of the
        # oriented cell
        set decap [place_cell $name decap_$decaps $x $y]
        $decap setOrient $orient
        $decap setLocation $x $y
        $decap setPlacementStatus FIRM
        if {$x <= $g0 || $x + $width >= $g1} {
          incr abutting
        }
        set owed [expr {$due - $width}]
        set x [expr {$x + $width}]
        set passed $x
        set decap_area [expr {$decap_area + $width * double($row_height)}]
        incr decaps
      }
      if {$g1 > $passed} {
        set owed [expr {$owed + $rate * ($g1 - $passed)}]
        set passed $g1
      }
    }
    if {$span1 > $passed} {
      set owed [expr {$owed + $rate * ($span1 - $passed)}]
    }
  }
}
puts [format "Decap cells: %d, %.0f um2, %.1f%% of the cell area, %d of them against a cell" $decaps \
  [expr {$decap_area / $dbu / $dbu}] [expr {100 * $decap_area / $cell_area}] $abutting]

# Top up starved tiles
# A row's decap is owed per micron and goes into its next gap, so a stretch
# packed with logic passes its share on along the row. In full-7bb1df1 one
# 150 um tile beside the lower spine row held 0.48 of the mean density of
# free area (2.2% against 4.6%). Tiles under 0.6 of the mean now get decap
# in their remaining gaps, against the cells, up to that level.
# Free area is counted from the rows' free spans, and tiles under a quarter
# free are left alone, as the checklist leaves them out.
proc value_of {table key} {
  if {[dict exists $table $key]} {
    return [dict get $table $key]
  }
  return 0.0
}

set tile [expr {150 * $dbu}]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set free_area [dict create]
foreach entry $rows {
  lassign $entry row spans
  set row_y [expr {([[$row getBBox] yMin] - $core_y) / $tile}]
  foreach span $spans {
    lassign $span s0 s1
    for {set column [expr {($s0 - $core_x) / $tile}]} {$core_x + $column * $tile < $s1} {incr column} {
      set length [expr {min($s1, $core_x + ($column + 1) * $tile) - max($s0, $core_x + $column * $tile)}]
      dict set free_area $column,$row_y [expr {[value_of $free_area $column,$row_y] + $length * double($row_height)}]
    }
  }
}
set tile_decap [dict create]
set by_row {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  set box [$inst getBBox]
  dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax]]
  if {[string match sg13g2_decap* [$master getName]]} {
    set key [expr {([$box xMin] - $core_x) / $tile}],[expr {([$box yMin] - $core_y) / $tile}]
    dict set tile_decap $key [expr {[value_of $tile_decap $key] + [$master getWidth] * double([$master getHeight])}]
  }
}
set counted_free 0.0
set counted_decap 0.0
dict for {key area} $free_area {
  if {$area < 0.25 * $tile * $tile} continue
  set counted_free [expr {$counted_free + $area}]
  set counted_decap [expr {$counted_decap + [value_of $tile_decap $key]}]
}
set floor [expr {0.6 * $counted_decap / $counted_free}]
set topped 0
set added 0
foreach entry $rows {
  lassign $entry row spans
  set box [$row getBBox]
  set origin [$box xMin]
  set y [$box yMin]
  set row_y [expr {($y - $core_y) / $tile}]
  set orient [$row getOrient]
  set cells {}
  if {[dict exists $by_row $y]} {
    set cells [lsort -integer -index 0 [dict get $by_row $y]]
  }
  foreach span $spans {
    lassign $span span0 span1
    set position $span0
    foreach cell [concat $cells [list [list $span1 $span1]]] {
      lassign $cell c0 c1
      if {$c1 <= $span0 && $c0 < $span1} continue
      set g0 $position
      set g1 [expr {min($c0, $span1)}]
      set position [expr {max($position, $c1)}]
      set x [expr {$origin + $site_width * int(ceil(double($g0 - $origin) / $site_width))}]
      while {$x + $small_width <= $g1} {
        set key [expr {($x - $core_x) / $tile}],$row_y
        set area [value_of $free_area $key]
        if {$area < 0.25 * $tile * $tile || [value_of $tile_decap $key] >= $floor * $area} {
          set x [expr {$x + $site_width}]
          continue
        }
        set name sg13g2_decap_8
        if {$x + $large_width > $g1} {
          set name sg13g2_decap_4
        }
        set width [dict get $decap_widths $name]
        set decap [place_cell $name decap_$decaps $x $y]
        $decap setOrient $orient
        $decap setLocation $x $y
        $decap setPlacementStatus FIRM
        dict set tile_decap $key [expr {[value_of $tile_decap $key] + $width * double($row_height)}]
        set decap_area [expr {$decap_area + $width * double($row_height)}]
        set x [expr {$x + $width}]
        incr decaps
        incr added
      }
    }
  }
}
dict for {key area} $free_area {
  if {$area >= 0.25 * $tile * $tile && [value_of $tile_decap $key] < $floor * $area} {
    incr topped
  }
}
puts [format "Decap top-up: %d cells in tiles under %.2f%% of free area, %d tiles still under it" \
  $added [expr {100 * $floor}] $topped]
global_connect
log_step "decap"

# Global route
# Crowding Metal2 slows detailed routing, so it keeps more of its capacity
# free than the layers above. Metal4 and Metal5 keep all of theirs. Nets
# cross the spine vertically over an SRAM only in Metal4, between the
# macro's own Metal4 straps (a 3.3 um gap every 11.2 um), so only a few
# tracks of a 7.2 um routing tile are free there, and the adjustment takes
# its share of those too. With 0.15 on Metal4 and Metal5 the placement of
# full-e07484a left 4,193 tracks of overflow, 3,493 of the 3,824 congested
# tiles with no capacity at all (nets driven over the SRAMs and through the
# pad ring); with 0 on both the same placement left none (trial
# grt-e07484a-m45).
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0

# Accept a small overflow
# Every net that crosses the spine of macros goes through the gap between
# rb_mem 0 and rb_mem 1 or round the spine's ends, and the router left 43
# tracks of overflow there after its 50 rounds. Detailed routing takes a
# few dozen such tracks in its stride, so up to 100 pass and more stop the
# stage.
file delete -force $build/route_congestion.rpt
global_route -congestion_report_file $build/route_congestion.rpt -allow_congestion -verbose
set overflow 0
if {[file exists $build/route_congestion.rpt]} {
  set handle [open $build/route_congestion.rpt]
  foreach {- tracks} [regexp -all -inline {overflow:(\d+)} [read $handle]] {
    incr overflow $tracks
  }
  close $handle
}
puts "Global route overflow: $overflow tracks"
if {$overflow > 100} {
  error "global route left $overflow tracks of overflow (100 allowed)"
}
log_step "global route"

# Antennas are repaired after detailed routing only. On the global routes
# each repair round routes the changed nets again, and with the spine's
# overflow the first round had not ended after 30 minutes.
check_placement -verbose

estimate_parasitics -global_routing
report_stage_timing "global route"

# Resize on the global routes
# The tree stage repairs on placement estimates, and the global routes of
# long nets between units come out longer. In run trial-gates the lane
# FIFOs' write data, driven by single-drive cells across the core (a mux4_1
# into 238 fF, a nand2_1 into 190 fF), read -0.88 ns here against -0.22 ns
# at the tree stage, and 334 lane FIFO endpoints missed. Sizing and pin
# swaps on these parasitics took that database from -0.88 to -0.57 ns and
# the total negative slack from -188.5 to -53.7 ns (outputs included),
# with 88 cells resized. Rebuffering joins them, since slice 1's
# vld_line_end register of full-e485833 drove its loads 500 um away itself
# (0.21 pF, 0.77 ns from clock to output): in trial-grt-buffer it took
# clk_core from -0.879 to -0.356 ns here, against -0.561 ns by sizing and
# swaps alone, with 120 buffers. Changed and new cells are legalised with
# the others held, and their nets routed again.
set sizes [dict create]
foreach inst [$block getInsts] {
  dict set sizes [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental -allow_congestion
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_last_gasp -sequence "sizeup,swap,buffer"
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $sizes $name] && [dict get $sizes $name] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
global_route -end_incremental -allow_congestion -congestion_iterations 5
log_step "global route resizing"
estimate_parasitics -global_routing
report_stage_timing "global route, resized"
write_db $build/route_prep.odb
write_guides $build/route.guide
