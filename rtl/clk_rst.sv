// Clocks, resets and restart control

module clk_rst (
  input  logic clk_core_in,
  input  logic host_clk_in,
  input  logic clk_panel_in,
  input  logic rst_in_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic bist_start,

  input  logic restart_core,
  input  logic restart_panel,

  output logic clk_core,
  output logic clk_host,
  output logic clk_panel,

  output logic rst_core_n,
  output logic rst_core_mem_n,
  output logic rst_core_lane_n,
  output logic rst_host_n,
  output logic rst_link_n,
  output logic rst_core_link_n,
  output logic rst_panel_n,
  output logic rst_panel_lane_n,
  output logic rst_panel_mem_n,

  output logic bist_mode,
  output logic scan_enable
);

  // select test clocks
  assign clk_core = clk_core_in;

  clk_mux u_host_clk_mux (
    .clk_func  (host_clk_in),
    .clk_test  (clk_core_in),
    .test_mode (test_mode),
    .clk_out   (clk_host)
  );

  clk_mux u_panel_clk_mux (
    .clk_func  (clk_panel_in),
    .clk_test  (clk_core_in),
    .test_mode (test_mode),
    .clk_out   (clk_panel)
  );

  // core memory reset
  reset_sync u_core_mem_reset (
    .clk          (clk_core),
    .reset_in_n   (rst_in_n),
    .request_n    (1'b1),
    .test_mode    (test_mode),
    .test_reset_n (rst_in_n),
    .reset_out_n  (rst_core_mem_n)
  );

  // synchronize the BIST request
  logic bist_sync;

  sync_2ff u_bist_sync (
    .clk   (clk_core),
    .rst_n (rst_core_mem_n),
    .d     (bist_start),
    .q     (bist_sync)
  );

  assign bist_mode = bist_sync & ~test_mode;

  // register the scan enable
  // The enable tree then starts at a flop clocked like its sinks. The
  // register needs no reset, since test_mode holds the enable low outside
  // test and in test mode the register takes the pin at the first clock
  // edge. It must stay a plain flop, because as a scan flop its own scan
  // enable would be its output.
  logic scan_enable_q;

  always_ff @(posedge clk_core) begin
    scan_enable_q <= scan_en;
  end

  assign scan_enable = scan_enable_q & test_mode;

  // time the restarts
  // Each hold is a flop of its own, so the reset inputs below see only
  // flop outputs and the pin and cannot glitch while a count steps.
  logic [3:0] core_count;
  logic       core_hold;
  logic [3:0] panel_count;
  logic       panel_hold;

  always_ff @(posedge clk_core or negedge rst_core_mem_n) begin
    if (!rst_core_mem_n) begin
      core_count <= '0;
      core_hold <= 1'b0;
    end else if (restart_core) begin
      core_count <= '1;
      core_hold <= 1'b1;
    end else if (core_count != '0) begin
      core_count <= core_count - 4'd1;
    end else begin
      core_hold <= 1'b0;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_mem_n) begin
    if (!rst_core_mem_n) begin
      panel_count <= '0;
      panel_hold <= 1'b0;
    end else if (restart_panel) begin
      panel_count <= '1;
      panel_hold <= 1'b1;
    end else if (panel_count != '0) begin
      panel_count <= panel_count - 4'd1;
    end else begin
      panel_hold <= 1'b0;
    end
  end

  // combine reset requests
  // Restarts and BIST are ignored in test mode, so that a scan pattern in
  // these flops cannot reset a chain while it shifts.
  logic core_request_n;
  logic panel_request_n;

  assign core_request_n = rst_in_n & (test_mode | ~(core_hold | bist_sync));
  assign panel_request_n = ~panel_hold;

  // core domain reset
  reset_sync u_core_reset (
    .clk          (clk_core),
    .reset_in_n   (core_request_n),
    .request_n    (1'b1),
    .test_mode    (test_mode),
    .test_reset_n (rst_in_n),
    .reset_out_n  (rst_core_n)
  );

  // host domain resets
  reset_sync u_host_reset (
    .clk          (clk_host),
    .reset_in_n   (rst_in_n),
    .request_n    (1'b1),
    .test_mode    (test_mode),
    .test_reset_n (rst_in_n),
    .reset_out_n  (rst_host_n)
  );

  // Resets that reach a FIFO side in another domain assert on that side's
  // clock, the read side first and the write side after it, so no side that
  // still runs sees a pointer clear under it. The link reset has no
  // asynchronous input, and rst_n reaches it through the core reset.
  reset_sync u_link_reset (
    .clk          (clk_host),
    .reset_in_n   (1'b1),
    .request_n    (rst_core_n),
    .test_mode    (test_mode),
    .test_reset_n (rst_in_n),
    .reset_out_n  (rst_link_n)
  );

  reset_sync u_core_link_reset (
    .clk          (clk_core),
    .reset_in_n   (1'b1),
    .request_n    (rst_link_n),
    .test_mode    (test_mode),
    .test_reset_n (rst_in_n),
    .reset_out_n  (rst_core_link_n)
  );

  // panel domain resets
  reset_sync u_panel_mem_reset (
    .clk          (clk_panel),
    .reset_in_n   (rst_in_n),
    .request_n    (1'b1),
    .test_mode    (test_mode),
    .test_reset_n (rst_in_n),
    .reset_out_n  (rst_panel_mem_n)
  );

  // A panel restart is sampled on the panel clock, so the panel domain
  // enters reset at a clock edge beside the panel copy of the timing, which
  // keeps running.
  reset_sync u_panel_reset (
    .clk          (clk_panel),
    .reset_in_n   (rst_in_n),
    .request_n    (panel_request_n),
    .test_mode    (test_mode),
    .test_reset_n (rst_in_n),
    .reset_out_n  (rst_panel_n)
  );

  // hold the panel side of the lanes with the core and with the panel
  // The lanes leave a panel restart at the same edge as the timing
  // generator, so the frame start that it raises first reaches the frame
  // handshake.
  logic panel_lanes_n;

  reset_sync u_panel_lane_reset (
    .clk          (clk_panel),
    .reset_in_n   (rst_in_n),
    .request_n    (rst_core_n),
    .test_mode    (test_mode),
    .test_reset_n (rst_in_n),
    .reset_out_n  (panel_lanes_n)
  );

  assign rst_panel_lane_n = rst_panel_n & panel_lanes_n;

  // core side of the lanes, after the panel side
  reset_sync u_core_lane_reset (
    .clk          (clk_core),
    .reset_in_n   (rst_in_n),
    .request_n    (rst_panel_lane_n),
    .test_mode    (test_mode),
    .test_reset_n (rst_in_n),
    .reset_out_n  (rst_core_lane_n)
  );

endmodule
