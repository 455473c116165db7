# Floorplan: die, pad ring, SRAMs and slice regions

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
# The first floorplan holds 1.29 mm2 of SRAM and about 1.0 mm2 of cells at
# 52%, 4.41 mm2 or a 2,100 um square core. Around the core lie 100 um for the
# core ring and pad connections, the 180 um I/O cells, the 70 um bond pads and
# 70 um to the seal ring, 420 um a side, so the die is 2,940 um. The core side
# follows the synthesized area at 52%, on a 10 um step, and never falls below
# 1,980 um, the least that holds the SRAM quadrants, band and channels.
set utilization 0.52
set core_side [expr {max(1980, 10 * ceil(sqrt($utilization_area / $utilization) / 10))}]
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

# SRAM quadrants
# A 140 um band along each core edge holds no macro. Slices go clockwise from
# the north-west. In each quadrant the renderer memory lies along the outer
# band, the line buffer sits in the middle row towards the east, beside the
# engine, and the rate buffer lies along the horizontal channel. Every macro
# faces its pins towards the midline (R0 in the north quadrants, MX in the
# south), which is the quadrant's logic or, for the rate buffer, the channel.
# The macros sit against the outer bands, which leaves the vertical channel
# wider than 80 um. The horizontal channel is 140 um between the rate buffers,
# so that 80 um remain for their arbiters between the 30 um pin-edge halos.
set band 140.0
set channel 140.0
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]
set middle_x [expr {($core_west + $core_east) / 2}]
set middle_y [expr {($core_south + $core_north) / 2}]
set pin_halo 30.0
set edge_halo 10.0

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

# Place a macro with its lower-left corner at (x, y) um, fixed, and keep cells
# off its halo: pin_halo on the pin edge (south in R0, north in MX).
proc place_sram {inst x y orient} {
  global pin_halo edge_halo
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
  puts [format "Placed %s at (%.2f, %.2f) %s" [$inst getName] $x $y $orient]
}

set sizes {}
foreach pattern {*u_rb_mem* *u_lb_mem* *u_spr_mem*} {
  set master [[find_macro "*g_slice?0?*$pattern"] getMaster]
  dict set sizes $pattern [list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
}
lassign [dict get $sizes *u_spr_mem*] wide_width spr_height
lassign [dict get $sizes *u_rb_mem*] - rb_height
lassign [dict get $sizes *u_lb_mem*] lb_width lb_height

# Slice k takes quadrant k clockwise from the north-west. At three slices the
# south-west quadrant holds no SRAM and is left to the top-level units.
set quadrants {}
foreach {slice where} {0 {west north} 1 {east north} 2 {east south} 3 {west south}} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*g_slice?$slice?*" [plain_name $inst]]} {
      dict set quadrants $slice $where
      break
    }
  }
}
puts "Slices: [dict size $quadrants]"
dict for {slice where} $quadrants {
  lassign $where side half
  set x [expr {$side eq "west" ? $core_west + $band : $core_east - $band - $wide_width}]
  set lb_x [expr {$x + $wide_width - $lb_width}]
  if {$half eq "north"} {
    set rb_y [expr {$middle_y + $channel / 2}]
    set spr_y [expr {$core_north - $band - $spr_height}]
    set orient R0
  } else {
    set rb_y [expr {$middle_y - $channel / 2 - $rb_height}]
    set spr_y [expr {$core_south + $band}]
    set orient MX
  }
  set lb_y [expr {$half eq "north" ? ($rb_y + $rb_height + $spr_y - $lb_height) / 2 : ($spr_y + $spr_height + $rb_y - $lb_height) / 2}]
  place_sram [find_macro "*g_slice?$slice?*u_rb_mem*"] $x $rb_y $orient
  place_sram [find_macro "*g_slice?$slice?*u_lb_mem*"] $lb_x $lb_y $orient
  place_sram [find_macro "*g_slice?$slice?*u_spr_mem*"] $x $spr_y $orient
}

# Cut the rows around the SRAMs
# Rows that ran on under a macro carried the grid's Metal1 rails into it,
# where they touched the macro's own Metal1 at its edges.
cut_rows -halo_width_x 1.0 -halo_width_y 1.0 -row_min_width 10.0

# Slice regions
# Each slice's cells get a region over its quadrant. It leaves the outer half
# of the band and 30 um either side of the midlines to the top-level units.
# Placement starts inside the regions and then drops them, so that a slice
# may still spill into the bands and channels.
set outer_margin [expr {$band / 2}]
set inner_margin 30.0
dict for {slice where} $quadrants {
  lassign $where side half
  set x0 [expr {$side eq "west" ? $core_west + $outer_margin : $middle_x + $inner_margin}]
  set x1 [expr {$side eq "west" ? $middle_x - $inner_margin : $core_east - $outer_margin}]
  set y0 [expr {$half eq "south" ? $core_south + $outer_margin : $middle_y + $inner_margin}]
  set y1 [expr {$half eq "south" ? $middle_y - $inner_margin : $core_north - $outer_margin}]
  set region [odb::dbRegion_create $block slice_$slice]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region slice_$slice]
  set members 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [string match "*g_slice?$slice?*" [plain_name $inst]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "Region slice_$slice holds $members cells"
}

write_db $build/floorplan.odb
