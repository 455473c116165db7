# Fill and final views

source flow/load.tcl
load_stage $build/eco.odb
set_propagated_clock [all_clocks]

# Trim the power grid where its generator breaks the kit's rules
source flow/grid_trim.tcl
set block [ord::get_db_block]
trim_rail_stacks $block
trim_straps_at_pads $block
log_step "grid trim"

# Fill the rows
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Connect every supply pin
# global_connect leaves the pins of a don't-touch instance alone, so the
# hold on such cells is lifted while it runs.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
puts "Supplies connected, [llength $held] don't-touch cells among them"
check_placement -verbose
log_step "fill"

# Report timing with global-route parasitics of the routed wires
estimate_parasitics -placement
report_stage_timing "final, placement parasitics"

file mkdir $build/final
write_db $build/final/6_final.odb
write_verilog $build/final/6_final.v
