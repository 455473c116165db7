# Power grid

source flow/load.tcl
load_stage $build/scan.odb

# supply connections of cells, pads and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring and straps
# The ring sits in the 100 um between the core and the I/O cells and takes each
# rail from its six pads. TopMetal1 runs vertical and TopMetal2 horizontal over
# the whole core, 5 um wide on a 75.6 um pitch (20 rows), and Metal1 rails
# follow the rows. Signals keep Metal1 to Metal5.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 30.0 -spacings 5.0 \
  -core_offsets 10.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 75.6 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 75.6 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM straps
# The core grid does not reach an SRAM, whose supply pins run upright on
# Metal4. Horizontal Metal5 stripes over each one cross those pins and join the
# TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $macros -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Remove the rail stacks from the SRAM halos
# pdngen joins every Metal1 rail to each TopMetal1 strap with a stack through
# Metal2 to Metal5, also on the rails of the rows in a halo, where no cell
# stands. Such a stack 1.1 um below spr_mem 0's pin edge stood between the
# pins and their registers, and the router shorted VDD to an address pin
# beside it. The rails there keep the stacks outside the halo.
set block [ord::get_db_block]
set halo_boxes {}
foreach blockage [$block getBlockages] {
  set macro [$blockage getInstance]
  if {$macro eq "NULL"} continue
  set halo [$blockage getBBox]
  set box [$macro getBBox]
  lappend halo_boxes [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set removed_shapes 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] ni {Metal2 Metal3 Metal4 Metal5}} continue
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      foreach boxes $halo_boxes {
        lassign $boxes hx0 hy0 hx1 hy1 mx0 my0 mx1 my1
        set in_halo [expr {$x > $hx0 && $x < $hx1 && $y > $hy0 && $y < $hy1}]
        set in_macro [expr {$x >= $mx0 && $x <= $mx1 && $y >= $my0 && $y <= $my1}]
        if {$in_halo && !$in_macro} {
          odb::dbSBox_destroy $sbox
          incr removed_shapes
          break
        }
      }
    }
  }
}
puts "Supply shapes removed from the SRAM halos: $removed_shapes"

# check every supply
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/grid.odb
