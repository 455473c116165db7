# Clock trees and timing repair

source flow/load.tcl
load_stage $build/dft.odb

# Build the trees
# Liberty's fanout limit of 8 binds the tree too, so leaves take at most
# eight sinks and the trunk gets a buffer every 150 um. The root nets keep
# the default rule, since a non-default rule stopped later repair with
# ODB-0445 on this kit.
set_wire_rc -clock -layer Metal4
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 150 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 -repair_clock_nets -apply_ndr none
log_step "clock tree"

set_propagated_clock [all_clocks]

set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast
report_clock_latency -include_internal_latency
report_stage_timing "clock tree, before repair"

# Repair slew and capacitance on the moved nets, then setup and hold
# The test pins are free while repair_design buffers their nets, as in
# placement.
set test_pins [get_ports {test_mode bist_start}]
unset_case_analysis $test_pins
repair_design
set_case_analysis 0 $test_pins
log_step "design repair"

# Setup repair leaves out rebuffering, whose required-time update stops with
# an out-of-range assertion in sta::RequiredCmp on this design (a known
# OpenSTA fault with the IHP SRAMs, on one thread too).
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp -sequence "unbuffer,sizeup,swap,clone"
log_step "setup repair"
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0 -repair_tns 100
log_step "hold repair"

# Repair hold on the shift paths
# With the scan enable held at 1 the paths from each flop to the next one's
# scan input are timed with the functional clocks, and the enable's own
# paths stay static as in every mode that sign-off times.
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0 -repair_tns 100
set_case_analysis 0 [get_ports scan_en]
log_step "shift hold repair"

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
log_step "detailed placement"

estimate_parasitics -placement
report_stage_timing "clock tree"
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $build/cts.odb
