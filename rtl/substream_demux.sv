// Substream demultiplexer and entropy decoder

module substream_demux (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // frame and stream
  input  logic        frame_start,
  input  logic        frame_active,
  input  logic        drain,
  input  logic [16:0] words_total,
  output logic        words_done,
  input  logic        rb_valid,
  input  logic [63:0] rb_data,
  output logic        rb_ready,

  // sequencing
  input  logic        advance,
  input  logic [2:0]  phase,
  input  logic        window_end,
  input  logic        vld_active,
  input  logic        vld_next,
  output logic        stall,

  // quantization and flatness
  input  logic [3:0]  master_qp,
  input  logic [3:0]  prev_master_qp,
  input  logic [1:0]  flat_bits,
  output logic        flat_strobe,
  output logic [2:0]  flat_raw,

  // residuals of the parsed groups, live
  output logic [8:0]  residual [3][3],

  // record of the group parsed in the previous window
  output logic [3:0]  record_level [2],
  output logic        record_history,
  output logic [4:0]  record_index [3],
  output logic [2:0]  record_midpoint,

  // summary for rate control
  output logic        summary_valid,
  output logic [6:0]  summary_coded_bits,
  output logic [6:0]  summary_rc_size,
  output logic        summary_history,
  output logic [1:0]  summary_midpoint_units,
  output logic [4:0]  summary_activity,

  output logic        error
);

  localparam int MUX_WORD = 48;
  localparam int MAX_SE = 36;
  localparam int WINDOW = 13;
  localparam int SPAN = 27;

  function automatic logic [3:0] qlevel(input logic [3:0] qp, input logic chroma);
    logic [3:0] luma_level;
    logic [3:0] chroma_level;
    case (qp)
      4'd0, 4'd1, 4'd2: luma_level = 4'd0;
      4'd3, 4'd4: luma_level = 4'd1;
      4'd5, 4'd6: luma_level = 4'd2;
      4'd7, 4'd8: luma_level = 4'd3;
      4'd9, 4'd10: luma_level = 4'd4;
      4'd11, 4'd12, 4'd13: luma_level = 4'd5;
      4'd14: luma_level = 4'd6;
      default: luma_level = 4'd7;
    endcase
    case (qp)
      4'd0: chroma_level = 4'd0;
      4'd1: chroma_level = 4'd1;
      4'd2, 4'd3: chroma_level = 4'd2;
      4'd4, 4'd5: chroma_level = 4'd3;
      4'd6, 4'd7: chroma_level = 4'd4;
      4'd8, 4'd9: chroma_level = 4'd5;
      4'd10, 4'd11: chroma_level = 4'd6;
      4'd12: chroma_level = 4'd7;
      default: chroma_level = 4'd8;
    endcase
    return chroma ? chroma_level : luma_level;
  endfunction

  function automatic logic [3:0] leading_zeros(input logic [9:0] bits);
    logic [3:0] count;
    count = 4'd10;
    for (int k = 0; k < 10; k++) begin
      if (bits[k])
        count = 4'(9 - k);
    end
    return count;
  endfunction

  function automatic logic [3:0] residual_size(input logic [8:0] value);
    logic [8:0] magnitude;
    logic [3:0] size;
    magnitude = value[8] ? ~value : value;
    size = 4'd1;
    for (int k = 0; k < 8; k++) begin
      if (magnitude[k])
        size = 4'(k + 2);
    end
    return (value == 9'd0) ? 4'd0 : size;
  endfunction

  // gearbox from rate-buffer words to mux words
  // Both word sizes are multiples of 16 bits, so eight 16-bit slots are
  // written a half at a time and read three slots at a time.
  logic [15:0] slot [8];
  logic        write_half;
  logic [2:0]  read_slot;
  logic [3:0]  slot_count;
  logic [16:0] words_left;
  logic        pop;
  logic        push;
  logic        accept;
  logic        exhausted;
  logic [47:0] mux_word;
  logic        word_ready;
  logic [3:0]  count_after_pop;

  assign words_done = words_left == 17'd0;
  assign exhausted = words_done & (slot_count < 4'd3);
  assign count_after_pop = pop ? slot_count - 4'd3 : slot_count;
  assign rb_ready = frame_active & !words_done & (drain | (count_after_pop <= 4'd4));
  assign accept = rb_valid & rb_ready;
  assign push = accept & !drain;
  assign word_ready = (slot_count >= 4'd3) | exhausted;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      if (4'(k) < slot_count)
        mux_word[47 - 16*k -: 16] = slot[3'(read_slot + 3'(k))];
      else
        mux_word[47 - 16*k -: 16] = 16'd0;
    end
  end

  logic        low_clock;
  logic        high_clock;
  logic [63:0] low_half;
  logic [63:0] high_half;

  clk_gate u_low_gate (
    .clk     (clk),
    .enable  (push & !write_half),
    .scan_en (scan_en),
    .gclk    (low_clock)
  );

  clk_gate u_high_gate (
    .clk     (clk),
    .enable  (push & write_half),
    .scan_en (scan_en),
    .gclk    (high_clock)
  );

  always_ff @(posedge low_clock or negedge rst_n) begin
    if (!rst_n)
      low_half <= '0;
    else
      low_half <= rb_data;
  end

  always_ff @(posedge high_clock or negedge rst_n) begin
    if (!rst_n)
      high_half <= '0;
    else
      high_half <= rb_data;
  end

  assign slot[0] = low_half[63:48];
  assign slot[1] = low_half[47:32];
  assign slot[2] = low_half[31:16];
  assign slot[3] = low_half[15:0];
  assign slot[4] = high_half[63:48];
  assign slot[5] = high_half[47:32];
  assign slot[6] = high_half[31:16];
  assign slot[7] = high_half[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_half <= 1'b0;
      read_slot <= '0;
      slot_count <= '0;
      words_left <= '0;
    end else if (frame_start) begin
      write_half <= 1'b0;
      read_slot <= '0;
      slot_count <= '0;
      words_left <= words_total;
    end else begin
      if (push)
        write_half <= !write_half;
      if (pop)
        read_slot <= read_slot + 3'd3;
      if (pop && exhausted)
        slot_count <= '0;
      else
        slot_count <= count_after_pop + (push ? 4'd4 : 4'd0);
      if (accept)
        words_left <= words_left - 17'd1;
    end
  end

  // funnel shifters
  // Each substream keeps the mux word being read and the one after it,
  // with a bit pointer into the first.
  logic [47:0] word_first [3];
  logic [47:0] word_second [3];
  logic [6:0]  pointer [3];
  logic [6:0]  fill [3];
  logic [SPAN-1:0] span [3];
  logic [WINDOW-1:0] window [3];
  logic [4:0]  consume [3];
  logic [2:0]  refill;
  logic [2:0]  need;
  logic [2:0]  underrun;

  assign need[0] = (phase == 3'd3) & vld_next & (fill[0] < 7'(MAX_SE));
  assign need[1] = (phase == 3'd0) & vld_active & (fill[1] < 7'(MAX_SE));
  assign need[2] = (phase == 3'd1) & vld_active & (fill[2] < 7'(MAX_SE));
  assign stall = (need != 3'd0) & !word_ready;
  assign refill = advance ? need : 3'd0;
  assign pop = refill != 3'd0;

  for (genvar unit = 0; unit < 3; unit++) begin : g_funnel
    logic [95:0]      pair;
    logic             spent;
    logic [6:0]       pointer_base;

    // The first word is dropped one cycle after the pointer leaves it, so
    // no data move waits on a prefix. The pointer is at 60 or less whenever
    // a prefix, an index or a unit's residuals are read. After the
    // residuals it can reach 74 for one cycle, in which the span runs past
    // the pair and nothing reads it.
    assign spent = pointer[unit] >= 7'(MUX_WORD);
    assign pointer_base = spent ? pointer[unit] - 7'(MUX_WORD) : pointer[unit];
    assign pair = {word_first[unit], word_second[unit]};
    assign span[unit] = pair[7'd95 - pointer[unit] -: SPAN];
    assign window[unit] = span[unit][SPAN-1 -: WINDOW];
    assign underrun[unit] = advance & ({2'd0, consume[unit]} > fill[unit]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        word_first[unit] <= '0;
        word_second[unit] <= '0;
        pointer[unit] <= '0;
        fill[unit] <= '0;
      end else if (frame_start) begin
        pointer[unit] <= '0;
        fill[unit] <= '0;
      end else if (refill[unit]) begin
        if (fill[unit] == 7'd0) begin
          word_first[unit] <= mux_word;
          pointer[unit] <= '0;
        end else if (spent) begin
          word_first[unit] <= word_second[unit];
          word_second[unit] <= mux_word;
          pointer[unit] <= pointer_base;
        end else begin
          word_second[unit] <= mux_word;
        end
        fill[unit] <= fill[unit] + 7'(MUX_WORD);
      end else if (advance) begin
        if (spent)
          word_first[unit] <= word_second[unit];
        pointer[unit] <= pointer_base + {2'd0, consume[unit]};
        fill[unit] <= fill[unit] - {2'd0, consume[unit]};
      end
    end
  end

  // hold the prefix bits a phase ahead
  // Each prefix is read from bits held in the phase before its step, which
  // keeps the funnel shift out of the prefix and pointer loop. Cg takes its
  // mux word in that phase, so its bits come from the refilled pair.
  logic [9:0]  prefix_bits [3];
  logic [1:0]  flat_held;
  logic [2:0]  flat_raw_held;
  logic        cg_spent;
  logic [47:0] cg_base;
  logic [6:0]  cg_pointer;
  logic [60:0] cg_refilled;
  logic [WINDOW-1:0] cg_window;

  assign cg_spent = pointer[2] >= 7'(MUX_WORD);
  assign cg_base = (fill[2] == 7'd0) ? mux_word : cg_spent ? word_second[2] : word_first[2];
  assign cg_pointer = (fill[2] == 7'd0) ? 7'd0 : cg_spent ? pointer[2] - 7'(MUX_WORD) : pointer[2];
  assign cg_refilled = {cg_base, mux_word[47 -: WINDOW]};
  assign cg_window = need[2] ? cg_refilled[7'd60 - cg_pointer -: WINDOW] : window[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int unit = 0; unit < 3; unit++)
        prefix_bits[unit] <= '0;
      flat_held <= '0;
      flat_raw_held <= '0;
    end else if (advance && phase == 3'd0) begin
      prefix_bits[0] <= window[0][4'(WINDOW-1) - {2'd0, flat_bits} -: 10];
      flat_held <= flat_bits;
      flat_raw_held <= window[0][WINDOW-1 -: 3];
    end else if (advance && phase == 3'd1) begin
      prefix_bits[1] <= window[1][WINDOW-1 -: 10];
      prefix_bits[2] <= cg_window[WINDOW-1 -: 10];
    end
  end

  // predicted sizes for this group
  // Luma takes them in phase 0 and chroma in phase 1, after the last chroma
  // residual of the group before has been sized.
  logic [3:0] predicted_size [3];
  logic [3:0] adjusted_size [3];
  logic [3:0] max_size [3];
  logic [3:0] max_prefix [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int unit = 0; unit < 3; unit++) begin
        adjusted_size[unit] <= '0;
        max_size[unit] <= '0;
        max_prefix[unit] <= '0;
      end
    end else if (advance && vld_active && (phase == 3'd0 || phase == 3'd1)) begin
      for (int unit = 0; unit < 3; unit++) begin
        logic [3:0] level_now;
        logic [3:0] level_before;
        logic [3:0] size_limit;
        logic signed [5:0] size_guess;
        logic [3:0] size_clamped;
        level_now = qlevel(master_qp, unit != 0);
        level_before = qlevel(prev_master_qp, unit != 0);
        size_limit = ((unit == 0) ? 4'd8 : 4'd9) - level_now;
        size_guess = $signed({2'b00, predicted_size[unit]}) + $signed({2'b00, level_before})
                     - $signed({2'b00, level_now});
        if (size_guess < 6'sd0)
          size_clamped = 4'd0;
        else if (size_guess > $signed({2'b00, size_limit - 4'd1}))
          size_clamped = size_limit - 4'd1;
        else
          size_clamped = size_guess[3:0];
        if ((unit == 0) == (phase == 3'd0)) begin
          adjusted_size[unit] <= size_clamped;
          max_size[unit] <= size_limit;
          max_prefix[unit] <= size_limit + ((unit == 0) ? 4'd1 : 4'd0) - size_clamped;
        end
      end
    end
  end

  // parse steps
  logic       history;
  logic [3:0] size [3];
  logic [2:0] midpoint;
  logic [4:0] index [3];
  logic [3:0] prefix [3];
  logic       prefix_step [3];
  logic       residual_step [3];
  logic [8:0] residual_value [3][3];
  logic [8:0] residual_live [3][3];
  logic [8:0] residual_third [3];
  logic       history_now;
  logic [3:0] luma_size_now;

  assign flat_strobe = advance & vld_active & (phase == 3'd1);
  assign flat_raw = flat_raw_held;

  assign prefix_step[0] = vld_active & (phase == 3'd1);
  assign prefix_step[1] = vld_active & (phase == 3'd2);
  assign prefix_step[2] = vld_active & (phase == 3'd2);

  // count the prefix zeros, then limit the count
  // The unlimited count and the terminated length are formed side by side,
  // which keeps the prefix step short.
  logic [3:0] zeros [3];
  logic       terminated [3];
  logic [4:0] prefix_length [3];

  always_comb begin
    for (int unit = 0; unit < 3; unit++) begin
      zeros[unit] = leading_zeros(prefix_bits[unit]);
      terminated[unit] = zeros[unit] < max_prefix[unit];
      prefix[unit] = terminated[unit] ? zeros[unit] : max_prefix[unit];
      prefix_length[unit] = terminated[unit] ? {1'b0, zeros[unit]} + 5'd1 : {1'b0, max_prefix[unit]};
    end
  end

  assign history_now = history ? (prefix[0] == 4'd0)
                               : ({1'b0, adjusted_size[0]} + {1'b0, prefix[0]} >= {1'b0, max_size[0]} + 5'd1);
  assign luma_size_now = adjusted_size[0] + prefix[0] - {3'd0, history};

  // read the three residuals of a unit in one step
  // Luma reads them in phase 2 and chroma in phase 3, one phase after the
  // unit's prefix, so that a group's parse ends in phase 3.
  assign residual_step[0] = vld_active & !history & (phase == 3'd2);
  assign residual_step[1] = vld_active & !history & (phase == 3'd3);
  assign residual_step[2] = vld_active & !history & (phase == 3'd3);

  // pick each residual by its size
  // Residual k of size s takes the s bits after k * s bits of the span,
  // sign-extended, so every size gives a fixed wiring and the size selects
  // one of them. Luma sizes stop at 8.
  always_comb begin
    for (int unit = 0; unit < 3; unit++) begin
      for (int k = 0; k < 3; k++) begin
        logic [8:0] field [10];
        for (int width = 0; width < 10; width++) begin
          for (int b = 0; b < 9; b++) begin
            if (width == 0 || (unit == 0 && width == 9))
              field[width][b] = 1'b0;
            else if (b < width)
              field[width][b] = span[unit][SPAN - (k + 1) * width + b];
            else
              field[width][b] = span[unit][SPAN - 1 - k * width];
          end
        end
        residual_value[unit][k] = (size[unit] > 4'd9) ? 9'd0 : field[size[unit]];
      end
    end
  end

  always_comb begin
    for (int unit = 0; unit < 3; unit++)
      consume[unit] = 5'd0;
    if (prefix_step[0])
      consume[0] = {3'd0, flat_held} + prefix_length[0];
    if (vld_active && phase == 3'd2 && history) begin
      for (int unit = 0; unit < 3; unit++)
        consume[unit] = 5'd5;
    end else if (vld_active && phase == 3'd2) begin
      for (int unit = 1; unit < 3; unit++)
        consume[unit] = prefix_length[unit];
    end
    for (int unit = 0; unit < 3; unit++) begin
      if (residual_step[unit])
        consume[unit] = {1'b0, size[unit]} + {size[unit], 1'b0};
    end
  end

  // unit state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= 1'b0;
      midpoint <= '0;
      for (int unit = 0; unit < 3; unit++) begin
        size[unit] <= '0;
        index[unit] <= '0;
        residual_third[unit] <= '0;
        for (int k = 0; k < 3; k++)
          residual_live[unit][k] <= '0;
      end
    end else if (frame_start) begin
      history <= 1'b0;
    end else if (advance) begin
      if (prefix_step[0]) begin
        history <= history_now;
        size[0] <= luma_size_now;
        midpoint[0] <= !history_now & (luma_size_now == max_size[0]);
      end
      if (prefix_step[1] && !history) begin
        for (int unit = 1; unit < 3; unit++) begin
          size[unit] <= adjusted_size[unit] + prefix[unit];
          midpoint[unit] <= (adjusted_size[unit] + prefix[unit]) == max_size[unit];
        end
      end
      if (vld_active && phase == 3'd2 && history) begin
        for (int unit = 0; unit < 3; unit++)
          index[unit] <= window[unit][WINDOW-1 -: 5];
      end
      for (int unit = 0; unit < 3; unit++) begin
        if (residual_step[unit]) begin
          for (int k = 0; k < 3; k++)
            residual_live[unit][k] <= residual_value[unit][k];
        end
      end

      // keep the third residual for the group being reconstructed
      // That group reads it in phase 4, after the new group has replaced
      // it, so it is copied in the phase of the new residual step, history
      // group or not.
      if (phase == 3'd2)
        residual_third[0] <= residual_live[0][2];
      if (phase == 3'd3) begin
        residual_third[1] <= residual_live[1][2];
        residual_third[2] <= residual_live[2][2];
      end
    end
  end

  always_comb begin
    for (int unit = 0; unit < 3; unit++) begin
      residual[unit][0] = residual_live[unit][0];
      residual[unit][1] = residual_live[unit][1];
      residual[unit][2] = residual_third[unit];
    end
  end

  // size the residuals in the cycle after their step
  logic [2:0] sizing;
  logic [3:0] required_max [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sizing <= '0;
      for (int unit = 0; unit < 3; unit++) begin
        predicted_size[unit] <= '0;
        required_max[unit] <= '0;
      end
    end else if (frame_start) begin
      sizing <= '0;
      for (int unit = 0; unit < 3; unit++)
        predicted_size[unit] <= '0;
    end else begin
      for (int unit = 0; unit < 3; unit++) begin
        sizing[unit] <= advance & residual_step[unit];
        if (sizing[unit]) begin
          logic [3:0] required [3];
          logic [5:0] sum;
          logic [3:0] largest;
          for (int k = 0; k < 3; k++)
            required[k] = midpoint[unit] ? size[unit] : residual_size(residual_live[unit][k]);
          sum = 6'd2 + {2'd0, required[0]} + {2'd0, required[1]} + {1'b0, required[2], 1'b0};
          largest = (required[0] > required[1]) ? required[0] : required[1];
          if (required[2] > largest)
            largest = required[2];
          predicted_size[unit] <= sum[5:2];
          required_max[unit] <= largest;
        end
      end
    end
  end

  // group totals
  logic [6:0] coded_bits;
  logic [6:0] coded_final;
  logic [6:0] consumed;
  logic [4:0] consume_held [3];
  logic [6:0] rc_size_now;
  logic       parse_done;

  // count the coded bits one cycle behind the parse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int unit = 0; unit < 3; unit++)
        consume_held[unit] <= '0;
    end else if (frame_start) begin
      for (int unit = 0; unit < 3; unit++)
        consume_held[unit] <= '0;
    end else if (advance) begin
      for (int unit = 0; unit < 3; unit++)
        consume_held[unit] <= consume[unit];
    end
  end

  assign consumed = {2'd0, consume_held[0]} + {2'd0, consume_held[1]} + {2'd0, consume_held[2]};
  assign coded_final = coded_bits + consumed;

  always_comb begin
    rc_size_now = 7'd16;
    if (!history) begin
      rc_size_now = 7'd3;
      for (int unit = 0; unit < 3; unit++)
        rc_size_now = rc_size_now + {3'd0, required_max[unit]} + {2'd0, required_max[unit], 1'b0};
    end
  end

  // close the group for rate control
  // The chroma residuals in phase 3 are the group's last reads. Its bit
  // count is taken at the next advance, and its size and activity one
  // advance later, once the chroma residuals are sized. The four-cycle
  // window moves both into the next window.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parse_done <= 1'b0;
      summary_valid <= 1'b0;
      coded_bits <= '0;
      summary_coded_bits <= '0;
      summary_history <= 1'b0;
      summary_midpoint_units <= '0;
      summary_rc_size <= '0;
      summary_activity <= '0;
    end else if (frame_start) begin
      parse_done <= 1'b0;
      summary_valid <= 1'b0;
      coded_bits <= '0;
    end else if (advance) begin
      parse_done <= vld_active & (phase == 3'd3);
      summary_valid <= parse_done;
      if (parse_done) begin
        coded_bits <= '0;
        summary_coded_bits <= coded_final;
        summary_history <= history;
        summary_midpoint_units <= 2'({1'b0, midpoint[0]} + {1'b0, midpoint[1]} + {1'b0, midpoint[2]});
      end else if (vld_active) begin
        coded_bits <= coded_final;
      end
      if (summary_valid) begin
        summary_rc_size <= rc_size_now;
        summary_activity <= {1'b0, predicted_size[0]}
                            + {1'b0, (predicted_size[1] > predicted_size[2]) ? predicted_size[1] : predicted_size[2]};
      end
    end
  end

  // record the parsed group for reconstruction at the window end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_level[0] <= '0;
      record_level[1] <= '0;
      record_history <= 1'b0;
      record_midpoint <= '0;
      for (int unit = 0; unit < 3; unit++)
        record_index[unit] <= '0;
    end else if (window_end && vld_active) begin
      record_level[0] <= qlevel(master_qp, 1'b0);
      record_level[1] <= qlevel(master_qp, 1'b1);
      record_history <= history;
      record_midpoint <= midpoint;
      for (int unit = 0; unit < 3; unit++)
        record_index[unit] <= index[unit];
    end
  end

  // report faults
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      error <= 1'b0;
    else
      error <= (underrun != 3'd0) | (pop & exhausted);
  end

endmodule
