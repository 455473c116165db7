# Synthesis units

# Mark the units of the architecture to be kept as modules. Everything inside
# a unit is flattened into it, so that logic merges across its small modules.
#
# The colour history is mapped as a module of its own. ABC sizes each module
# against that module's slowest path, and inside the engine the history's
# compare and first-match logic was held only to the engine's, so it came
# out as about twenty single-drive gates (7.6 ns of the loop at the slow
# corner in full-74014a3). Mapped alone in run trial-unit, its gate enables
# read 2.45 to 2.60 ns of slack at placement with ideal clocks, against 0.95
# to 1.02 ns.
setattr -mod -set keep_hierarchy 1 hydrangea_core* host_rx* pkt_demux* rate_buffer* slice_engine* color_history* spr_render* panel_fmt* mbist* clk_rst*
