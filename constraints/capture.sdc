# Scan capture mode

# Capture one functional cycle on the scan clock.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 0 [get_ports bist_start]

# scan enable
# scan_en is left free in this mode alone. It falls after the last shift edge
# and must settle at every scan flop and clock-gate test enable before the
# capture edge, so its tree is timed here against clk_scan. Left free, it
# also times the chains' scan inputs, which shift times on the same clock.

source constraints/test.sdc
