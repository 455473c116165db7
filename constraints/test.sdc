# Test clock and interfaces

# scan clock
# In test mode the host and panel clock muxes select clk_core, so this one
# clock reaches every register through the three trees.
create_clock -name clk_scan -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.20 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# forwarded clocks
# The credit and panel clocks still leave through their own trees and pads
# in test mode, so they stay clocks there and carry no output delay.
create_generated_clock -name host_credit_clk -source [get_ports clk_core] -divide_by 1 [get_ports host_credit_clk]
set_clock_uncertainty -setup 1.20 [get_clocks host_credit_clk]
set_clock_uncertainty -hold 0.05 [get_clocks host_credit_clk]

create_generated_clock -name panel_clk -source [get_ports clk_core] -divide_by 1 [get_ports panel_clk]
set_clock_uncertainty -setup 1.20 [get_clocks panel_clk]
set_clock_uncertainty -hold 0.05 [get_clocks panel_clk]

# Pad inputs
set_input_transition 1.0 [all_inputs]

# test, scan and shared pins, half the shift period
set test_inputs [all_inputs -no_clocks]
set_input_delay -clock clk_scan -max 20.0 $test_inputs
set_input_delay -clock clk_scan -min 0.0 $test_inputs

set test_outputs [get_ports {host_credit status[*] panel_de panel_hsync panel_vsync panel_data[*]}]
set_output_delay -clock clk_scan -max 20.0 $test_outputs
set_output_delay -clock clk_scan -min 0.0 $test_outputs

# board loads
set_load 10.0 [all_outputs]

# design rules
# The kit's cells allow a fanout of 8 at most, clock nets included.
set_max_fanout 8 [current_design]

# on-chip variation, 5% on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05
