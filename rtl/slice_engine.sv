// Slice decoder engine

module slice_engine
  import hydrangea_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mem_rst_n,
  input  logic        scan_en,
  input  logic        cfg_valid,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_data,
  input  logic        frame_start,
  output logic        frame_done,
  output logic        decode_error,
  input  logic        rb_valid,
  input  logic [63:0] rb_data,
  output logic        rb_ready,
  output logic        pix_valid,
  input  logic        pix_ready,
  output logic [7:0]  pix_r,
  output logic [7:0]  pix_g,
  output logic [7:0]  pix_b,
  input  bist_bus_t   bist,
  output logic        bist_fail
);

  localparam int GROUP_STEP = 3;
  localparam int LAST_GROUP_X = ((SLICE_WIDTH - 1) / GROUP_STEP) * GROUP_STEP;
  localparam bit SHORT_GROUP = SLICE_WIDTH - LAST_GROUP_X != GROUP_STEP;

  // working registers
  // Each register is written only during the copy before a frame, so each
  // one has its own clock gate. Reset values are the recommended set for a
  // 1536-row picture.
  localparam int REGISTERS = 47;

  function automatic int register_address(int index);
    if (index < 18)
      return index;
    else if (index < 32)
      return 'h20 + index - 18;
    else
      return 'h30 + index - 32;
  endfunction

  function automatic logic [15:0] register_reset(int address);
    case (address)
      'h00: return 16'd1536;
      'h01: return 16'd512;
      'h02: return 16'd6144;
      'h03: return 16'd16;
      'h04: return 16'd22;
      'h05: return (SLICE_WIDTH == 512) ? 16'd18 : 16'd24;
      'h06: return 16'd4336;
      'h07: return 16'd32;
      'h08: return (SLICE_WIDTH == 512) ? 16'd31714 : 16'd27578;
      'h09: return (SLICE_WIDTH == 512) ? 16'd7 : 16'd5;
      'h0a: return 16'd8192;
      'h0b: return 16'd6;
      'h0c: return 16'd11;
      'h0d: return 16'd11;
      'h0e: return 16'd3;
      'h0f: return 16'd3;
      'h10: return 16'd3;
      'h11: return 16'd12;
      'h20: return 16'd14;
      'h21: return 16'd28;
      'h22: return 16'd42;
      'h23: return 16'd56;
      'h24: return 16'd70;
      'h25: return 16'd84;
      'h26: return 16'd98;
      'h27: return 16'd105;
      'h28: return 16'd112;
      'h29: return 16'd119;
      'h2a: return 16'd121;
      'h2b: return 16'd123;
      'h2c: return 16'd125;
      'h2d: return 16'd126;
      'h30: return 16'd258;
      'h31: return 16'd256;
      'h32: return 16'd2368;
      'h33: return 16'd2494;
      'h34: return 16'd6652;
      'h35: return 16'd6650;
      'h36: return 16'd6648;
      'h37: return 16'd6712;
      'h38: return 16'd6776;
      'h39: return 16'd6838;
      'h3a: return 16'd10998;
      'h3b: return 16'd11060;
      'h3c: return 16'd11124;
      'h3d: return 16'd15220;
      'h3e: return 16'd27636;
      default: return 16'd0;
    endcase
  endfunction

  function automatic int register_width(int address);
    case (address)
      'h00: return 11;
      'h01: return 10;
      'h03: return 5;
      'h07: return 6;
      'h09: return 12;
      'h0b, 'h0e, 'h0f: return 4;
      'h0c, 'h0d, 'h10, 'h11: return 5;
      default: return (address >= 'h20 && address < 'h30) ? 8 : 16;
    endcase
  endfunction

  logic [15:0] register_value [REGISTERS];

  for (genvar index = 0; index < REGISTERS; index++) begin : g_register
    localparam int ADDRESS = register_address(index);
    localparam int WIDTH = register_width(ADDRESS);
    localparam logic [15:0] RESET = register_reset(ADDRESS);

    logic             register_clock;
    logic [WIDTH-1:0] stored;

    clk_gate u_clk_gate (
      .clk     (clk),
      .enable  (cfg_valid & (cfg_addr == 8'(ADDRESS))),
      .scan_en (scan_en),
      .gclk    (register_clock)
    );

    always_ff @(posedge register_clock or negedge rst_n) begin
      if (!rst_n)
        stored <= RESET[WIDTH-1:0];
      else
        stored <= cfg_data[WIDTH-1:0];
    end

    assign register_value[index] = 16'(stored);
  end

  logic [10:0]      pic_height;
  logic [14*8-1:0]  buf_thresh;
  logic [15*16-1:0] range_table;

  assign pic_height = register_value[0][10:0];

  for (genvar index = 0; index < 14; index++) begin : g_threshold
    assign buf_thresh[index*8 +: 8] = register_value[18 + index][7:0];
  end

  for (genvar index = 0; index < 15; index++) begin : g_range
    assign range_table[index*16 +: 16] = register_value[32 + index];
  end

  // frame sequencing
  // A window is six cycles. In window w the entropy decoder parses group w
  // while group w - 1 is reconstructed. The window that reconstructs a
  // row's two-pixel group at 512 pixels has phases 0 to 3 only, so a row
  // takes 1,024 cycles. One more window after the last group empties the
  // pipeline. A frame starts with a single priming cycle in phase 3, which
  // loads the first luma mux word.
  logic        frame_active;
  logic        running;
  logic        advance;
  logic [2:0]  phase;
  logic        short_window;
  logic        window_end;
  logic        demux_stall;
  logic        output_full;

  logic        priming;
  logic        vld_active;
  logic        vld_next;
  logic        vld_valid;
  logic [8:0]  vld_x;
  logic [10:0] vld_line;
  logic [1:0]  vld_group_mod4;
  logic        vld_line_start;
  logic        vld_line_end;
  logic        vld_first_line;
  logic        vld_last;

  logic        recon_valid;
  logic [8:0]  recon_x;
  logic        recon_line_start;
  logic        recon_line_end;
  logic        recon_first_line;

  assign advance = running & !demux_stall & !output_full;
  assign short_window = priming | (SHORT_GROUP & recon_valid & recon_line_end);
  assign window_end = advance & (phase == (short_window ? 3'd3 : 3'd5));

  // flag the last row one cycle after the row count moves, to keep the
  // height comparison out of the stall path
  logic final_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      final_line <= 1'b0;
    else
      final_line <= vld_line == pic_height - 11'd1;
  end

  assign vld_last = vld_line_end & final_line;
  assign vld_active = vld_valid & !priming;
  assign vld_next = priming ? vld_valid : vld_valid & !vld_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      priming <= 1'b0;
      running <= 1'b0;
      vld_valid <= 1'b0;
      vld_x <= '0;
      vld_line <= '0;
      vld_line_start <= 1'b1;
      vld_line_end <= 1'b0;
      vld_first_line <= 1'b1;
      vld_group_mod4 <= '0;
      recon_valid <= 1'b0;
      recon_x <= '0;
      recon_line_start <= 1'b1;
      recon_line_end <= 1'b0;
      recon_first_line <= 1'b1;
    end else if (frame_start) begin
      phase <= 3'd3;
      priming <= 1'b1;
      running <= 1'b1;
      vld_valid <= 1'b1;
      vld_x <= '0;
      vld_line <= '0;
      vld_line_start <= 1'b1;
      vld_line_end <= 1'b0;
      vld_first_line <= 1'b1;
      vld_group_mod4 <= '0;
      recon_valid <= 1'b0;
    end else if (advance) begin
      phase <= window_end ? 3'd0 : phase + 3'd1;
      if (window_end)
        priming <= 1'b0;
      if (window_end && !priming) begin
        recon_valid <= vld_valid;
        recon_x <= vld_x;
        recon_line_start <= vld_line_start;
        recon_line_end <= vld_line_end;
        recon_first_line <= vld_first_line;
        vld_valid <= vld_valid & !vld_last;
        vld_x <= vld_line_end ? 9'd0 : vld_x + 9'(GROUP_STEP);
        vld_line <= vld_line_end ? vld_line + 11'd1 : vld_line;
        vld_line_start <= vld_line_end;
        vld_line_end <= !vld_line_end & (vld_x == 9'(LAST_GROUP_X - GROUP_STEP));
        vld_first_line <= vld_first_line & !vld_line_end;
        vld_group_mod4 <= vld_group_mod4 + 2'd1;
        if (!vld_valid && !recon_valid)
          running <= 1'b0;
      end
    end
  end

  // rate-buffer words of the frame
  logic [16:0] words_total;
  logic        words_done;

  assign words_total = 17'(pic_height) * 17'(CHUNK_WORDS);

  // entropy decoder
  logic [3:0]  master_qp;
  logic [3:0]  prev_master_qp;
  logic [1:0]  flat_bits;
  logic        flat_strobe;
  logic [2:0]  flat_raw;
  logic [8:0]  residual [3][3];
  logic [3:0]  record_level [2];
  logic        record_history;
  logic [4:0]  record_index [3];
  logic [2:0]  record_midpoint;
  logic        summary_valid;
  logic [6:0]  summary_coded_bits;
  logic [6:0]  summary_rc_size;
  logic        summary_history;
  logic [1:0]  summary_midpoint_units;
  logic [4:0]  summary_activity;
  logic        demux_error;

  substream_demux u_substream_demux (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .frame_start            (frame_start),
    .frame_active           (frame_active),
    .drain                  (!vld_valid),
    .words_total            (words_total),
    .words_done             (words_done),
    .rb_valid               (rb_valid),
    .rb_data                (rb_data),
    .rb_ready               (rb_ready),
    .advance                (advance),
    .phase                  (phase),
    .window_end             (window_end),
    .vld_active             (vld_active),
    .vld_next               (vld_next),
    .stall                  (demux_stall),
    .master_qp              (master_qp),
    .prev_master_qp         (prev_master_qp),
    .flat_bits              (flat_bits),
    .flat_strobe            (flat_strobe),
    .flat_raw               (flat_raw),
    .residual               (residual),
    .record_level           (record_level),
    .record_history         (record_history),
    .record_index           (record_index),
    .record_midpoint        (record_midpoint),
    .summary_valid          (summary_valid),
    .summary_coded_bits     (summary_coded_bits),
    .summary_rc_size        (summary_rc_size),
    .summary_history        (summary_history),
    .summary_midpoint_units (summary_midpoint_units),
    .summary_activity       (summary_activity),
    .error                  (demux_error)
  );

  // rate control
  logic rc_error;

  rate_control u_rate_control (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .frame_start              (frame_start),
    .advance                  (advance),
    .phase                    (phase),
    .window_end               (window_end),
    .vld_active               (vld_active),
    .vld_first_group          (vld_line_start & vld_first_line),
    .vld_line_zero            (vld_first_line),
    .vld_pixels               (vld_line_end ? 2'(SLICE_WIDTH - LAST_GROUP_X) : 2'd3),
    .vld_group_mod4           (vld_group_mod4),
    .vld_last_in_line         (vld_line_end),
    .flat_strobe              (flat_strobe),
    .flat_raw                 (flat_raw),
    .summary_valid            (summary_valid),
    .rc_coded_bits            (summary_coded_bits),
    .rc_size                  (summary_rc_size),
    .rc_history               (summary_history),
    .rc_midpoint_units        (summary_midpoint_units),
    .rc_activity              (summary_activity),
    .initial_xmit_delay       (register_value[1][9:0]),
    .first_line_bpg_offset    (register_value[3][4:0]),
    .nfl_bpg_offset           (register_value[4]),
    .slice_bpg_offset         (register_value[5]),
    .final_offset             (register_value[6]),
    .initial_offset           (register_value[2]),
    .initial_scale_value      (register_value[7][5:0]),
    .scale_increment_interval (register_value[8]),
    .scale_decrement_interval (register_value[9][11:0]),
    .rc_model_size            (register_value[10]),
    .rc_edge_factor           (register_value[11][3:0]),
    .rc_quant_incr_limit0     (register_value[12][4:0]),
    .rc_quant_incr_limit1     (register_value[13][4:0]),
    .rc_tgt_offset_hi         (register_value[14][3:0]),
    .rc_tgt_offset_lo         (register_value[15][3:0]),
    .flatness_min_qp          (register_value[16][4:0]),
    .flatness_max_qp          (register_value[17][4:0]),
    .buf_thresh               (buf_thresh),
    .range_table              (range_table),
    .master_qp                (master_qp),
    .prev_master_qp           (prev_master_qp),
    .flat_bits                (flat_bits),
    .error                    (rc_error)
  );

  // line buffer
  logic        lb_req;
  logic        lb_we;
  logic [8:0]  lb_addr;
  logic [31:0] lb_wdata;
  logic [31:0] lb_rdata;

  sram_sp #(
    .WORDS (512),
    .BITS  (32)
  ) u_lb_mem (
    .clk       (clk),
    .rst_n     (mem_rst_n),
    .scan_en   (scan_en),
    .req       (lb_req),
    .we        (lb_we),
    .addr      (lb_addr),
    .wdata     (lb_wdata),
    .rdata     (lb_rdata),
    .bist      (bist),
    .bist_fail (bist_fail)
  );

  // color history
  logic        history_clear;
  logic        history_update;
  logic [25:0] history_pixel;
  logic        history_match;
  logic [4:0]  history_index;
  logic [25:0] history_lookup;
  logic        history_valid;

  color_history u_color_history (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clear        (history_clear),
    .update       (history_update),
    .update_pixel (history_pixel),
    .update_match (history_match),
    .first_line   (recon_first_line),
    .lookup_index (history_index),
    .lookup_pixel (history_lookup),
    .lookup_valid (history_valid)
  );

  // prediction and reconstruction
  logic        pixel_strobe;
  logic [25:0] pixel_value;
  logic        predictor_error;

  pixel_predictor u_pixel_predictor (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .frame_start       (frame_start),
    .advance           (advance),
    .phase             (phase),
    .running           (running & !priming),
    .recon_active      (recon_valid),
    .prep_active       (vld_active),
    .recon_x           (recon_x),
    .recon_first_line  (recon_first_line),
    .recon_line_start  (recon_line_start),
    .recon_line_end    (recon_line_end),
    .recon_level       (record_level),
    .recon_history     (record_history),
    .recon_index       (record_index),
    .recon_midpoint    (record_midpoint),
    .residual          (residual),
    .prep_qp           (master_qp),
    .prep_first_line   (vld_first_line),
    .prep_line_start   (vld_line_start),
    .prep_line_end     (vld_line_end),
    .lb_req            (lb_req),
    .lb_we             (lb_we),
    .lb_addr           (lb_addr),
    .lb_wdata          (lb_wdata),
    .lb_rdata          (lb_rdata),
    .history_clear     (history_clear),
    .history_update    (history_update),
    .history_pixel     (history_pixel),
    .history_match     (history_match),
    .history_index     (history_index),
    .history_lookup    (history_lookup),
    .history_valid     (history_valid),
    .pixel_strobe      (pixel_strobe),
    .pixel_value       (pixel_value),
    .error             (predictor_error)
  );

  // color conversion
  // The inverse YCoCg-R transform takes three pipeline stages, which move
  // with the rest of the engine.
  logic              pixel_held_valid;
  logic [25:0]       pixel_held;
  logic              convert_valid;
  logic signed [9:0] convert_co;
  logic signed [9:0] convert_cg;
  logic signed [9:0] convert_t;
  logic              rgb_valid;
  logic [7:0]        rgb_r;
  logic [7:0]        rgb_g;
  logic [7:0]        rgb_b;
  logic signed [9:0] co_now;
  logic signed [9:0] cg_now;
  logic signed [9:0] green;
  logic signed [9:0] blue;
  logic signed [9:0] red;

  function automatic logic [7:0] saturate(input logic signed [9:0] value);
    if (value < 10'sd0)
      return 8'd0;
    else if (value > 10'sd255)
      return 8'd255;
    else
      return value[7:0];
  endfunction

  assign co_now = $signed({1'b0, pixel_held[17:9]}) - 10'sd256;
  assign cg_now = $signed({1'b0, pixel_held[8:0]}) - 10'sd256;
  assign green = convert_cg + convert_t;
  assign blue = convert_t - (convert_co >>> 1);
  assign red = convert_co + blue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_held_valid <= 1'b0;
      pixel_held <= '0;
      convert_valid <= 1'b0;
      convert_co <= '0;
      convert_cg <= '0;
      convert_t <= '0;
      rgb_valid <= 1'b0;
      rgb_r <= '0;
      rgb_g <= '0;
      rgb_b <= '0;
    end else if (frame_start) begin
      pixel_held_valid <= 1'b0;
      convert_valid <= 1'b0;
      rgb_valid <= 1'b0;
    end else if (advance) begin
      pixel_held_valid <= pixel_strobe;
      if (pixel_strobe)
        pixel_held <= pixel_value;
      convert_valid <= pixel_held_valid;
      if (pixel_held_valid) begin
        convert_co <= co_now;
        convert_cg <= cg_now;
        convert_t <= $signed({2'b00, pixel_held[25:18]}) - (cg_now >>> 1);
      end
      rgb_valid <= convert_valid;
      if (convert_valid) begin
        rgb_r <= saturate(red);
        rgb_g <= saturate(green);
        rgb_b <= saturate(blue);
      end
    end
  end

  // output queue
  // Two entries let the engine stall on a registered count while a pixel
  // leaves every cycle that pix_ready is high.
  logic [23:0] queue [2];
  logic [1:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;

  assign output_full = queue_count == 2'd2;
  assign queue_push = advance & rgb_valid;
  assign queue_pop = pix_valid & pix_ready;
  assign pix_valid = queue_count != 2'd0;
  assign {pix_r, pix_g, pix_b} = queue[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue[0] <= '0;
      queue[1] <= '0;
      queue_count <= '0;
    end else begin
      if (queue_pop && queue_count == 2'd2)
        queue[0] <= queue[1];
      else if (queue_push && (queue_count == 2'd0 || (queue_pop && queue_count == 2'd1)))
        queue[0] <= {rgb_r, rgb_g, rgb_b};
      if (queue_push && ((queue_count == 2'd1 && !queue_pop) || (queue_count == 2'd2 && queue_pop)))
        queue[1] <= {rgb_r, rgb_g, rgb_b};
      queue_count <= queue_count + (queue_push ? 2'd1 : 2'd0) - (queue_pop ? 2'd1 : 2'd0);
    end
  end

  // frame status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      frame_active <= 1'b0;
    else if (frame_start)
      frame_active <= 1'b1;
    else if (!running && queue_count == 2'd0 && words_done)
      frame_active <= 1'b0;
  end

  assign frame_done = !frame_active;
  assign decode_error = demux_error | rc_error | predictor_error;

endmodule
