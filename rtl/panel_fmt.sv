// Panel formatter

module panel_fmt
  import hydrangea_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   rst_core_lane_n,
  input  logic                   test_mode,
  input  logic                   scan_en,

  input  logic                   cfg_valid,
  input  logic [7:0]             cfg_addr,
  input  logic [15:0]            cfg_data,

  // Lanes at SLICES and above are tied off in the core and not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES-1:0]       lane_valid,
  output logic [LANES-1:0]       lane_ready,
  input  logic [LANES-1:0][15:0] lane_pixel,
  input  logic [LANES-1:0]       lane_sol,
  input  logic [LANES-1:0]       lane_sof,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                   vsync_core,

  input  logic                   clk_panel,
  input  logic                   rst_panel_n,
  input  logic                   rst_panel_lane_n,
  input  logic                   rst_panel_mem_n,

  output logic                   panel_clk_out,
  output logic                   panel_de_out,
  output logic                   panel_hsync_out,
  output logic                   panel_vsync_out,
  output logic [39:0]            panel_data_out
);

  localparam int FIFO_DEPTH = 16;
  localparam int LEVEL_BITS = $clog2(FIFO_DEPTH) + 1;
  localparam int LINE_PAIRS = SLICE_WIDTH / 2;
  localparam int PAIR_BITS = $clog2(LINE_PAIRS + 1);

  // set the fill level that opens a line, in pixel pairs
  // While panel_de is high a lane sends 384 pixels in 6.16 us and its
  // renderer supplies 369.6 at 60 Mpixel/s, so 15 pixels must be held at
  // the start. Add 2 for the pair the packer takes ahead of use, 1 for the
  // pair granularity, 3 for the synchronizer delay of the level (about
  // 50 ns) and 3 for skew between slices at row starts. That is 24 pixels,
  // or 12 of the FIFO's 16 pairs.
  localparam int THRESHOLD = 12;

  // load the timing registers
  logic [7:0][10:0] timing;
  logic             frame_start;
  logic             frame_last;

  panel_config u_panel_config (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .rst_core_lane_n  (rst_core_lane_n),
    .scan_en          (scan_en),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .vsync_core       (vsync_core),
    .clk_panel        (clk_panel),
    .rst_panel_n      (rst_panel_n),
    .rst_panel_lane_n (rst_panel_lane_n),
    .rst_panel_mem_n  (rst_panel_mem_n),
    .frame_start      (frame_start),
    .frame_last       (frame_last),
    .timing           (timing)
  );

  // generate the timing
  logic hsync;
  logic vsync;
  logic window;
  logic window_start;
  logic window_end;
  logic first_line;
  logic last_line;

  panel_timing u_panel_timing (
    .clk          (clk_panel),
    .rst_n        (rst_panel_n),
    .h_sync       (timing[0]),
    .h_back       (timing[1]),
    .h_active     (timing[2]),
    .h_total      (timing[3]),
    .v_sync       (timing[4]),
    .v_back       (timing[5]),
    .v_active     (timing[6]),
    .v_total      (timing[7]),
    .frame_start  (frame_start),
    .frame_last   (frame_last),
    .hsync        (hsync),
    .vsync        (vsync),
    .window       (window),
    .window_start (window_start),
    .window_end   (window_end),
    .first_line   (first_line),
    .last_line    (last_line)
  );

  // cross each lane
  logic [SLICES-1:0]                 head_valid;
  logic [SLICES-1:0][31:0]           head_pixels;
  logic [SLICES-1:0]                 head_sol;
  logic [SLICES-1:0]                 head_sof;
  logic [SLICES-1:0]                 pop;
  logic [SLICES-1:0][LEVEL_BITS-1:0] level;
  logic [SLICES-1:0]                 lane_ok;

  for (genvar k = 0; k < SLICES; k++) begin : g_fifo
    lane_fifo #(
      .DEPTH (FIFO_DEPTH)
    ) u_lane_fifo (
      .clk_core         (clk_core),
      .rst_core_lane_n  (rst_core_lane_n),
      .scan_en          (scan_en),
      .lane_valid       (lane_valid[k]),
      .lane_ready       (lane_ready[k]),
      .lane_pixel       (lane_pixel[k]),
      .lane_sol         (lane_sol[k]),
      .lane_sof         (lane_sof[k]),
      .clk_panel        (clk_panel),
      .rst_panel_lane_n (rst_panel_lane_n),
      .head_valid       (head_valid[k]),
      .head_pixels      (head_pixels[k]),
      .head_sol         (head_sol[k]),
      .head_sof         (head_sof[k]),
      .pop              (pop[k]),
      .level            (level[k])
    );

    assign lane_ok[k] = (level[k] >= LEVEL_BITS'(THRESHOLD)) && head_sol[k] && (head_sof[k] == first_line);
  end

  if (SLICES < LANES) begin : g_unused_lanes
    assign lane_ready[LANES-1:SLICES] = '0;
  end

  // track the frame state
  typedef enum logic [1:0] {
    SEEK,
    ARMED,
    SHOW
  } frame_state_t;

  frame_state_t state;
  logic         start_line;
  logic         line_on;
  logic         line_fed;
  logic         advance;
  logic         shown;
  logic         feed;
  logic         take;
  logic         underflow;

  assign start_line = window_start && (state == SHOW || (state == ARMED && first_line)) && (&lane_ok);
  assign advance = window_start ? start_line : (window && line_fed);
  assign shown = window_start ? start_line : (window && line_on);
  assign underflow = take && !(&head_valid);
  assign feed = advance & ~underflow;

  // hold panel_de to the end of the window
  // A lane that runs dry or a lane reset stops the feed only, and the beats
  // are zero to the end of the line. The enable takes the panel reset
  // alone, so a core restart cannot cut a line short.
  always_ff @(posedge clk_panel or negedge rst_panel_n) begin
    if (!rst_panel_n)
      line_on <= 1'b0;
    else if (window_start)
      line_on <= start_line;
    else if (window_end)
      line_on <= 1'b0;
  end

  always_ff @(posedge clk_panel or negedge rst_panel_lane_n) begin
    if (!rst_panel_lane_n) begin
      state <= SEEK;
      line_fed <= 1'b0;
    end else begin
      if (window_start)
        line_fed <= start_line;
      else if (window_end || underflow)
        line_fed <= 1'b0;

      case (state)
        SEEK:
          if (&(head_valid & head_sof))
            state <= ARMED;
        ARMED:
          if (start_line)
            state <= SHOW;
        default:
          if ((window_start && !start_line) || underflow || (advance && window_end && last_line))
            state <= SEEK;
      endcase
    end
  end

  // schedule the packing for all lanes
  // fill counts held bits in units of 4.
  logic [2:0]           fill;
  logic [2:0]           fill_now;
  logic [PAIR_BITS-1:0] pairs;
  logic [PAIR_BITS-1:0] pairs_now;

  assign fill_now = window_start ? 3'd0 : fill;
  assign pairs_now = window_start ? '0 : pairs;
  assign take = advance && (fill_now < 3'd5) && (pairs_now < PAIR_BITS'(LINE_PAIRS));

  always_ff @(posedge clk_panel or negedge rst_panel_lane_n) begin
    if (!rst_panel_lane_n) begin
      fill <= '0;
      pairs <= '0;
    end else if (advance) begin
      fill <= (fill_now < 3'd5) ? fill_now + 3'd3 : fill_now - 3'd5;
      pairs <= pairs_now + PAIR_BITS'(take);
    end
  end

  // discard up to a start of frame while seeking
  assign pop = (state == SEEK) ? (head_valid & ~head_sof) : {SLICES{take}};

  // pack the beats
  logic [39:0] even;
  logic [39:0] odd;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    if (k < SLICES) begin : g_used
      lane_unpack u_lane_unpack (
        .clk        (clk_panel),
        .rst_n      (rst_panel_lane_n),
        .scan_en    (scan_en),
        .advance    (feed),
        .line_start (window_start),
        .take       (take),
        .fill       (fill_now),
        .pixels     (head_pixels[k]),
        .even       (even[10*k +: 10]),
        .odd        (odd[10*k +: 10])
      );
    end else begin : g_unused
      assign even[10*k +: 10] = '0;
      assign odd[10*k +: 10] = '0;
    end
  end

  // launch at the pads
  ddr_out #(
    .WIDTH (40)
  ) u_ddr_out (
    .clk       (clk_panel),
    .rst_n     (rst_panel_n),
    .test_mode (test_mode),
    .even      (even),
    .odd       (odd),
    .data_out  (panel_data_out),
    .clk_out   (panel_clk_out)
  );

  always_ff @(posedge clk_panel or negedge rst_panel_n) begin
    if (!rst_panel_n) begin
      panel_de_out <= 1'b0;
      panel_hsync_out <= 1'b0;
      panel_vsync_out <= 1'b0;
    end else begin
      panel_de_out <= shown;
      panel_hsync_out <= hsync;
      panel_vsync_out <= vsync;
    end
  end

endmodule
