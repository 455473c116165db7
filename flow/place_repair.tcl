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
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set sram_buffers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] < 2} continue
    lassign [$iterm getAvgXY] found x y
    lappend sram_buffers [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [string map {\\ {}} [$net getName]]] \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name sram_out]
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
