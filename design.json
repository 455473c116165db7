{
  "top": "hydrangea",
  "files": [
    "rtl/hydrangea_pkg.sv",
    "rtl/config_defaults_pkg.sv",
    "rtl/render_pkg.sv",
    "rtl/async_fifo.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/clk_rst.sv",
    "rtl/color_history.sv",
    "rtl/credit_tx.sv",
    "rtl/ddr_out.sv",
    "rtl/edge_exchange.sv",
    "rtl/frame_ctrl.sv",
    "rtl/host_rx.sv",
    "rtl/hydrangea.sv",
    "rtl/hydrangea_core.sv",
    "rtl/lane_fifo.sv",
    "rtl/lane_unpack.sv",
    "rtl/mbist.sv",
    "rtl/panel_config.sv",
    "rtl/panel_fmt.sv",
    "rtl/panel_timing.sv",
    "rtl/pixel_predictor.sv",
    "rtl/pkt_demux.sv",
    "rtl/rate_buffer.sv",
    "rtl/rate_control.sv",
    "rtl/reset_sync.sv",
    "rtl/scan_tail.sv",
    "rtl/slice_engine.sv",
    "rtl/spr_buffer.sv",
    "rtl/spr_filter.sv",
    "rtl/spr_render.sv",
    "rtl/sram_sp.sv",
    "rtl/substream_demux.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "host_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "clk_panel", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "hydrangea_tb",
    "files": ["tb/hydrangea_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=resets +seed=1", "+test=resets +seed=2", "+test=restarts +seed=1", "+test=restarts +seed=2", "+test=bist", "+test=malformed", "+test=commit", "+test=underflow", "+test=skew", "+test=heights", "+test=copy"]
  },
  "spec": "doc/spec.rst",
  "model": "model/dsc/__init__.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_pixel_rate_mps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
