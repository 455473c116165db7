# Placement repair

# The test pins are held by case analysis, which keeps repair_design off their
# nets, so the hold is lifted while it buffers them.
estimate_parasitics -placement
set test_pins [get_ports {test_mode scan_en bist_start}]
unset_case_analysis $test_pins

# Buffer long wires
# The resizer finds a repeater worth its delay on this kit's wires only past
# 1,471 um (RSZ-0065), but a route round an SRAM runs up to a macro's width
# longer than the estimate here, so estimated wires are capped at 1,000 um.
repair_design -max_wire_length 1000
set_case_analysis 0 $test_pins
log_step "design repair"

# Buffer each SRAM output at its pin
# An SRAM data output allows 64 fF. The estimate here sees the straight
# distance to its register, but routed nets round the macros reached
# 244 fF, so each output drives a buffer placed at the pin instead. The
# buffers are kept from later repair, whose buffer removal would undo them
# on the slowest read paths.
#
# Each buffer stands fixed in the first row beyond the 30 um pin-edge halo,
# on its pin's column, and legalization places the rest round it. Put at
# the pin and legalized with the rest, buffers of rb_mem 0 landed up to
# 100 um from their pins in full-6e48aad, since the interface strip fills
# the rows along the halo.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set first_row [lindex [$block getRows] 0]
lassign [$first_row getOrigin] row_x row_y
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set halo_depth [expr {30 * $dbu}]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set buffer_width [$buffer_master getWidth]
proc slot_free {taken row column sites} {
  if {![dict exists $taken $row]} {
    return 1
  }
  foreach start [dict get $taken $row] {
    if {abs($start - $column) < $sites} {
      return 0
    }
  }
  return 1
}
set sram_buffers {}
set taken {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] < 2} continue
    lassign [$iterm getAvgXY] found x y
    if {$y >= [$box yMax] - 5 * $dbu} {
      set row [expr {int(ceil(([$box yMax] + $halo_depth - $row_y) / double($row_height)))}]
      set step 1
    } elseif {$y <= [$box yMin] + 5 * $dbu} {
      set row [expr {int(floor(([$box yMin] - $halo_depth - $row_y) / double($row_height))) - 1}]
      set step -1
    } else {
      error "SRAM output [$net getName] is not on a horizontal edge"
    }
    set column [expr {round(($x - $buffer_width / 2 - $row_x) / double($site_width))}]
    set sites [expr {int(ceil($buffer_width / double($site_width)))}]
    while {![slot_free $taken $row $column $sites]} {
      incr row $step
    }
    dict lappend taken $row $column
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [string map {\\ {}} [$net getName]]] \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name sram_out]
    set cell [sta::sta_to_db_inst $buffer]
    $cell setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $cell setLocation [expr {$row_x + $column * $site_width}] [expr {$row_y + $row * $row_height}]
    $cell setPlacementStatus FIRM
    lappend sram_buffers $buffer
  }
}
puts "SRAM outputs buffered: [llength $sram_buffers]"

# Connect the buffers' supplies before they are held, since global_connect
# leaves the pins of a don't-touch instance alone.
global_connect
set_dont_touch $sram_buffers
estimate_parasitics -placement
log_step "SRAM output buffers"

# Rebuffering strung dozens of buffers onto side paths here and then failed
# on them, so setup repair only sizes, swaps pins and removes buffers. Its
# margin of 0.5 ns is the gap that sign-off's routed extraction has opened
# below this stage's placement estimate. CI leaves it out (SETUP_REPAIR=0)
# and writes place_ci.odb instead.
set setup_repair [expr {![info exists ::env(SETUP_REPAIR)] || $::env(SETUP_REPAIR)}]
if {$setup_repair} {
  repair_timing -setup -setup_margin 0.5 -sequence "unbuffer,sizeup,swap" -skip_last_gasp
}
