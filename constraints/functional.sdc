# Functional clocks and interfaces

# core clock
create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# host link clock and its forwarded copy
create_clock -name clk_host -period 10.0 [get_ports host_clk]
set_clock_uncertainty -setup 0.30 [get_clocks clk_host]
set_clock_uncertainty -hold 0.05 [get_clocks clk_host]

create_generated_clock -name host_credit_clk -source [get_ports host_clk] -divide_by 1 [get_ports host_credit_clk]
set_clock_uncertainty -setup 0.30 [get_clocks host_credit_clk]
set_clock_uncertainty -hold 0.05 [get_clocks host_credit_clk]

# panel clock and its forwarded copy
create_clock -name clk_panel -period 20.0 [get_ports clk_panel]
set_clock_uncertainty -setup 0.60 [get_clocks clk_panel]
set_clock_uncertainty -hold 0.05 [get_clocks clk_panel]

create_generated_clock -name panel_clk -source [get_ports clk_panel] -divide_by 1 [get_ports panel_clk]
set_clock_uncertainty -setup 0.60 [get_clocks panel_clk]
set_clock_uncertainty -hold 0.05 [get_clocks panel_clk]

# crossings between the functional clocks
# The three clocks have no phase relation, and every path between them goes
# through async_fifo (Gray pointers and the word they guard) or sync_2ff. Each
# is bounded to the faster clock's period without clock latency, so that FIFO
# words settle before their pointer is seen, and hold is not checked.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks clk_host] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks clk_core] -to [get_clocks clk_host]
set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_host]

# The core-to-panel lane FIFOs and the panel vsync synchronizer, as above.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks clk_core] -to [get_clocks clk_panel]
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks clk_panel] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_panel]
set_false_path -hold -from [get_clocks clk_panel] -to [get_clocks clk_core]

# Pad inputs
set_input_transition 1.0 [all_inputs]

# host link input, valid 6.5 ns after each host_clk edge at the pins
set host_inputs [get_ports {host_valid host_data[*]}]
set_input_delay -clock clk_host -max 6.5 $host_inputs
set_input_delay -clock clk_host -min 0.0 $host_inputs

# host_data[7:0] also drive the chains' first scan inputs, at SRAM input
# registers up to 2,000 um from their pads, which the 8.333 ns crossing
# bound below would take in. test_mode holds every scan enable low in func
# and bist, so no flop samples its scan input here, and these crossings are
# bounded by the 20 ns that shift gives a scan input instead.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports {host_data[*]}] -to [get_pins -hierarchical */SCD]

# credit output against the forwarded clock at its pin
set_output_delay -clock host_credit_clk -max 6.5 [get_ports host_credit]
set_output_delay -clock host_credit_clk -min 0.0 [get_ports host_credit]

# panel data on both edges of panel_clk
set panel_data [get_ports {panel_data[*]}]
set_output_delay -clock panel_clk -max 4.5 $panel_data
set_output_delay -clock panel_clk -min 0.0 $panel_data
set_output_delay -clock panel_clk -clock_fall -max 4.5 -add_delay $panel_data
set_output_delay -clock panel_clk -clock_fall -min 0.0 -add_delay $panel_data

# panel controls, sampled at the falling edge
set panel_controls [get_ports {panel_de panel_hsync panel_vsync}]
set_output_delay -clock panel_clk -clock_fall -max 4.5 $panel_controls
set_output_delay -clock panel_clk -clock_fall -min 0.0 $panel_controls

# reset, test and status pins, half the shift period
set test_inputs [get_ports {rst_n test_mode scan_en bist_start}]
set_input_delay -clock clk_core -max 20.0 $test_inputs
set_input_delay -clock clk_core -min 0.0 $test_inputs
set_output_delay -clock clk_core -max 20.0 [get_ports {status[*]}]
set_output_delay -clock clk_core -min 0.0 [get_ports {status[*]}]

# The reset asserts asynchronously, and each domain releases it through its
# own reset_sync, whose flops are the only endpoints of rst_n here. Its paths
# are bounded to the pin budget plus one core period without clock latency,
# and removal is not checked.
set_max_delay -ignore_clock_latency 28.333 -from [get_ports rst_n] -to [get_clocks {clk_core clk_host clk_panel}]
set_false_path -hold -from [get_ports rst_n] -to [get_clocks {clk_core clk_host clk_panel}]

# The status register holds each new value for 4 clk_core cycles before it
# takes the next one, in func and bist alike, so the 20 ns budget is met
# over 4 cycles.
set_multicycle_path -setup 4 -to [get_ports {status[*]}]
set_multicycle_path -hold 3 -to [get_ports {status[*]}]

# board loads
set_load 10.0 [all_outputs]

# design rules
# The kit's cells allow a fanout of 8 at most, clock nets included.
set_max_fanout 8 [current_design]

# on-chip variation, 5% on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05
