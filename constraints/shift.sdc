# Scan shift mode

# Shift through every chain on the core clock pin.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]

# scan clock
create_clock -name clk_scan -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.20 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# Functional data inputs while shifting
set shift_data_pins {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"] -filter "name == D"] {
  if {![string match *u_bist_sync.stage1* [get_full_name $pin]]} {
    lappend shift_data_pins $pin
  }
}
# The scan enable holds every scan flop on its scan input, and the cell takes
# D only while SCE is low (its Liberty next state is SCE ? SCD : D), so the
# functional data inputs capture nothing. The Liberty times D against the
# clock whatever SCE holds, so those checks are cut. The BIST request's
# synchronizer keeps its input, which is bounded below.
set_false_path -to $shift_data_pins

# Pad inputs
set_input_transition 1.0 [all_inputs]

# The BIST request is asynchronous in every mode and goes through its own
# synchronizer, so it is bounded by the shift period without clock latency
# and its hold is not checked.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports bist_start]
set_false_path -hold -from [get_ports bist_start]

# scan inputs and outputs, half a shift period
set shift_inputs [all_inputs -no_clocks]
set_input_delay -clock clk_scan -max 20.0 $shift_inputs
set_input_delay -clock clk_scan -min 0.0 $shift_inputs
set_output_delay -clock clk_scan -max 20.0 [all_outputs]
set_output_delay -clock clk_scan -min 0.0 [all_outputs]

# board loads
set_load 10.0 [all_outputs]

# design rules
# The kit's cells allow a fanout of 8 at most, clock nets included.
set_max_fanout 8 [current_design]

# on-chip variation, 5% on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05
