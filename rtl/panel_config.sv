// Panel timing registers and frame handshake

module panel_config
  import hydrangea_pkg::*;
(
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       rst_core_lane_n,
  input  logic       scan_en,

  input  logic       cfg_valid,
  input  logic [7:0] cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] cfg_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic       vsync_core,

  input  logic       clk_panel,
  input  logic       rst_panel_n,
  input  logic       rst_panel_lane_n,
  input  logic       rst_panel_mem_n,
  input  logic       frame_start,
  input  logic       frame_last,
  output logic [7:0][10:0] timing
);

  // reset values of the panel timing
  // Order: H_SYNC, H_BACK, H_ACTIVE, H_TOTAL, V_SYNC, V_BACK, V_ACTIVE, V_TOTAL.
  // Values above 2047 are not supported, so bits [15:11] are dropped. The
  // gate of every register with a reset also opens while that reset is
  // asserted, so that the reset value is loaded even when reset is entered
  // without an edge.
  function automatic logic [10:0] reset_value(input int index);
    case (index)
      0: return 11'd8;
      1: return 11'd16;
      2: return 11'(PANEL_H_ACTIVE);
      3: return 11'(PANEL_H_TOTAL);
      4: return 11'd4;
      5: return 11'd24;
      6: return 11'd1536;
      default: return 11'd1596;
    endcase
  endfunction

  // collect a copy in holding registers
  // A core restart or BIST can end a copy partway, and the working copy
  // must never hold a mix of two sets. The first seven registers therefore
  // wait here, and the working copy takes all eight in the cycle that
  // writes V_TOTAL, the last register of every copy.
  logic [7:0][10:0] held;

  for (genvar i = 0; i < 7; i++) begin : g_holding
    localparam logic [7:0] ADDRESS = CFG_PANEL_BASE + 8'(i);

    logic        register_clk;
    logic [10:0] value;

    clk_gate u_gate (
      .clk     (clk_core),
      .enable  (cfg_valid && cfg_addr == ADDRESS),
      .scan_en (scan_en),
      .gclk    (register_clk)
    );

    always_ff @(posedge register_clk) begin
      value <= cfg_data[10:0];
    end

    assign held[i] = value;
  end

  assign held[7] = cfg_data[10:0];

  // load the core working copy, one clock gate per register
  localparam logic [7:0] LAST_ADDRESS = CFG_PANEL_BASE + 8'd7;

  logic [7:0][10:0] core_copy;

  for (genvar i = 0; i < 8; i++) begin : g_register
    localparam logic [10:0] RESET_VALUE = reset_value(i);

    logic        register_clk;
    logic [10:0] value;

    clk_gate u_gate (
      .clk     (clk_core),
      .enable  ((cfg_valid && cfg_addr == LAST_ADDRESS) || !rst_core_n),
      .scan_en (scan_en),
      .gclk    (register_clk)
    );

    always_ff @(posedge register_clk or negedge rst_core_n) begin
      if (!rst_core_n)
        value <= RESET_VALUE;
      else
        value <= held[i];
    end

    assign core_copy[i] = value;
  end

  // request at each panel frame start
  // The request is four-phase, and the set is taken at the falling
  // acknowledge, which the core gives only after any copy that the same
  // vsync started. The frame start therefore stages the set that it
  // copied, and the set takes effect at the next frame start.
  logic request;
  logic acknowledge_synced;
  logic acknowledge_seen;
  logic take;

  always_ff @(posedge clk_panel or negedge rst_panel_lane_n) begin
    if (!rst_panel_lane_n) begin
      request <= 1'b0;
      acknowledge_seen <= 1'b0;
      take <= 1'b0;
    end else begin
      if (frame_start && !acknowledge_synced)
        request <= 1'b1;
      else if (acknowledge_synced)
        request <= 1'b0;
      acknowledge_seen <= acknowledge_synced;
      take <= acknowledge_seen && !acknowledge_synced;
    end
  end

  // answer in the core domain
  // Each acknowledge edge waits for a cycle without a configuration write.
  // The request falls only after the rising acknowledge has crossed to the
  // panel and back, at least five core cycles after the vsync, and by then
  // a copy that the vsync started has already raised cfg_valid.
  logic request_synced;
  logic request_seen;
  logic acknowledge;

  sync_2ff u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_lane_n),
    .d     (request),
    .q     (request_synced)
  );

  always_ff @(posedge clk_core or negedge rst_core_lane_n) begin
    if (!rst_core_lane_n) begin
      request_seen <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_seen <= request_synced;
      if (request_synced != acknowledge && !cfg_valid)
        acknowledge <= request_synced;
    end
  end

  assign vsync_core = request_synced & ~request_seen;

  sync_2ff u_acknowledge_sync (
    .clk   (clk_panel),
    .rst_n (rst_panel_lane_n),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  // stage the core copy
  // The staged and working copies take only the chip reset, since a panel
  // restart keeps the panel timing.
  logic             stage_clk;
  logic [7:0][10:0] staged;

  clk_gate u_stage_gate (
    .clk     (clk_panel),
    .enable  (take || !rst_panel_mem_n),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  for (genvar i = 0; i < 8; i++) begin : g_staged_register
    localparam logic [10:0] RESET_VALUE = reset_value(i);

    always_ff @(posedge stage_clk or negedge rst_panel_mem_n) begin
      if (!rst_panel_mem_n)
        staged[i] <= RESET_VALUE;
      else
        staged[i] <= core_copy[i];
    end
  end

  // load the panel working copy at a frame start
  // The gate is also open during a panel restart, so the timing restarts
  // on the staged set.
  logic load_clk;

  clk_gate u_load_gate (
    .clk     (clk_panel),
    .enable  (frame_last || !rst_panel_n || !rst_panel_mem_n),
    .scan_en (scan_en),
    .gclk    (load_clk)
  );

  for (genvar i = 0; i < 8; i++) begin : g_panel_register
    localparam logic [10:0] RESET_VALUE = reset_value(i);

    logic [10:0] value;

    always_ff @(posedge load_clk or negedge rst_panel_mem_n) begin
      if (!rst_panel_mem_n)
        value <= RESET_VALUE;
      else
        value <= staged[i];
    end

    assign timing[i] = value;
  end

endmodule
