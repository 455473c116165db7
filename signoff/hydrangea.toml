# hydrangea: sign-off configuration of the chip level

include = "signoff/hydrangea.limits.toml"
design = "design.json"
patience = 4

# the build; -D build=FOLDER points a run at another build of the flow
[vars]
build = "build/hydrangea"

[files]
synth = "$build/synth/1_2_yosys.v"
odb = "$build/final/6_final.odb"
gds = "$build/final/6_final.gds"

# The kit's extra rule decks are left out, as the release bars leave them out
# for a design of over 10,000 cells. In the first full pass one of them ran
# for over two and a half hours without an end; the others reported only
# fill-to-fill spacing (since mended in flow/fill.py).
[decks]
extra_rules = false

# the kit's corners, with the pad views
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# board loads on the output pads
[[timing.macro_pin]]
name = ["u_pad_host_credit/pad", "u_pad_host_credit_clk/pad", "u_pad_status_*/pad", "u_pad_panel_*/pad"]
reason = "board load of 10 pF, inside the pad's delay tables but above its max_capacitance"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# scan and test structures that the layout adds
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "scan chains, lockup latches and the scan outputs' connections are stitched after placement and act only in test mode"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_rx.link_error_host", "u_core.u_host_rx.u_code_fifo.rd_bin[2]", "u_core.u_host_rx.u_code_fifo.rd_gray", "u_core.u_host_rx.u_code_fifo.wr_bin[2]", "u_core.u_host_rx.u_code_fifo.wr_gray", "u_core.u_host_rx.u_word_fifo.rd_bin[4]", "u_core.u_host_rx.u_word_fifo.rd_gray", "u_core.u_host_rx.u_word_fifo.wr_bin[4]", "u_core.u_host_rx.u_word_fifo.wr_gray", "u_core.u_panel_fmt.g_fifo[*].u_lane_fifo.u_async_fifo.rd_bin[4]", "u_core.u_panel_fmt.g_fifo[*].u_lane_fifo.u_async_fifo.rd_gray", "u_core.u_panel_fmt.g_fifo[*].u_lane_fifo.u_async_fifo.wr_bin[4]", "u_core.u_panel_fmt.g_fifo[*].u_lane_fifo.u_async_fifo.wr_gray", "u_core.u_panel_fmt.g_fifo[*].u_lane_fifo.written[4]", "u_core.u_panel_fmt.g_fifo[*].u_lane_fifo.written_gray", "u_core.u_panel_fmt.u_panel_config.acknowledge", "u_core.u_panel_fmt.u_panel_config.request", "u_core.u_clk_rst.panel_hold", "u_core.u_clk_rst.u_core_reset.u_release_sync.q", "u_core.u_clk_rst.u_link_reset.u_release_sync.q", "u_core.u_clk_rst.u_panel_reset.u_release_sync.q", "u_core.u_clk_rst.u_panel_lane_reset.u_release_sync.q"]
reason = "Gray pointers of the link, code and lane FIFOs, the link error flag, the panel timing handshake's request and acknowledge, and the panel restart hold and the core, link, panel and panel lane resets that start resets in other domains, each through a two-flop synchronizer (for a reset, the synchronizer of the reset it starts, so that reset asserts on its own clock); the pointers' top binary bits stand in for their Gray copies where synthesis merged them"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the reset pin, released through the reset synchronizer of each domain it enters"

[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
reason = "the BIST request pin, which shift leaves free and bounds only by a maximum delay, enters through its own two-flop synchronizer u_bist_sync on the core clock (clk_scan in the test modes)"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_panel_fmt.u_panel_config.g_register[*].value"]
reason = "the core's copy of the panel timing, taken into the panel's staged copy only through the clock gate that take opens, one panel clock after the synchronized acknowledge falls; the core writes the copy only while the acknowledge is high"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host_rx.u_word_fifo.storage", "u_core.u_host_rx.u_code_fifo.storage", "u_core.u_panel_fmt.g_fifo[*].u_lane_fifo.u_async_fifo.storage"]
reason = "FIFO words, read only at addresses that the synchronized write pointer has passed"

[[crossing]]
scheme = "other"
from = ["host_data"]
to = ["u_core.u_host_rx.data_capture"]
modes = ["func", "bist"]
reason = "host_data is launched on host_clk and captured on clk_host at the pads within its 6.5 ns input delay, a synchronous path; the 20 ns bound on its paths to the scan chain heads in func and bist (a scan input's budget, since the scan enables are low there) is a maximum delay, which makes the check take the pins as asynchronous"
