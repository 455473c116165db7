// Core logic below the pad ring

module hydrangea_core
  import hydrangea_pkg::*;
  import render_pkg::*;
(
  input  logic        host_clk,
  input  logic        host_valid,
  input  logic [19:0] host_data,
  output logic        host_credit,
  output logic        host_credit_clk,

  output logic        panel_clk,
  output logic        panel_de,
  output logic        panel_hsync,
  output logic        panel_vsync,
  output logic [39:0] panel_data,

  input  logic        clk_core,
  input  logic        clk_panel,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        bist_start,
  output logic [1:0]  status,

  output logic [7:0]  scan_out
);

  localparam int MEMORIES = 3 * SLICES;

  // clocks and resets
  logic core_clk;
  logic host_link_clk;
  logic panel_side_clk;
  logic rst_core_n;
  logic rst_core_mem_n;
  logic rst_core_lane_n;
  logic rst_host_n;
  logic rst_link_n;
  logic rst_core_link_n;
  logic rst_panel_n;
  logic rst_panel_lane_n;
  logic rst_panel_mem_n;
  logic bist_mode;
  logic restart_core;
  logic restart_panel;
  logic scan_enable;

  clk_rst u_clk_rst (
    .clk_core_in      (clk_core),
    .host_clk_in      (host_clk),
    .clk_panel_in     (clk_panel),
    .rst_in_n         (rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .bist_start       (bist_start),
    .restart_core     (restart_core),
    .restart_panel    (restart_panel),
    .clk_core         (core_clk),
    .clk_host         (host_link_clk),
    .clk_panel        (panel_side_clk),
    .rst_core_n       (rst_core_n),
    .rst_core_mem_n   (rst_core_mem_n),
    .rst_core_lane_n  (rst_core_lane_n),
    .rst_host_n       (rst_host_n),
    .rst_link_n       (rst_link_n),
    .rst_core_link_n  (rst_core_link_n),
    .rst_panel_n      (rst_panel_n),
    .rst_panel_lane_n (rst_panel_lane_n),
    .rst_panel_mem_n  (rst_panel_mem_n),
    .bist_mode        (bist_mode),
    .scan_enable      (scan_enable)
  );

  // host link
  logic        word_valid;
  logic [19:0] word_data;
  logic        word_ready;
  logic        code_valid;
  logic [2:0]  code;
  logic        code_ready;
  logic        link_error;

  host_rx u_host_rx (
    .clk_host        (host_link_clk),
    .rst_host_n      (rst_host_n),
    .rst_link_n      (rst_link_n),
    .host_valid      (host_valid),
    .host_data       (host_data),
    .host_credit     (host_credit),
    .host_credit_clk (host_credit_clk),
    .clk_core        (core_clk),
    .rst_core_n      (rst_core_n),
    .rst_core_link_n (rst_core_link_n),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_ready      (word_ready),
    .code_valid      (code_valid),
    .code            (code),
    .code_ready      (code_ready),
    .link_error      (link_error)
  );

  // demultiplexer
  logic [SLICES-1:0] chunk_start;
  logic [SLICES-1:0] slot_free;
  logic [SLICES-1:0] chunk_held;
  logic [SLICES-1:0] write_valid;
  logic [63:0]       write_data;
  logic [SLICES-1:0] write_ready;
  logic [SLICES-1:0] credit_return;
  logic              cfg_valid;
  logic [7:0]        cfg_addr;
  logic [15:0]       cfg_data;
  logic              vsync_core;
  logic [SLICES-1:0] frame_done;
  logic [SLICES-1:0] render_idle;
  logic [SLICES-1:0] slice_idle;
  logic              frame_start;
  logic              frame_active;
  logic              packet_error;

  pkt_demux u_pkt_demux (
    .clk           (core_clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_enable),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_ready    (word_ready),
    .chunk_start   (chunk_start),
    .slot_free     (slot_free),
    .chunk_held    (chunk_held),
    .write_valid   (write_valid),
    .write_data    (write_data),
    .write_ready   (write_ready),
    .credit_return (credit_return),
    .code_valid    (code_valid),
    .code          (code),
    .code_ready    (code_ready),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .vsync         (vsync_core),
    .frame_done    (slice_idle),
    .frame_start   (frame_start),
    .frame_active  (frame_active),
    .packet_error  (packet_error),
    .restart_core  (restart_core),
    .restart_panel (restart_panel)
  );

  // slices
  bist_bus_t              bist;
  logic [MEMORIES-1:0]    bist_fail;
  logic [SLICES-1:0]      decode_error;
  spr_edge_t              edge_to_left [SLICES];
  spr_edge_t              edge_to_right [SLICES];
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0]       lane_ready;
  logic [LANES-1:0][15:0] lane_pixel;
  logic [LANES-1:0]       lane_sol;
  logic [LANES-1:0]       lane_sof;

  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    logic        rb_valid;
    logic [63:0] rb_data;
    logic        rb_ready;
    logic        pix_valid;
    logic        pix_ready;
    logic [7:0]  pix_r;
    logic [7:0]  pix_g;
    logic [7:0]  pix_b;
    spr_edge_t   edge_from_left;
    spr_edge_t   edge_from_right;

    rate_buffer u_rate_buffer (
      .clk           (core_clk),
      .rst_n         (rst_core_n),
      .mem_rst_n     (rst_core_mem_n),
      .scan_en       (scan_enable),
      .chunk_start   (chunk_start[k]),
      .slot_free     (slot_free[k]),
      .chunk_held    (chunk_held[k]),
      .write_valid   (write_valid[k]),
      .write_data    (write_data),
      .write_ready   (write_ready[k]),
      .rb_valid      (rb_valid),
      .rb_data       (rb_data),
      .rb_ready      (rb_ready),
      .credit_return (credit_return[k]),
      .bist          (bist),
      .bist_fail     (bist_fail[k])
    );

    slice_engine #(
      .SLICE (k)
    ) u_slice_engine (
      .clk          (core_clk),
      .rst_n        (rst_core_n),
      .mem_rst_n    (rst_core_mem_n),
      .scan_en      (scan_enable),
      .cfg_valid    (cfg_valid),
      .cfg_addr     (cfg_addr),
      .cfg_data     (cfg_data),
      .frame_start  (frame_start),
      .frame_done   (frame_done[k]),
      .decode_error (decode_error[k]),
      .rb_valid     (rb_valid),
      .rb_data      (rb_data),
      .rb_ready     (rb_ready),
      .pix_valid    (pix_valid),
      .pix_ready    (pix_ready),
      .pix_r        (pix_r),
      .pix_g        (pix_g),
      .pix_b        (pix_b),
      .bist         (bist),
      .bist_fail    (bist_fail[SLICES + k])
    );

    if (k == 0) begin : g_left_edge
      assign edge_from_left = '0;
    end else begin : g_left_neighbour
      assign edge_from_left = edge_to_right[k-1];
    end

    if (k == SLICES - 1) begin : g_right_edge
      assign edge_from_right = '0;
    end else begin : g_right_neighbour
      assign edge_from_right = edge_to_left[k+1];
    end

    spr_render #(
      .SLICE (k)
    ) u_spr_render (
      .clk             (core_clk),
      .rst_n           (rst_core_n),
      .mem_rst_n       (rst_core_mem_n),
      .scan_en         (scan_enable),
      .cfg_valid       (cfg_valid),
      .cfg_addr        (cfg_addr),
      .cfg_data        (cfg_data),
      .frame_start     (frame_start),
      .pix_valid       (pix_valid),
      .pix_ready       (pix_ready),
      .pix_r           (pix_r),
      .pix_g           (pix_g),
      .pix_b           (pix_b),
      .edge_to_left    (edge_to_left[k]),
      .edge_from_left  (edge_from_left),
      .edge_to_right   (edge_to_right[k]),
      .edge_from_right (edge_from_right),
      .lane_valid      (lane_valid[k]),
      .lane_ready      (lane_ready[k]),
      .lane_pixel      (lane_pixel[k]),
      .lane_sol        (lane_sol[k]),
      .lane_sof        (lane_sof[k]),
      .idle            (render_idle[k]),
      .bist            (bist),
      .bist_fail       (bist_fail[2 * SLICES + k])
    );
  end

  // hold frame starts until the renderers have flushed
  assign slice_idle = frame_done & render_idle;

  // tie unused lanes
  for (genvar k = SLICES; k < LANES; k++) begin : g_unused_lane
    assign lane_valid[k] = 1'b0;
    assign lane_pixel[k] = '0;
    assign lane_sol[k] = 1'b0;
    assign lane_sof[k] = 1'b0;
  end

  // panel formatter
  // Its copies of the panel timing take the memory resets of their domains,
  // because neither restart clears the panel timing.
  panel_fmt u_panel_fmt (
    .clk_core         (core_clk),
    .rst_core_n       (rst_core_mem_n),
    .rst_core_lane_n  (rst_core_lane_n),
    .test_mode        (test_mode),
    .scan_en          (scan_enable),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .lane_valid       (lane_valid),
    .lane_ready       (lane_ready),
    .lane_pixel       (lane_pixel),
    .lane_sol         (lane_sol),
    .lane_sof         (lane_sof),
    .vsync_core       (vsync_core),
    .clk_panel        (panel_side_clk),
    .rst_panel_n      (rst_panel_n),
    .rst_panel_lane_n (rst_panel_lane_n),
    .rst_panel_mem_n  (rst_panel_mem_n),
    .panel_clk_out    (panel_clk),
    .panel_de_out     (panel_de),
    .panel_hsync_out  (panel_hsync),
    .panel_vsync_out  (panel_vsync),
    .panel_data_out   (panel_data)
  );

  // memory BIST
  logic bist_done;
  logic bist_failed;

  mbist #(
    .MEMORIES (MEMORIES)
  ) u_mbist (
    .clk       (core_clk),
    .rst_n     (rst_core_mem_n),
    .start     (bist_mode),
    .bist      (bist),
    .bist_fail (bist_fail),
    .done      (bist_done),
    .fail      (bist_failed)
  );

  // status pins
  logic error_flag;

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n)
      error_flag <= 1'b0;
    else if (packet_error || (|decode_error))
      error_flag <= 1'b1;
  end

  // hold each status value for four cycles
  // The pins are timed as a multicycle path of 4 clk_core cycles, so a
  // change is held for that long and the value current then is taken.
  logic [1:0] status_next;
  logic [1:0] status_wait;

  assign status_next = bist_mode ? {bist_failed, bist_done} : {error_flag | link_error, frame_active};

  always_ff @(posedge core_clk or negedge rst_core_mem_n) begin
    if (!rst_core_mem_n) begin
      status <= '0;
      status_wait <= '0;
    end else if (status_wait != '0) begin
      status_wait <= status_wait - 2'd1;
    end else if (status_next != status) begin
      status <= status_next;
      status_wait <= 2'd3;
    end
  end

  // scan chain ends
  scan_tail u_scan_tail (
    .scan_out (scan_out)
  );

endmodule
