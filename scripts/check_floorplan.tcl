# Floorplan and scan check

set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/hydrangea/place.odb"}]
set misses 0
set listed_misses 0

# Read the open items
# A row whose first word is listed in signoff/pending as floorplan_<word> is
# an open item with its figure and cause there. It still prints MISS, but
# only misses that are not listed fail the check.
set pending [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
if {![file exists $pending]} {
  puts "MISS pending list $pending not found"
  exit 1
}
set listed {}
set handle [open $pending]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^floorplan_(\S+)} $line -> row]} {
    lappend listed $row
  }
}
close $handle
puts "Open items listed in $pending: [expr {[llength $listed] ? [join $listed {, }] : {none}}]"

proc result {name ok figure} {
  global misses listed_misses listed
  set row [lindex $name 0]
  if {$ok} {
    set verdict ok
  } elseif {$row in $listed} {
    set verdict MISS
    incr listed_misses
    append figure " (open item floorplan_$row)"
  } else {
    set verdict MISS
    incr misses
  }
  puts [format "%-4s %-28s %s" $verdict $name $figure]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

if {![file exists $odb]} {
  puts "MISS database $odb not found"
  exit 1
}
puts "Checking $odb"
read_db $odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / $dbu}]
set core_east [expr {[$core xMax] / $dbu}]
set core_south [expr {[$core yMin] / $dbu}]
set core_north [expr {[$core yMax] / $dbu}]
set die [$block getDieArea]

# gather cells
set macros {}
set pads {}
set cell_area 0.0
set added_area 0.0
set macro_area 0.0
set flops 0
set scan_flops 0
set spare_flops 0
set spare_cells_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isPad]} {
    if {[string match u_pad_* [$inst getName]]} {
      lappend pads $inst
    }
  } elseif {[$master isCore]} {
    # Cells that placement repair added come on top of utilization, and so
    # do the layout's diodes, decap, fill, lockups and the tree.
    set leaf [lindex [split [plain_name $inst] /] end]
    if {[string match spare_* $leaf]} {
      set spare_cells_area [expr {$spare_cells_area + $area}]
      if {[regexp {^sg13g2_df} [$master getName]]} {
        incr spare_flops
      }
      continue
    }
    if {[regexp {^(antenna_sram_|decap_|FILLER|scan_lockup|clkbuf|clkload|hold|ANTENNA|tree_)} $leaf]
        || [regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} {
      set added_area [expr {$added_area + $area}]
    } elseif {[regexp {^(place|rebuffer|split|clone|wire|max_cap|max_length|load_slew|gate_clone|fanout|sram_out)[0-9]+$} [lindex [split [plain_name $inst] /] end]]} {
      set added_area [expr {$added_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
    set name [$master getName]
    if {[string match sg13g2_sdf* $name]} {
      incr flops
      incr scan_flops
    } elseif {[regexp {^sg13g2_df} $name]} {
      incr flops
    }
  }
}

# every instance placed
result placed [expr {$unplaced == 0}] "$unplaced unplaced instances"

# Utilization
# The specification's utilization counts the synthesized cells as
# synthesized, with scan flops and spare cells, plus the SRAMs. Placement
# repair resizes synthesized cells as well as adding its own, so the figure
# is read by the checklist's script from the scan-replaced database before
# placement, and the placed database's sum, with that resizing, is shown
# beside it.
set spare_area [expr {$spare_cells_area > 0 ? $spare_cells_area : 20000.0}]
set core_area [expr {($core_east - $core_west) * ($core_north - $core_south)}]
set placed_utilization [expr {100 * ($cell_area + $spare_area + $macro_area) / $core_area}]
set synthesized_odb [expr {[info exists ::env(UTILIZATION_DB)] ? $::env(UTILIZATION_DB) : [file join [file dirname $odb] scan.odb]}]
catch {exec openroad -no_init -python -exit scripts/checklist/utilization.py $synthesized_odb --before-spares 2>@1} output
if {[regexp -line {^(PASS|FAIL) utilization ([0-9.]+)%} $output -> verdict utilization]} {
  result utilization [expr {$verdict eq "PASS" && abs($utilization - 52.0) <= 1.0}] \
    [format "%.2f%% (52%% +-1) on %s; placed %.1f%% with repair's resizing, repair cells %.0f um2 on top" \
      $utilization [file tail $synthesized_odb] $placed_utilization $added_area]
} else {
  set reason [lsearch -inline -all -not [split [string trim $output] \n] {child process exited*}]
  result utilization 0 "no figure from $synthesized_odb: [lindex $reason end]"
}

# Die and pads
# The outline is frozen: a 3,230 um square die around a 2,390 um core, which
# the rows and sites trim by less than one row.
set die_width [expr {([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {([$die yMax] - [$die yMin]) / $dbu}]
result die_square [expr {abs($die_width - $die_height) < 0.01}] [format "%.1f x %.1f um" $die_width $die_height]
set core_width [expr {$core_east - $core_west}]
set core_height [expr {$core_north - $core_south}]
set outline_ok [expr {abs($die_width - 3230) < 0.01 && $die_width * $die_height <= 10432900.0 + 1
  && $core_width > 2390 - 3.78 && $core_width <= 2390 && $core_height > 2390 - 2 * 3.78 && $core_height <= 2390
  && abs($core_west - 420) < 3.78 && abs($core_south - 420) < 3.78}]
result outline $outline_ok [format "die %.0f um2, core %.2f x %.2f um from (%.2f, %.2f)" \
  [expr {$die_width * $die_height}] $core_width $core_height $core_west $core_south]

# Sort pads by side, in the order of the lists: left to right on north and
# south, bottom to top on east and west.
set sides {west {} north {} east {} south {}}
foreach pad $pads {
  set box [$pad getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
  set name [string range [$pad getName] 6 end]
  set nearest [lsort -real -index 1 [list \
    [list west [expr {$x - [$die xMin] / $dbu}]] [list east [expr {[$die xMax] / $dbu - $x}]] \
    [list south [expr {$y - [$die yMin] / $dbu}]] [list north [expr {[$die yMax] / $dbu - $y}]]]]
  set side [lindex $nearest 0 0]
  dict lappend sides $side [list [expr {$side in {west east} ? $y : $x}] $name]
}
foreach side {west north east south} {
  set ordered {}
  foreach entry [lsort -real -index 0 [dict get $sides $side]] {
    lappend ordered [lindex $entry 1]
  }
  dict set sides $side $ordered
  set supplies [llength [lsearch -all -regexp $ordered {^(vdd|vss)_}]]
  set io_supplies [llength [lsearch -all -regexp $ordered {^io(vdd|vss)_}]]
  result "pads_$side" [expr {[llength $ordered] == 25 && $supplies == 3 && $io_supplies == 3}] \
    "[llength $ordered] pads, $supplies core and $io_supplies I/O supply"
}

# Pad order of the specification, west to east on the north and south sides
# and north to south on the west and east sides
set wanted {
  west {
    host_data_19 host_data_18 IOVDD host_data_17 host_data_16 host_data_15 VDD
    host_data_14 host_data_13 host_data_12 IOVSS host_data_11 host_data_10
    host_valid VSS host_clk host_data_9 host_data_8 IOVDD host_data_7
    host_data_6 host_data_5 VDD host_data_4 host_data_3
  }
  south {
    host_data_2 host_data_1 IOVSS host_data_0 host_credit host_credit_clk VSS
    test_mode scan_en bist_start IOVDD clk_core rst_n clk_panel VDD status_0
    status_1 panel_data_39 IOVSS panel_data_38 panel_data_37 panel_data_36 VSS
    panel_data_35 panel_data_34
  }
  east {
    panel_clk panel_de IOVDD panel_hsync panel_vsync panel_data_19 VDD
    panel_data_20 panel_data_21 panel_data_22 IOVSS panel_data_23 panel_data_24
    panel_data_25 VSS panel_data_26 panel_data_27 panel_data_28 IOVDD
    panel_data_29 panel_data_30 panel_data_31 VDD panel_data_32 panel_data_33
  }
  north {
    panel_data_0 panel_data_1 IOVSS panel_data_2 panel_data_3 panel_data_4 VSS
    panel_data_5 panel_data_6 panel_data_7 IOVDD panel_data_8 panel_data_9
    panel_data_10 VDD panel_data_11 panel_data_12 panel_data_13 IOVSS
    panel_data_14 panel_data_15 panel_data_16 VSS panel_data_17 panel_data_18
  }
}
foreach side {west south east north} {
  set found {}
  foreach name [dict get $sides $side] {
    if {[regexp {^(vdd|vss|iovdd|iovss)_\d+$} $name -> rail]} {
      set name [string toupper $rail]
    }
    lappend found $name
  }
  if {$side in {west east}} {
    set found [lreverse $found]
  }
  set first_difference -1
  for {set position 0} {$position < 25} {incr position} {
    if {[lindex $found $position] ne [lindex [dict get $wanted $side] $position]} {
      set first_difference $position
      break
    }
  }
  result "order_$side" [expr {$first_difference < 0}] [expr {$first_difference < 0 ? "as specified" : \
    "position [expr {$first_difference + 1}] holds [lindex $found $first_difference], not [lindex [dict get $wanted $side] $first_difference]"}]
}

# Pad pitch even along each side
foreach side {west south east north} {
  set positions {}
  foreach pad $pads {
    if {[lsearch -exact [dict get $sides $side] [string range [$pad getName] 6 end]] < 0} continue
    set box [$pad getBBox]
    lappend positions [expr {($side in {west east} ? [$box yMin] : [$box xMin]) / $dbu}]
  }
  set positions [lsort -real $positions]
  set steps {}
  for {set i 1} {$i < [llength $positions]} {incr i} {
    lappend steps [expr {[lindex $positions $i] - [lindex $positions [expr {$i - 1}]]}]
  }
  set spread [expr {[tcl::mathfunc::max {*}$steps] - [tcl::mathfunc::min {*}$steps]}]
  result "pitch_$side" [expr {$spread < 0.01}] [format "%.2f um pitch, spread %.3f um" [lindex $steps 0] $spread]
}

# Each core rail has six pads
foreach rail {vdd vss iovdd iovss} {
  set count [llength [lsearch -all -regexp [concat {*}[dict values $sides]] "^${rail}_"]]
  result "rail_$rail" [expr {$count == 6}] "$count pads"
}

# SRAMs
# Every SRAM is fixed on the 5 nm grid outside the 140 um band, unrotated
# (pins on the bottom edge in R0, the top edge in MX), and stands against
# the band or beside another SRAM, 20 um away between their edge halos.
set band 140.0
set pin_halo 30.0
set edge_halo 10.0
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend boxes [list [plain_name $inst] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}] [$inst getOrient]]
}
foreach inst $macros entry $boxes {
  lassign $entry name x0 y0 x1 y1 orient
  set in_band [expr {min($x0 - $core_west, $core_east - $x1, $y0 - $core_south, $core_north - $y1)}]
  set on_grid [expr {[[$inst getBBox] xMin] % 5 == 0 && [[$inst getBBox] yMin] % 5 == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set against {}
  if {abs($in_band - $band) < 0.5} {
    lappend against band
  }
  foreach other $boxes {
    lassign $other other_name ox0 oy0 ox1 oy1
    if {$other_name eq $name} continue
    set beside_x [expr {$y0 < $oy1 && $oy0 < $y1 && (abs($ox0 - $x1 - 2 * $edge_halo) < 0.5 || abs($x0 - $ox1 - 2 * $edge_halo) < 0.5)}]
    set beside_y [expr {$x0 < $ox1 && $ox0 < $x1 && (abs($oy0 - $y1 - 2 * $edge_halo) < 0.5 || abs($y0 - $oy1 - 2 * $edge_halo) < 0.5)}]
    if {$beside_x || $beside_y} {
      lappend against [lindex [regexp -inline {u_\w+_mem} $other_name] 0][lindex [regexp -inline {\[\d\]} $other_name] 0]
    }
  }
  result "sram $name" [expr {$orient in {R0 MX} && $in_band >= $band - 0.01 && $on_grid && $fixed && [llength $against]}] \
    [format "%s, %.1f um from the core edge, on grid: %s, fixed: %s, against: %s" $orient $in_band \
      [expr {$on_grid ? "yes" : "no"}] [expr {$fixed ? "yes" : "no"}] [expr {[llength $against] ? [join $against {, }] : "nothing"}]]

  # keep-out halo from the placement blockages, by edge
  set pin_edge [expr {$orient eq "R0" ? "south" : "north"}]
  set halo {west 0 east 0 south 0 north 0}
  foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] ne $inst} continue
    set keep [$blockage getBBox]
    dict set halo west [expr {$x0 - [$keep xMin] / $dbu}]
    dict set halo east [expr {[$keep xMax] / $dbu - $x1}]
    dict set halo south [expr {$y0 - [$keep yMin] / $dbu}]
    dict set halo north [expr {[$keep yMax] / $dbu - $y1}]
  }
  set halo_ok 1
  dict for {edge width} $halo {
    set least [expr {$edge eq $pin_edge ? $pin_halo : $edge_halo}]
    if {$width < $least - 0.001} {
      set halo_ok 0
    }
  }
  result "halo $name" $halo_ok [format "W %.1f E %.1f S %.1f N %.1f um, pin edge %s" \
    [dict get $halo west] [dict get $halo east] [dict get $halo south] [dict get $halo north] $pin_edge]
}

# three SRAMs for each of three or four slices, numbered from 0
set slices {}
foreach entry $boxes {
  if {[regexp {g_slice\[(\d)\]} [lindex $entry 0] -> slice]} {
    dict incr slices $slice
  }
}
set count_ok [expr {[dict size $slices] in {3 4} && [llength $macros] == 3 * [dict size $slices]}]
foreach slice [dict keys $slices] {
  if {$slice >= [dict size $slices] || [dict get $slices $slice] != 3} {
    set count_ok 0
  }
}
result sram_count $count_ok "[llength $macros] SRAMs in [dict size $slices] slices"

# SRAMs do not overlap
set overlaps 0
for {set i 0} {$i < [llength $boxes]} {incr i} {
  lassign [lindex $boxes $i] - ax0 ay0 ax1 ay1
  for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
    lassign [lindex $boxes $j] - bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      incr overlaps
    }
  }
}
result sram_overlaps [expr {$overlaps == 0}] "$overlaps overlapping pairs"

# Cells of a slice by the grid of 50 um tiles, to count them beside a macro
set tile 50.0
set slice_tiles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || ![regexp {^u_core/g_slice\[(\d)\]} [plain_name $inst] -> slice]} continue
  set box [$inst getBBox]
  set key "$slice [expr {int(([$box xMin] + [$box xMax]) / 2 / $dbu / $tile)}] [expr {int(([$box yMin] + [$box yMax]) / 2 / $dbu / $tile)}]"
  dict lappend slice_tiles $key [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
}
proc count_cells {slice x0 y0 x1 y1} {
  global slice_tiles tile
  set count 0
  for {set i [expr {int($x0 / $tile)}]} {$i <= int($x1 / $tile)} {incr i} {
    for {set j [expr {int($y0 / $tile)}]} {$j <= int($y1 / $tile)} {incr j} {
      if {![dict exists $slice_tiles "$slice $i $j"]} continue
      foreach {x y} [dict get $slice_tiles "$slice $i $j"] {
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          incr count
        }
      }
    }
  }
  return $count
}

# Pin edge towards the own slice
# Within 200 um beyond its halos, an SRAM's own slice has cells beyond its
# pin edge and none, apart from 1% strays, beyond its opposite edge.
set reach 200.0
foreach entry $boxes {
  lassign $entry name x0 y0 x1 y1 orient
  if {![regexp {g_slice\[(\d)\]} $name -> slice]} continue
  set below [count_cells $slice $x0 [expr {$y0 - $pin_halo - $reach}] $x1 [expr {$y0 - $edge_halo}]]
  set above [count_cells $slice $x0 [expr {$y1 + $edge_halo}] $x1 [expr {$y1 + $pin_halo + $reach}]]
  lassign [expr {$orient eq "R0" ? [list $below $above] : [list $above $below]}] pin_side back_side
  result "pin_side $name" [expr {$pin_side > 0 && $back_side <= 0.01 * $pin_side}] \
    "slice $slice: $pin_side cells beyond the pin edge, $back_side beyond the opposite edge"
}

# No strip of logic narrower than 200 um between two macros
set strips 0
set narrowest ""
for {set i 0} {$i < [llength $boxes]} {incr i} {
  lassign [lindex $boxes $i] a ax0 ay0 ax1 ay1
  for {set j 0} {$j < [llength $boxes]} {incr j} {
    lassign [lindex $boxes $j] b bx0 by0 bx1 by1
    if {$ay0 < $by1 && $by0 < $ay1 && $bx0 > $ax1 + 2 * $edge_halo + 0.5 && $bx0 - $ax1 < $reach} {
      set gap [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
    } elseif {$ax0 < $bx1 && $bx0 < $ax1 && $by0 > $ay1 + 2 * $edge_halo + 0.5 && $by0 - $ay1 < $reach} {
      set gap [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
    } else {
      continue
    }
    lassign $gap x0 y0 x1 y1
    set inside 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isCore]} continue
      set box [$inst getBBox]
      if {[$box xMax] / $dbu > $x0 && [$box xMin] / $dbu < $x1 && [$box yMax] / $dbu > $y0 && [$box yMin] / $dbu < $y1} {
        incr inside
      }
    }
    if {$inside} {
      incr strips
    }
    lappend narrowest [format "%.0f x %.0f um with %d cells" [expr {$x1 - $x0}] [expr {$y1 - $y0}] $inside]
  }
}
result narrow_strips [expr {$strips == 0}] \
  "$strips gaps under 200 um between macros hold cells[expr {[llength $narrowest] ? ": [join $narrowest {; }]" : ""}]"

# no cell inside a halo
set inside 0
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] eq "NULL"} continue
  set keep [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$keep xMax] && [$keep xMin] < [$box xMax] && [$box yMin] < [$keep yMax] && [$keep yMin] < [$box yMax]} {
      incr inside
    }
  }
}
result halo_cells [expr {$inside == 0}] "$inside cells inside halos"

# no supply via inside a halo, beside the macro
# A rail stack there stands between an SRAM's pins and their registers.
set halo_vias 0
foreach blockage [$block getBlockages] {
  set macro [$blockage getInstance]
  if {$macro eq "NULL"} continue
  set keep [$blockage getBBox]
  set macro_box [$macro getBBox]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        if {$x > [$keep xMin] && $x < [$keep xMax] && $y > [$keep yMin] && $y < [$keep yMax] &&
            !($x >= [$macro_box xMin] && $x <= [$macro_box xMax] && $y >= [$macro_box yMin] && $y <= [$macro_box yMax])} {
          incr halo_vias
        }
      }
    }
  }
}
result halo_vias [expr {$halo_vias == 0}] "$halo_vias supply vias inside halos, beside the macros"

# Unit regions
# The floorplan records each unit's region boxes on the block and the
# region's name on each of its cells. Every unit and every SRAM has a
# region, no region box covers a macro or its halo, and at least 95% of a
# region's cells stand inside it after legalization.
set region_boxes {}
foreach property [odb::dbProperty_getProperties $block] {
  if {[regexp {^region (\S+)$} [$property getName] -> name]} {
    dict set region_boxes $name [[odb::dbStringProperty_find $block [$property getName]] getValue]
  }
}
set wanted_regions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} continue
  set name [plain_name $inst]
  if {[regexp {^u_core/g_slice\[(\d)\]\.u_(\w+)/} $name -> slice unit]} {
    dict set wanted_regions "${unit}_$slice" 1
  } elseif {[regexp {^u_core/u_(\w+)/} $name -> unit]} {
    dict set wanted_regions $unit 1
  }
}
foreach entry $boxes {
  if {[regexp {g_slice\[(\d)\]\..*u_(\w+)_mem} [lindex $entry 0] -> slice kind]} {
    dict set wanted_regions "sram_${kind}_$slice" 1
  }
}
set missing {}
foreach name [dict keys $wanted_regions] {
  if {![dict exists $region_boxes $name]} {
    lappend missing $name
  }
}
result regions_present [expr {[dict size $region_boxes] > 0 && ![llength $missing]}] \
  "[dict size $region_boxes] regions recorded, [llength $missing] units without one[expr {[llength $missing] ? ": [join [lrange $missing 0 5] {, }]" : ""}]"

set covered 0
dict for {name values} $region_boxes {
  foreach {x0 y0 x1 y1} $values {
    foreach blockage [$block getBlockages] {
      if {[$blockage getInstance] eq "NULL"} continue
      set keep [$blockage getBBox]
      if {$x0 < [$keep xMax] / $dbu - 0.01 && [$keep xMin] / $dbu < $x1 - 0.01 && $y0 < [$keep yMax] / $dbu - 0.01 && [$keep yMin] / $dbu < $y1 - 0.01} {
        incr covered
      }
    }
  }
}
result regions_clear [expr {[dict size $region_boxes] > 0 && $covered == 0}] "$covered region boxes over a macro or its halo"

set members {}
set outside {}
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst region]
  if {$property eq "NULL"} continue
  set name [$property getValue]
  dict incr members $name
  if {![dict exists $region_boxes $name]} {
    dict incr outside $name
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
  set inside 0
  foreach {x0 y0 x1 y1} [dict get $region_boxes $name] {
    if {$x >= $x0 - 1 && $x <= $x1 + 1 && $y >= $y0 - 1 && $y <= $y1 + 1} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    dict incr outside $name
  }
}
set worst_share 1.0
set worst_region none
dict for {name count} $members {
  set share [expr {1.0 - ([dict exists $outside $name] ? [dict get $outside $name] : 0) / double($count)}]
  if {$share < $worst_share} {
    set worst_share $share
    set worst_region $name
  }
}
result regions_kept [expr {[dict size $members] > 0 && $worst_share >= 0.95}] \
  [format "%d regions with cells, worst %s with %.1f%% of its cells inside" [dict size $members] $worst_region [expr {100 * $worst_share}]]

# SRAM registers at the pin edge
# The flop behind each SRAM input, through buffers, stands within 150 um of
# the pin it drives. Each A_DOUT net, which may drive 64 fF, spans under
# 80 um to its hold mux. In full-05c033f the worst of them spanned 358 um at
# placement and drove 244 fF once routed, about 0.7 fF per um of span.
set reach_pin 150.0
set reach_output 80.0
foreach inst $macros {
  set far_inputs 0
  set worst_input 0.0
  set worst_output 0.0
  set outputs 0
  set input_flops {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2 / $dbu}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2 / $dbu}]
    if {[$iterm isOutputSignal]} {
      set x0 $pin_x
      set x1 $pin_x
      set y0 $pin_y
      set y1 $pin_y
      foreach load [$net getITerms] {
        if {[$load getInst] eq $inst} continue
        set box [[$load getInst] getBBox]
        set x0 [expr {min($x0, [$box xMin] / $dbu)}]
        set x1 [expr {max($x1, [$box xMax] / $dbu)}]
        set y0 [expr {min($y0, [$box yMin] / $dbu)}]
        set y1 [expr {max($y1, [$box yMax] / $dbu)}]
      }
      set worst_output [expr {max($worst_output, $x1 - $x0 + $y1 - $y0)}]
      incr outputs
      continue
    }
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver eq "NULL" || ![regexp {^sg13g2_s?df} [[[$driver getInst] getMaster] getName]]} continue
    set box [[$driver getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 / $dbu - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 / $dbu - $pin_y)}]
    set flop [$driver getInst]
    if {![dict exists $input_flops $flop] || $distance < [dict get $input_flops $flop]} {
      dict set input_flops $flop $distance
    }
  }
  dict for {flop distance} $input_flops {
    set worst_input [expr {max($worst_input, $distance)}]
    if {$distance > $reach_pin} {
      incr far_inputs
    }
  }
  result "registers [plain_name $inst]" [expr {$outputs > 0 && [dict size $input_flops] > 0 && !$far_inputs && $worst_output < $reach_output}] \
    [format "%d input flops, %d beyond %.0f um (worst %.0f um), A_DOUT spans up to %.0f um (limit %.0f um)" \
      [dict size $input_flops] $far_inputs $reach_pin $worst_input $worst_output $reach_output]
}

# Scan
# Every flop is a scan flop but the scan enable register, whose output is the
# scan enable, so it stays a plain flop. Its tie cell carries its name too.
set enable_registers {}
foreach inst [$block getInsts] {
  if {[string match u_core/u_clk_rst/scan_enable_q* [plain_name $inst]]
      && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    lappend enable_registers $inst
  }
}
set register_plain [expr {[llength $enable_registers] == 1
  && [regexp {^sg13g2_df} [[[lindex $enable_registers 0] getMaster] getName]]}]
set share [expr {$flops ? 100.0 * $scan_flops / $flops : 0}]
result scan_share [expr {$flops > 0 && $register_plain && $scan_flops == $flops - 1}] \
  [format "%d of %d flops are scan flops (%.1f%%), %d scan enable register, plain: %s" $scan_flops $flops $share \
    [llength $enable_registers] [expr {$register_plain ? "yes" : "no"}]]

# the net behind buffers and delay cells, and the number of delay cells passed
proc driving_net {net} {
  set delays 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver in {NULL ""} || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    if {[string match sg13g2_dlygate* [[[$driver getInst] getMaster] getName]]} {
      incr delays
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $net $delays]
}

# Every scan enable and clock-gate test enable hangs on the gated enable, the
# register's output and test_mode, and the register's input on the scan_en pad.
set scan_en [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set test_mode [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]
set scan_enable [$block findNet u_core/scan_enable]
set enables 0
set enabled 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_(sdf|slgcp)} [[$inst getMaster] getName]]} continue
  incr enables
  if {$scan_enable ne "NULL" && [lindex [driving_net [[$inst findITerm SCE] getNet]] 0] eq $scan_enable} {
    incr enabled
  }
}
set gate_inputs {}
set gate_master none
if {$scan_enable ne "NULL" && [$scan_enable getFirstOutput] ni {NULL ""}} {
  set gate [[$scan_enable getFirstOutput] getInst]
  set gate_master [[$gate getMaster] getName]
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal]} {
      lappend gate_inputs [lindex [driving_net [$iterm getNet]] 0]
    }
  }
}
set register_input NULL
set register_delays 0
set gated 0
if {$register_plain} {
  set register [lindex $enable_registers 0]
  lassign [driving_net [[$register findITerm D] getNet]] register_input register_delays
  set gated [expr {[llength $gate_inputs] == 2 && [[$register findITerm Q] getNet] in $gate_inputs
    && $test_mode in $gate_inputs}]
}
result scan_enable [expr {$enabled == $enables && $gated && $register_input eq $scan_en}] \
  [format "%d of %d scan and clock-gate enables on the gated enable (%s of the register and test_mode: %s), register input from the scan_en pad through %d delay cells: %s" \
    $enabled $enables $gate_master [expr {$gated ? "yes" : "no"}] $register_delays [expr {$register_input eq $scan_en ? "yes" : "no"}]]

# Scan chains
# Each chain runs from host_data[k] to u_scan_out_k through scan inputs,
# lockup latches and the buffers that repair may add. A falling-edge flop
# follows a rising-edge one only behind a lockup latch, a lockup latch stands
# at each change of clock tree, and a synchronizer's first stage passes the
# chain to its own second stage alone.
proc clock_tree {inst} {
  set net [[$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "GATE_N"}]] getNet]
  set inverted 0
  for {set depth 0} {$depth < 60} {incr depth} {
    if {$net eq "NULL"} {
      return [list none $inverted]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return [list port $inverted]
    }
    set cell [$driver getInst]
    set name [plain_name $cell]
    set master [[$cell getMaster] getName]
    if {[string match *host_clk_mux* $name]} {
      return [list host $inverted]
    } elseif {[string match *panel_clk_mux* $name]} {
      return [list panel $inverted]
    } elseif {$name eq "u_pad_clk_core"} {
      return [list core $inverted]
    } elseif {[string match sg13g2_*lgcp* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[string match sg13g2_inv* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$cell findITerm A] getNet]
    } elseif {[string match sg13g2_buf* $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return [list "other:$master" $inverted]
    }
  }
  return [list deep $inverted]
}

# the next element on a chain: a scan input, a lockup's input or the chain's
# tail buffer, behind any buffers
proc chain_next {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set leaf [lindex [split [plain_name $cell] /] end]
      set master [[$cell getMaster] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [string match scan_lockup_* $leaf]) || [string match *u_scan_out_* $leaf]} {
        lappend found $cell
      } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
        set output [$cell findITerm X]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

set chain_lengths {}
set on_chains 0
set chain_faults {}
for {set chain 0} {$chain < 8} {incr chain} {
  set pad [$block findInst u_pad_host_data_$chain]
  set net [expr {$pad eq "NULL" ? "NULL" : [[$pad findITerm p2c] getNet]}]
  set length 0
  set previous_rising 0
  set previous_tree ""
  set after_lockup 0
  set last ""
  set steps 0
  while {$net ne "NULL" && $steps < 100000} {
    incr steps
    set next [chain_next $net]
    if {[llength $next] != 1} {
      lappend chain_faults "chain $chain forks or breaks after [llength $next] branches at step $steps"
      break
    }
    set cell [lindex $next 0]
    set leaf [lindex [split [plain_name $cell] /] end]
    if {[string match *u_scan_out_* $leaf]} {
      if {![string match *u_scan_out_$chain $leaf]} {
        lappend chain_faults "chain $chain ends on $leaf"
      }
      break
    }
    if {[string match scan_lockup_* $leaf]} {
      if {$last ne "" && [string match *stage1* [plain_name $last]]} {
        lappend chain_faults "chain $chain: the synchronizer stage [plain_name $last] feeds a lockup latch"
      }
      set after_lockup 1
      set net [[$cell findITerm Q] getNet]
      continue
    }
    if {$last ne "" && [string match *stage1* [plain_name $last]] && \
        [[$cell findITerm D] getNet] ne [[$last findITerm Q] getNet]} {
      lappend chain_faults "chain $chain: the synchronizer stage [plain_name $last] feeds [plain_name $cell]"
    }
    lassign [clock_tree $cell] tree inverted
    if {$inverted && $previous_rising && !$after_lockup} {
      lappend chain_faults "chain $chain: falling-edge flop [plain_name $cell] after a rising one without a lockup"
    }
    set previous_rising [expr {!$inverted}]
    if {$previous_tree ne "" && $tree ne $previous_tree && !$after_lockup} {
      lappend chain_faults "chain $chain: no lockup from the $previous_tree tree to the $tree tree at [plain_name $cell]"
    }
    set previous_tree $tree
    set after_lockup 0
    set last $cell
    incr length
    set net [[$cell findITerm Q] getNet]
  }
  if {$last ne "" && [string match *stage1* [plain_name $last]]} {
    lappend chain_faults "chain $chain ends on the synchronizer stage [plain_name $last]"
  }
  lappend chain_lengths $length
  incr on_chains $length
}
set longest [tcl::mathfunc::max {*}$chain_lengths]
set shortest [tcl::mathfunc::min {*}$chain_lengths]
foreach fault [lrange $chain_faults 0 9] {
  puts "     $fault"
}
result scan_chains [expr {![llength $chain_faults] && $on_chains == $scan_flops && $longest - $shortest <= 1}] \
  "lengths $chain_lengths, $on_chains of $scan_flops scan flops on chains, [llength $chain_faults] faults"
result spare_flops [expr {$spare_flops > 0}] "$spare_flops spare flops, none of them scan flops"

# Supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS IOVDD IOVSS}} {
      incr open_supplies
    }
  }
}
result supply_pins [expr {$open_supplies == 0}] "$open_supplies supply pins off VDD, VSS, IOVDD and IOVSS"
foreach net {VDD VSS} {
  set grid_ok [expr {![catch {check_power_grid -net $net} message]}]
  result "grid_$net" $grid_ok [expr {$grid_ok ? "connected" : $message}]
}

# Signal routing layers, Metal1 to Metal5
set layers_ok 0
set figure "no set_routing_layers in flow/grt.tcl"
set settings [open flow/grt.tcl]
foreach line [split [read $settings] "\n"] {
  if {[regexp {^\s*set_routing_layers\s+-signal\s+(\S+)-(\S+)} $line -> low high]} {
    set layers_ok [expr {$low in {Metal1 Metal2 Metal3 Metal4 Metal5} && $high in {Metal1 Metal2 Metal3 Metal4 Metal5}}]
    set figure "signals on $low to $high"
  }
}
close $settings
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[[$shape getTechLayer] getName] in {TopMetal1 TopMetal2}} {
      incr high_wires
    }
  }
}
result routing_layers [expr {$layers_ok && $high_wires == 0}] "$figure, $high_wires signal shapes on TopMetal"

# placement legality
set legal [expr {![catch {check_placement} message]}]
result legal_placement $legal [expr {$legal ? "check_placement clean" : $message}]

puts "Floorplan check: $misses misses, $listed_misses more listed as open items"
exit [expr {$misses ? 1 : 0}]
