# Trim the power grid where its generator breaks the kit's rules
#
# Both edits act on supply wires alone and leave every signal wire as it is.
# Run on the routed database, they are checked by the sign-off grid, IR and
# DRC checks of the build that follows.

# The via name of an sbox, or "" for a wire
proc sbox_via_name {box} {
  if {![$box isVia]} { return "" }
  set via [$box getBlockVia]
  if {$via ne "NULL"} { return [$via getName] }
  set via [$box getTechVia]
  if {$via ne "NULL"} { return [$via getName] }
  return ""
}

# Remove the rails' via stacks that come within 0.5 um of an SRAM's Metal5
# strap. The straps run 2.8 um past the macro's edge (the grid is drawn over
# its boundary), and where a TopMetal1 strap crosses that end the stack from
# a cut row's Metal1 rail overlaps the strap's own Metal5-TopMetal1 via: the
# first full pass of the corrected flow found TopVia1 cuts of the wrong size
# and spacing there (TV1.a 22, TV1.b 23) and two Metal5 notches (M5.b). A
# stack goes whole, with the generator's Metal5 fill patch on it, or what
# is left forms islands that the sign-off grid check finds cut off. The rails keep their stacks at the next
# TopMetal1 strap, 75.6 um on.
proc trim_rail_stacks {block} {
  set tech [[$block getDb] getTech]
  set straps {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        if {[[$box getTechLayer] getName] ne "Metal5"} continue
        if {[expr {[$box yMax] - [$box yMin]}] != 4000} continue
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  # group the stacks' vias by their centre
  set stacks [dict create]
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![string match "via*_1500_440_*" [sbox_via_name $box]]} continue
        set key [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        dict lappend stacks $key $box
      }
    }
  }
  set removed 0
  set footprints {}
  dict for {key boxes} $stacks {
    set near 0
    foreach box $boxes {
      set x0 [expr {[$box xMin] - 500}]; set x1 [expr {[$box xMax] + 500}]
      set y0 [expr {[$box yMin] - 500}]; set y1 [expr {[$box yMax] + 500}]
      foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        if {$x0 < $sx1 && $x1 > $sx0 && $y0 < $sy1 && $y1 > $sy0} { set near 1; break }
      }
      if {$near} break
    }
    if {!$near} continue
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    lappend footprints [list $x0 $y0 $x1 $y1]
    foreach box $boxes {
      odb::dbSBox_destroy $box
      incr removed
    }
  }

  # remove the generator's fill patches on those stacks
  set patches 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getWireShapeType] ne "DRCFILL"} continue
        foreach footprint $footprints {
          lassign $footprint x0 y0 x1 y1
          if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            odb::dbSBox_destroy $box
            incr patches
            break
          }
        }
      }
    }
  }
  puts "Grid trim: $patches fill patches removed with them"
  puts "Grid trim: $removed rail vias removed beside SRAM straps"
  return $removed
}

# Shorten a TopMetal2 strap where it runs beside a pad's connection of the
# other supply. The straps reach the outer ring across the 65 um of the
# ring, where a pad's connection to its ring can lie 4.1 um beside them:
# the kit wants 5 um between lines over 2.5 um wide that run together for
# over 50 um (TM2.bR). The strap is cut back to a 45 um run, with its
# TopVia2 cuts past the new end, and so is the supply pin shape that the
# grid draws on it; it stays joined to every TopMetal1 strap and to the
# inner ring.
proc trim_straps_at_pads {block} {
  set total 0
  while {[set trimmed [trim_straps_once $block]] > 0} { incr total $trimmed }
  return $total
}

proc trim_straps_once {block} {
  set layer [[[$block getDb] getTech] findLayer TopMetal2]
  set boxes {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        lappend boxes [list $name $swire $box]
      }
    }
  }
  foreach a $boxes {
    lassign $a net_a swire_a box_a
    if {[$box_a yMax] - [$box_a yMin] != 5000} continue
    foreach b $boxes {
      lassign $b net_b swire_b box_b
      if {$net_a eq $net_b} continue
      set height_b [expr {[$box_b yMax] - [$box_b yMin]}]
      set width_b [expr {[$box_b xMax] - [$box_b xMin]}]
      if {$height_b <= 2500 || $width_b <= $height_b} continue
      set gap [expr {max([$box_b yMin] - [$box_a yMax], [$box_a yMin] - [$box_b yMax])}]
      if {$gap < 0 || $gap >= 5000} continue
      set run [expr {min([$box_a xMax], [$box_b xMax]) - max([$box_a xMin], [$box_b xMin])}]
      if {$run <= 50000} continue
      set x0 [$box_a xMin]; set x1 [$box_a xMax]
      if {[$box_b xMin] > $x0} {
        set cut_from [expr {[$box_b xMin] + 45000}]; set cut_to $x1; set x1 $cut_from
      } else {
        set cut_to [expr {[$box_b xMax] - 45000}]; set cut_from $x0; set x0 $cut_to
      }
      set y0 [$box_a yMin]; set y1 [$box_a yMax]
      set type [$box_a getWireShapeType]
      set old_box [list [$box_a xMin] [$box_a yMin] [$box_a xMax] [$box_a yMax]]
      odb::dbSBox_destroy $box_a
      odb::dbSBox_create $swire_a $layer $x0 $y0 $x1 $y1 $type

      # cut the grid's pin shape on the strap back with it
      foreach bpin [[$block findBTerm $net_a] getBPins] {
        foreach pin_box [$bpin getBoxes] {
          if {[$pin_box getTechLayer] ne $layer} continue
          if {[list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]] ne $old_box} continue
          odb::dbBox_destroy $pin_box
          odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
        }
      }
      foreach swire [[$block findNet $net_a] getSWires] {
        foreach via [$swire getWires] {
          if {![$via isVia]} continue
          if {![string match "via6_7_*" [sbox_via_name $via]] && ![string match "*TopVia2*" [sbox_via_name $via]]} continue
          if {[$via yMin] >= $y1 || [$via yMax] <= $y0} continue
          if {[$via xMax] > $cut_from && [$via xMin] < $cut_to} {
            odb::dbSBox_destroy $via
          }
        }
      }
      puts [format "Grid trim: %s strap at y %.2f um cut back to %.2f - %.2f um beside %s" \
        $net_a [expr {$y0 / 1000.0}] [expr {$x0 / 1000.0}] [expr {$x1 / 1000.0}] $net_b]
      return 1
    }
  }
  return 0
}
