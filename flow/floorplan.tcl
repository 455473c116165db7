# Floorplan: die, pad ring, SRAMs and unit regions

source flow/load.tcl

# read the synthesized netlist
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/sg13g2_io.lef
read_lef $platform_dir/lef/bondpad_70x70.lef
foreach macro $macros {
  read_lef $sram_dir/lef/$macro.lef
}
read_verilog $build/synth/1_2_yosys.v
link_design hydrangea
read_sdc constraints/func.sdc
source flow/parasitics.tcl

# Count cells by unit, with and without buffers and ties.
proc report_units {title} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    set path [split [plain_name $inst] /]
    set unit [expr {[llength $path] > 2 ? [join [lrange $path 0 1] /] : "hydrangea"}]
    regsub {^u_core/(g_slice\[\d\])\.(u_\w+).*} $unit {\1.\2} unit
    regsub {^u_core/} $unit {} unit
    set buffer [regexp {^sg13g2_(buf|dlygate|tie)} [$master getName]]
    dict incr counts "$unit all"
    dict incr counts "total all"
    if {!$buffer} {
      dict incr counts "$unit logic"
      dict incr counts "total logic"
    }
  }
  puts "$title: cells by unit (all, without buffers and ties)"
  foreach key [lsort [dict keys $counts "* all"]] {
    set unit [lindex $key 0]
    puts [format "  %-40s %8d %8d" $unit [dict get $counts $key] \
      [expr {[dict exists $counts "$unit logic"] ? [dict get $counts "$unit logic"] : 0}]]
  }
}
report_units "Synthesized netlist"

# remove ABC buffers
# Cells that the RTL instantiates by name (scan tail, clock forwarding) keep
# their u_ names and stay.
set block [ord::get_db_block]
set instantiated {}
foreach inst [$block getInsts] {
  if {[string match u_* [lindex [split [plain_name $inst] /.] end]] && [[$inst getMaster] isCore]} {
    lappend instantiated $inst
  }
}
foreach inst $instantiated {
  $inst setDoNotTouch 1
}
remove_buffers
foreach inst $instantiated {
  $inst setDoNotTouch 0
}
puts "Kept [llength $instantiated] instantiated cells"
report_units "Without ABC buffers"

# Utilization area
# The specification's utilization counts the synthesized cells with scan flops
# and spare cells, plus the SRAMs. Flops grow by the scan twin's area, and the
# spare groups (two inverters, NAND2s and NOR2s, a mux and two flops, about
# 160 um2 each) stand on a 200 um grid, about 120 groups or 0.02 mm2.
proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}
set scan_growth [expr {[master_area sg13g2_sdfrbpq_1] - [master_area sg13g2_dfrbpq_1]}]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    if {[string match sg13g2_dfrbp* [$master getName]]} {
      incr flops
    }
  }
}
set spare_area 20000.0
set utilization_area [expr {$cell_area + $flops * $scan_growth + $spare_area + $macro_area}]
puts [format "Cells %.0f um2, %d flops, scan %.0f um2, spares %.0f um2, SRAMs %.0f um2" \
  $cell_area $flops [expr {$flops * $scan_growth}] $spare_area $macro_area]

# Core and die
# The outline is frozen: a 2,390 um core in a 3,230 um die. Around the core
# lie 100 um for the core ring and pad connections, the 180 um I/O cells, the
# 70 um bond pads and 70 um to the seal ring, 420 um a side.
set core_side 2390
set ring_space 420
set die_side [expr {$core_side + 2 * $ring_space}]
puts [format "Core %.0f um square, die %.0f um, utilization %.1f%%" \
  $core_side $die_side [expr {100 * $utilization_area / ($core_side * $core_side)}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $ring_space $ring_space [expr {$ring_space + $core_side}] [expr {$ring_space + $core_side}]]

# Routing tracks
# The platform's tracks miss the cells' grid. Pitches of 0.48 um across and
# 0.42 um along the rows on Metal1 to Metal5 match it.
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Pad ring
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

set bond_space 140
make_fake_io_site -name IOLibSite -width 1 -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $bond_space

# Pads stand in the specification's order, with positions running west to
# east on the north and south sides and north to south on the west and east
# sides. Each side holds 25 pads between the 180 um corner cells, on an even
# pitch of whole microns (the I/O site) with I/O fillers between them. Supply pads take their instance
# numbers in this order, rail by rail.
set order {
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
set pad_pitch [expr {floor(($die_side - 2 * ($bond_space + 180)) / 25.0)}]
set first_pad [expr {($die_side - 25 * $pad_pitch) / 2 + ($pad_pitch - 80) / 2}]
set rails {VDD 0 VSS 0 IOVDD 0 IOVSS 0}
dict for {side pads} $order {
  if {[llength $pads] != 25} {
    error "$side lists [llength $pads] pads, not 25"
  }
  set row IO_[string toupper $side]
  set position 0
  foreach pad $pads {
    if {[dict exists $rails $pad]} {
      set name u_pad_[string tolower $pad]_[dict get $rails $pad]
      dict incr rails $pad
    } else {
      set name u_pad_$pad
    }
    # Rows count from the die's west or south edge.
    set slot [expr {$side in {west east} ? 24 - $position : $position}]
    place_pad -row $row -location [expr {$first_pad + $slot * $pad_pitch}] $name
    incr position
  }
}

# corners, fillers and bond pads
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 u_pad_* -offset {5.0 -70.0}
remove_io_rows

# SRAM rows
# A 140 um band along each core edge holds no macro. The nine SRAMs stand in
# four rows, each macro against a band or beside another macro, so that a
# slice's logic lies on one side of each of its macros, the pin edge. The
# north row holds lb_mem 0 and spr_mem 0 from the west and spr_mem 1 at the
# east, all R0. A spine of two rows back to back holds rb_mem 0 at the west,
# rb_mem 1 and lb_mem 1 at the east (MX), and below them lb_mem 2 and
# rb_mem 2 (R0). The south row holds spr_mem 2 at the east (MX). The north
# holds two slices beside six macros, so the spine lies 175 um below the
# horizontal midline, which leaves each north engine about 65% as well. At
# 140 um the north engines stood at 68.6%.
set band 140.0
set pin_halo 30.0
set edge_halo 10.0
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]
set middle_x [expr {($core_west + $core_east) / 2}]
set middle_y [expr {($core_south + $core_north) / 2}]

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "$pattern matches [llength $found] SRAMs"
  }
  return [lindex $found 0]
}

# Place an SRAM with its lower-left corner at (x, y) um, fixed, and keep
# cells off its halo: pin_halo on the pin edge (south in R0, north in MX).
# Its box and orientation are kept under its kind and slice.
set macro_boxes {}
proc place_sram {kind slice x y orient} {
  global pin_halo edge_halo macro_boxes
  set inst [find_macro "*g_slice?$slice?*u_${kind}_mem*"]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set south [expr {$orient eq "R0" ? $pin_halo : $edge_halo}]
  set north [expr {$orient eq "MX" ? $pin_halo : $edge_halo}]
  odb::dbBlockage_create $block \
    [expr {round(($x - $edge_halo) * $dbu)}] [expr {round(($y - $south) * $dbu)}] \
    [expr {round(($x + $width + $edge_halo) * $dbu)}] [expr {round(($y + $height + $north) * $dbu)}] $inst
  dict set macro_boxes "$kind $slice" [list $x $y [expr {$x + $width}] [expr {$y + $height}] $orient]
  puts [format "Placed %s at (%.2f, %.2f) %s" [$inst getName] $x $y $orient]
}

set sizes {}
foreach kind {rb lb spr} {
  set master [[find_macro "*g_slice?0?*u_${kind}_mem*"] getMaster]
  dict set sizes $kind [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
lassign [dict get $sizes spr] spr_width spr_height
lassign [dict get $sizes rb] rb_width rb_height
lassign [dict get $sizes lb] lb_width lb_height
set macro_gap [expr {2 * $edge_halo}]
set inner_west [expr {$core_west + $band}]
set inner_east [expr {$core_east - $band}]
set spine_y [expr {$middle_y - 175}]

# north row
set north_y [expr {$core_north - $band - $spr_height}]
place_sram lb 0 $inner_west $north_y R0
place_sram spr 0 [expr {$inner_west + $lb_width + $macro_gap}] $north_y R0
place_sram spr 1 [expr {$inner_east - $spr_width}] $north_y R0

# spine, north side
set spine_north [expr {$spine_y + $edge_halo}]
place_sram rb 0 $inner_west $spine_north MX
place_sram lb 1 [expr {$inner_east - $lb_width}] $spine_north MX
place_sram rb 1 [expr {$inner_east - $lb_width - $macro_gap - $rb_width}] $spine_north MX

# spine, south side
set spine_south [expr {$spine_y - $edge_halo}]
place_sram rb 2 [expr {$inner_east - $rb_width}] [expr {$spine_south - $rb_height}] R0
place_sram lb 2 [expr {$inner_east - $rb_width - $macro_gap - $lb_width}] [expr {$spine_south - $lb_height}] R0

# south row
place_sram spr 2 [expr {$inner_east - $spr_width}] [expr {$core_south + $band}] MX

# Block narrow gaps between macros
# A gap of less than 200 um between two macros would hold a strip of logic
# reached only round its ends, so it is kept free of cells and carries wires
# alone.
set narrow 200.0
set halo_boxes {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend halo_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set gaps 0
for {set i 0} {$i < [llength $halo_boxes]} {incr i} {
  lassign [lindex $halo_boxes $i] ax0 ay0 ax1 ay1
  for {set j 0} {$j < [llength $halo_boxes]} {incr j} {
    lassign [lindex $halo_boxes $j] bx0 by0 bx1 by1
    if {$ay0 < $by1 && $by0 < $ay1 && $bx0 > $ax1 + 0.01 && $bx0 - $ax1 < $narrow} {
      set gap_box [list $ax1 [expr {min($ay0, $by0)}] $bx0 [expr {max($ay1, $by1)}]]
    } elseif {$ax0 < $bx1 && $bx0 < $ax1 && $by0 > $ay1 + 0.01 && $by0 - $ay1 < $narrow} {
      set gap_box [list [expr {min($ax0, $bx0)}] $ay1 [expr {max($ax1, $bx1)}] $by0]
    } else {
      continue
    }
    lassign $gap_box x0 y0 x1 y1
    odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    lappend halo_boxes $gap_box
    puts [format "Blocked the gap (%.2f, %.2f) to (%.2f, %.2f)" $x0 $y0 $x1 $y1]
    incr gaps
  }
}
puts "Blocked gaps: $gaps"

# Cut the rows around the SRAMs
# Rows that ran on under a macro carried the grid's Metal1 rails into it,
# where they touched the macro's own Metal1 at its edges. The 20 um between
# two macros side by side lies wholly in their halos, and its rails would
# reach no strap, so row pieces shorter than 30 um go as well.
cut_rows -halo_width_x 1.0 -halo_width_y 1.0 -row_min_width 30.0

# Reserve the sites of the output delay chains
# The ECO puts a delay chain between each panel data or credit port's mux
# and its pad, at the core point nearest the pad. In full-9f0a74c the rows
# there were full by then, and panel_data[9]'s chain was legalised 350 to
# 550 um from its pad and missed setup by 0.6 ns at sign-off. A hard
# blockage on the chain's sites keeps them free through placement, the tree
# stage, decap and the ECO's first round, and the ECO removes it just
# before it inserts that port's chain. A port whose data mux has both
# inputs tied off gets no chain and no box.
set reserved 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match {panel_data\[*} $port] && $port ne "host_credit"} continue
  set pad [$block findInst u_pad_[string map {[ _ ] {}} $port]]
  if {$pad eq "NULL"} {
    error "no pad for $port"
  }
  set driver [[[$pad findITerm c2p] getNet] getFirstOutput]
  set tied 0
  if {$driver ne "NULL" && [string match sg13g2_mux2* [[[$driver getInst] getMaster] getName]]} {
    set tied 1
    foreach input {A0 A1} {
      set source [[[[$driver getInst] findITerm $input] getNet] getFirstOutput]
      if {$source eq "NULL" || ![string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} {
        set tied 0
      }
    }
  }
  if {$tied} continue
  lassign [chain_reserve_box $pad] x0 y0 x1 y1
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  incr reserved
}
puts "Output chain sites reserved for $reserved ports"

# SRAM interface registers
# The flops that drive an SRAM's inputs, through buffers at most, and the
# read-data flops behind the hold mux on A_DOUT go to a strip at the macro's
# pin edge. A_DOUT allows 64 fF, about 300 um of wire.
set interface {}
set interface_cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  regexp {g_slice\[(\d)\]\..*u_(\w+)_mem} [plain_name $inst] -> slice kind
  set cells {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {$cell eq $inst} continue
        lappend cells $cell
        if {[regexp {^sg13g2_s?df} [[$cell getMaster] getName]]} continue
        foreach output [$cell getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          foreach next [[$output getNet] getITerms] {
            if {[regexp {^sg13g2_s?df} [[[$next getInst] getMaster] getName]]} {
              lappend cells [$next getInst]
            }
          }
        }
      }
    } else {
      set driver [$net getFirstOutput]
      while {$driver ne "NULL" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
      }
      if {$driver ne "NULL" && [regexp {^sg13g2_s?df} [[[$driver getInst] getMaster] getName]]} {
        lappend cells [$driver getInst]
      }
    }
  }
  set cells [lsort -unique $cells]
  dict set interface "$kind $slice" $cells
  foreach cell $cells {
    dict set interface_cells $cell 1
  }
  puts "SRAM $kind $slice: [llength $cells] interface cells"
}

# Units by instance name
set units {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || [dict exists $interface_cells $inst]} continue
  set name [plain_name $inst]
  if {[regexp {^u_core/g_slice\[(\d)\]\.u_(\w+)/} $name -> slice unit]} {
    dict lappend units "${unit}_$slice" $inst
  } elseif {[regexp {^u_core/u_panel_fmt/g_(fifo|lane)\[(\d)\]\.} $name -> - lane]} {
    dict lappend units panel_lane_$lane $inst
  } elseif {[regexp {^u_core/u_(\w+)/} $name -> unit]} {
    dict lappend units $unit $inst
  }
}

# Panel formatter lanes by connection
# Synthesis flattened each lane's FIFO read mux and unpacking into the
# formatter's top level, so only a lane's flops carry its name. Each other
# formatter cell joins the lane whose cells reach it in the fewest steps over
# nets of up to 16 pins; cells that two lanes reach in the same step, the
# configuration and the line timing stay shared.
set lane_of {}
set frontier {}
dict for {unit cells} $units {
  if {![regexp {^panel_lane_(\d)$} $unit -> lane]} continue
  foreach inst $cells {
    dict set lane_of $inst $lane
    lappend frontier $inst
  }
}
set loose {}
set shared {}
foreach inst [dict get $units panel_fmt] {
  if {[regexp {u_panel_(config|timing)} [plain_name $inst]]} {
    dict set lane_of $inst shared
    lappend frontier $inst
    lappend shared $inst
  } else {
    dict set loose $inst 1
  }
}
while {[llength $frontier]} {
  set reached {}
  foreach inst $frontier {
    set lane [dict get $lane_of $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {[dict exists $loose $cell] && ![dict exists $lane_of $cell]} {
          dict lappend reached $cell $lane
        }
      }
    }
  }
  set frontier {}
  dict for {cell lanes} $reached {
    set lanes [lsort -unique $lanes]
    dict set lane_of $cell [expr {[llength $lanes] == 1 ? [lindex $lanes 0] : "shared"}]
    lappend frontier $cell
  }
}
foreach inst [dict keys $loose] {
  set lane [expr {[dict exists $lane_of $inst] ? [dict get $lane_of $inst] : "shared"}]
  if {$lane eq "shared"} {
    lappend shared $inst
  } else {
    dict lappend units panel_lane_$lane $inst
  }
}
dict set units panel_fmt $shared
foreach unit [lsort [dict keys $units panel_*]] {
  puts "Panel formatter $unit: [llength [dict get $units $unit]] cells"
}

# Area of a list of cells in um2, flops at their scan twin's size
proc cells_area {cells} {
  global scan_growth
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    if {[string match sg13g2_dfrbp* [$master getName]]} {
      set area [expr {$area + $scan_growth}]
    }
  }
  return $area
}

# Unit regions
# Every unit gets a region drawn around the macros and their halos, never
# over them, sized for 65% of its area on whole rows. The global placer
# counts a fixed macro inside a region as free sites, so a region that
# covered one would misjudge its room. It also holds the cells of a region
# of several boxes only to their bounding box, so every region is one
# rectangle, and the panel formatter has two: lanes 2 and 3 along the east
# band and the rest along the north band.
set density 0.65
set row_height 3.78
set region_boxes {}

proc strip_depth {area width} {
  global density row_height
  return [expr {$row_height * max(3, ceil($area / $density / $width / $row_height))}]
}

# A strip of the given depth beyond a macro's pin halo, offset um further out
proc pin_strip {kind slice offset depth} {
  global macro_boxes pin_halo
  lassign [dict get $macro_boxes "$kind $slice"] x0 y0 x1 y1 orient
  if {$orient eq "R0"} {
    return [list $x0 [expr {$y0 - $pin_halo - $offset - $depth}] $x1 [expr {$y0 - $pin_halo - $offset}]]
  }
  return [list $x0 [expr {$y1 + $pin_halo + $offset}] $x1 [expr {$y1 + $pin_halo + $offset + $depth}]]
}

proc make_region {name boxes cells} {
  global halo_boxes region_boxes
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {[llength $boxes] != 1} {
    error "region $name has [llength $boxes] boxes, and the placer would hold it to their bounding box"
  }
  set box_area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x1 <= $x0 || $y1 <= $y0} {
      error "region $name has an empty box $box"
    }
    foreach other [concat $halo_boxes $region_boxes] {
      lassign $other ox0 oy0 ox1 oy1
      if {$x0 < $ox1 - 0.01 && $ox0 < $x1 - 0.01 && $y0 < $oy1 - 0.01 && $oy0 < $y1 - 0.01} {
        error "region $name box $box overlaps $other"
      }
    }
    set box_area [expr {$box_area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    lappend region_boxes $box
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  foreach inst $cells {
    odb::dbStringProperty_create $inst region $name
  }
  odb::dbStringProperty_create $block "region $name" [join $boxes]
  puts [format "Region %-16s %6d cells, %8.0f um2 in %8.0f um2, %4.1f%%" $name [llength $cells] \
    [cells_area $cells] $box_area [expr {100 * [cells_area $cells] / $box_area}]]
}

# SRAM and unit strips of each slice
# The SRAM strips are filled to 50% only, since repair adds a buffer at
# every SRAM output pin, which the legalizer puts in the strip.
set strip {}
dict for {key cells} $interface {
  lassign [dict get $macro_boxes $key] x0 - x1
  set depth [strip_depth [expr {[cells_area $cells] * $density / 0.5}] [expr {$x1 - $x0}]]
  dict set strip $key [pin_strip {*}$key 0 $depth]
  dict set strip "$key depth" $depth
}
foreach slice {0 1 2} {
  lassign [dict get $macro_boxes "spr $slice"] x0 - x1
  dict set strip "render $slice" [pin_strip spr $slice [dict get $strip "spr $slice depth"] \
    [strip_depth [cells_area [dict get $units spr_render_$slice]] [expr {$x1 - $x0}]]]
  lassign [dict get $macro_boxes "rb $slice"] x0 - x1
  dict set strip "rate $slice" [pin_strip rb $slice [dict get $strip "rb $slice depth"] \
    [strip_depth [cells_area [dict get $units rate_buffer_$slice]] [expr {$x1 - $x0}]]]
}

# Engine regions
# Each engine fills one rectangle between its slice's strips. The boundary
# between engines 0 and 1 gives both the same density. Engine 2 stands west
# of spr_mem 2 and its strips, below lb_mem 2, and its west edge is set for
# 65%.
set io_west [expr {$core_west + $band / 2}]
set band_inner_east [expr {$core_east - $band + $edge_halo}]
set io_south [expr {$core_south + $band / 2}]
lassign [dict get $strip "render 0"] - render_0_bottom
lassign [dict get $strip "render 1"] - render_1_bottom
lassign [dict get $strip "rate 0"] - - - rate_0_top
lassign [dict get $strip "rate 1"] - - - rate_1_top
lassign [dict get $strip "lb 1"] - - - lb_1_top

set engine_0_need [expr {[cells_area [dict get $units slice_engine_0]] / $density}]
set engine_1_need [expr {[cells_area [dict get $units slice_engine_1]] / $density}]
set engine_0_bottom [expr {max($rate_0_top, $rate_1_top)}]
set engine_1_bottom [expr {max($rate_1_top, $lb_1_top)}]
set engine_1_top [expr {min($render_0_bottom, $render_1_bottom)}]
set height_0 [expr {$render_0_bottom - $engine_0_bottom}]
set height_1 [expr {$engine_1_top - $engine_1_bottom}]
set share_0 [expr {$engine_0_need / ($engine_0_need + $engine_1_need)}]
set boundary [expr {round(($share_0 * $height_1 * $band_inner_east + (1 - $share_0) * $height_0 * $io_west) \
  / ($share_0 * $height_1 + (1 - $share_0) * $height_0))}]
make_region slice_engine_0 [list [list $io_west $engine_0_bottom $boundary $render_0_bottom]] \
  [dict get $units slice_engine_0]
make_region slice_engine_1 [list [list $boundary $engine_1_bottom $band_inner_east $engine_1_top]] \
  [dict get $units slice_engine_1]

lassign [dict get $strip "lb 2"] - lb_2_bottom
lassign [dict get $macro_boxes "spr 2"] spr_2_west
set south_inner [expr {$core_south + $band}]
set engine_2_east [expr {$spr_2_west - $edge_halo}]
set engine_2_need [expr {[cells_area [dict get $units slice_engine_2]] / $density}]
set west_2 [expr {round($engine_2_east - $engine_2_need / ($lb_2_bottom - $south_inner))}]
make_region slice_engine_2 [list [list $west_2 $south_inner $engine_2_east $lb_2_bottom]] \
  [dict get $units slice_engine_2]

# renderer, rate buffer and SRAM strips
foreach slice {0 1 2} {
  make_region spr_render_$slice [list [dict get $strip "render $slice"]] [dict get $units spr_render_$slice]
  make_region rate_buffer_$slice [list [dict get $strip "rate $slice"]] [dict get $units rate_buffer_$slice]
  foreach kind {rb lb spr} {
    make_region sram_${kind}_$slice [list [dict get $strip "$kind $slice"]] [dict get $interface "$kind $slice"]
  }
}

# Shared units
# The demultiplexer and the BIST controller sit in the south-west at the
# spine, between the host receiver and engine 2. The host receiver takes the
# outer half of the west band beside its pads, and the clock and reset unit
# the middle of the south band by the clock pads.
set spine_bottom [expr {$spine_y - $edge_halo}]
set shared_width [expr {$west_2 - $io_west}]
set demux_depth [strip_depth [cells_area [dict get $units pkt_demux]] $shared_width]
set demux_box [list $io_west [expr {$spine_bottom - $demux_depth}] $west_2 $spine_bottom]
make_region pkt_demux [list $demux_box] [dict get $units pkt_demux]
set mbist_depth [strip_depth [cells_area [dict get $units mbist]] $shared_width]
make_region mbist [list [list $io_west [expr {[lindex $demux_box 1] - $mbist_depth}] $west_2 [lindex $demux_box 1]]] \
  [dict get $units mbist]
set clock_width 300.0
make_region clk_rst [list [list [expr {$middle_x - $clock_width / 2}] $core_south [expr {$middle_x + $clock_width / 2}] $io_south]] \
  [dict get $units clk_rst]
set band_inner_north [expr {$core_north - $band + $edge_halo}]
make_region host_rx [list [list $core_west $core_south $io_west $band_inner_north]] [dict get $units host_rx]

# Panel formatter
# Each lane takes a stretch of band centred on its ten data pads and sized
# for 65%: lanes 0 and 1 on the north band, lane 2 on the east band. The
# shared part, which drives the clock, enable and sync pads at the top of
# the east side, takes the east end of the north band. In one region along
# the north band the formatter packed itself into the north-east, over the
# pad wiring of lanes 0 and 1.
proc pad_centre {lane} {
  set sum_x 0.0
  set sum_y 0.0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  for {set bit [expr {10 * $lane}]} {$bit < 10 * $lane + 10} {incr bit} {
    set box [[$block findInst u_pad_panel_data_$bit] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  return [list [expr {$sum_x / 10}] [expr {$sum_y / 10}]]
}
set north_depth [expr {$core_north - $band_inner_north}]
set east_depth [expr {$core_east - $band_inner_east}]
set shared_length [strip_depth [cells_area [dict get $units panel_fmt]] $north_depth]
set shared_west [expr {$core_east - $shared_length}]
make_region panel_fmt [list [list $shared_west $band_inner_north $core_east $core_north]] [dict get $units panel_fmt]

set lane_1_length [strip_depth [cells_area [dict get $units panel_lane_1]] $north_depth]
set lane_1_east [expr {min([lindex [pad_centre 1] 0] + $lane_1_length / 2, $shared_west)}]
set lane_1_west [expr {$lane_1_east - $lane_1_length}]
make_region panel_lane_1 [list [list $lane_1_west $band_inner_north $lane_1_east $core_north]] \
  [dict get $units panel_lane_1]

set lane_0_length [strip_depth [cells_area [dict get $units panel_lane_0]] $north_depth]
set lane_0_west [expr {max($core_west, min([lindex [pad_centre 0] 0] + $lane_0_length / 2, $lane_1_west) - $lane_0_length)}]
make_region panel_lane_0 [list [list $lane_0_west $band_inner_north [expr {$lane_0_west + $lane_0_length}] $core_north]] \
  [dict get $units panel_lane_0]

set lane_2_length [strip_depth [cells_area [dict get $units panel_lane_2]] $east_depth]
set lane_2_top [expr {min([lindex [pad_centre 2] 1] + $lane_2_length / 2, $band_inner_north)}]
make_region panel_lane_2 [list [list $band_inner_east [expr {$lane_2_top - $lane_2_length}] $core_east $lane_2_top]] \
  [dict get $units panel_lane_2]

set grouped 0
foreach group [$block getGroups] {
  incr grouped [llength [$group getInsts]]
}
puts "Regions: [llength [$block getGroups]], $grouped cells in them"

write_db $build/floorplan.odb
