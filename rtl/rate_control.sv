// Rate control

module rate_control (
  input  logic              clk,
  input  logic              rst_n,

  // sequencing
  input  logic              frame_start,
  input  logic              advance,
  input  logic [2:0]        phase,
  input  logic              window_end,
  input  logic              vld_active,

  // group being parsed
  input  logic              vld_first_group,
  input  logic              vld_line_zero,
  input  logic [1:0]        vld_pixels,
  input  logic [1:0]        vld_group_mod4,
  input  logic              vld_last_in_line,
  input  logic              flat_strobe,
  input  logic [2:0]        flat_raw,

  // summary of the group parsed last
  input  logic              summary_valid,
  input  logic [6:0]        rc_coded_bits,
  input  logic [6:0]        rc_size,
  input  logic              rc_history,
  input  logic [1:0]        rc_midpoint_units,
  input  logic [4:0]        rc_activity,

  // working registers
  input  logic [9:0]        initial_xmit_delay,
  input  logic [4:0]        first_line_bpg_offset,
  input  logic [15:0]       nfl_bpg_offset,
  input  logic [15:0]       slice_bpg_offset,
  input  logic [15:0]       final_offset,
  input  logic [15:0]       initial_offset,
  input  logic [5:0]        initial_scale_value,
  input  logic [15:0]       scale_increment_interval,
  input  logic [11:0]       scale_decrement_interval,
  input  logic [15:0]       rc_model_size,
  input  logic [3:0]        rc_edge_factor,
  input  logic [4:0]        rc_quant_incr_limit0,
  input  logic [4:0]        rc_quant_incr_limit1,
  input  logic [3:0]        rc_tgt_offset_hi,
  input  logic [3:0]        rc_tgt_offset_lo,
  input  logic [4:0]        flatness_min_qp,
  input  logic [4:0]        flatness_max_qp,
  input  logic [14*8-1:0]   buf_thresh,
  input  logic [15*16-1:0]  range_table,

  // results
  output logic [3:0]        master_qp,
  output logic [3:0]        prev_master_qp,
  output logic [1:0]        flat_bits,
  output logic              error
);

  localparam int VERY_FLAT_QP = 1;
  localparam int FLAT_QP_DELTA = 4;
  localparam int FLAT_QP_THRESH = 7;

  // step strobes
  // The offset steps need nothing from the coded bits, so they follow the
  // parse of each group in phases 1 to 3. The fullness, target, QP and
  // flatness steps follow the group's summary on consecutive advances and
  // so do not keep to the window. After a four-cycle window they end in
  // phase 4 of the next one.
  logic       step0;
  logic       step1;
  logic       step2;
  logic       fullness_step;
  logic       target_step;
  logic       qp_step;
  logic       flat_step;
  logic [3:0] rc_stage;

  assign step0 = advance & vld_active & (phase == 3'd1);
  assign step1 = advance & vld_active & (phase == 3'd2);
  assign step2 = advance & vld_active & (phase == 3'd3);
  assign fullness_step = advance & summary_valid;
  assign target_step = advance & rc_stage[0];
  assign qp_step = advance & rc_stage[1];

  // The first group of a frame has no group before it to end with a
  // flatness step, so it takes one of its own in phase 2.
  assign flat_step = advance & vld_active & (rc_stage[2] | (vld_first_group & (phase == 3'd2)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rc_stage <= '0;
    else if (frame_start)
      rc_stage <= '0;
    else if (advance)
      rc_stage <= {rc_stage[2:0], summary_valid};
  end

  // state
  logic signed [17:0] buffer_fullness;
  logic signed [17:0] xform_offset;
  logic [10:0]        throttle_fraction;
  logic [5:0]         scale;
  logic [15:0]        scale_counter;
  logic               scale_increment_started;
  logic               offset_clamp;
  logic [10:0]        pixel_count;
  logic [1:0]         prev_pixels;
  logic               line_zero_held;
  logic [4:0]         range_min_qp;
  logic [4:0]         range_max_qp;
  logic signed [6:0]  range_bpg_offset;
  logic [4:0]         st_qp;
  logic [4:0]         prev_qp;
  logic [6:0]         rc_size_group;
  logic [1:0]         bit_save_mode;
  logic [1:0]         mpp_state;
  logic               prev_first_flat_set;
  logic               first_flat_set;
  logic [1:0]         first_flat;
  logic               flatness_type;
  logic               rc_first_flat_set;

  // step 0: scale and offset increment
  logic [15:0]        counter_plus;
  logic               delay_phase;
  logic [10:0]        delay_left;
  logic [1:0]         delay_pixels;
  logic [1:0]         boost_pixels;
  logic signed [22:0] increment;
  logic signed [7:0]  bpg_target;
  logic               start_increment;

  assign counter_plus = scale_counter + 16'd1;
  assign delay_phase = pixel_count < {1'b0, initial_xmit_delay};
  assign delay_left = {1'b0, initial_xmit_delay} - pixel_count;
  assign delay_pixels = (pixel_count == 11'd0) ? 2'd3 : prev_pixels;
  assign boost_pixels = (delay_left < {9'd0, delay_pixels}) ? delay_left[1:0] : delay_pixels;
  assign start_increment = !delay_phase & (scale_increment_interval != 16'd0) & !scale_increment_started
                           & !vld_line_zero & (xform_offset > 18'sd0);

  always_comb begin
    if (vld_line_zero)
      increment = -($signed({1'b0, first_line_bpg_offset, 11'd0}));
    else
      increment = $signed({7'd0, nfl_bpg_offset});
    if (delay_phase)
      increment = increment - $signed({7'd0, boost_pixels, 3'd0, 11'd0});
    increment = increment + $signed({7'd0, slice_bpg_offset});
  end

  always_comb begin
    if (vld_line_zero)
      bpg_target = $signed({3'd0, first_line_bpg_offset});
    else
      bpg_target = -$signed({3'd0, nfl_bpg_offset[15:11]});
    bpg_target = bpg_target - $signed({3'd0, slice_bpg_offset[15:11]});
  end

  // bits removed for the group
  // They are found in step 0 from the pixel count before it moves, which
  // keeps the count adder out of the fullness sum in step 1.
  logic [11:0]        count_after;
  logic [11:0]        removal_excess;
  logic [1:0]         removed;
  logic [1:0]         removed_held;

  assign count_after = {1'b0, pixel_count} + {10'd0, vld_pixels};
  assign removal_excess = count_after - {2'b00, initial_xmit_delay} + 12'd1;

  always_comb begin
    if (count_after < {2'b00, initial_xmit_delay})
      removed = 2'd0;
    else if (removal_excess > {10'd0, vld_pixels})
      removed = vld_pixels;
    else
      removed = removal_excess[1:0];
  end

  logic signed [22:0] increment_held;
  logic signed [7:0]  bpg_target_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale <= '0;
      scale_counter <= '0;
      scale_increment_started <= 1'b0;
      increment_held <= '0;
      bpg_target_held <= '0;
      prev_pixels <= '0;
      line_zero_held <= 1'b0;
      removed_held <= '0;
    end else if (frame_start) begin
      scale <= '0;
      scale_counter <= '0;
      scale_increment_started <= 1'b0;
      increment_held <= '0;
      bpg_target_held <= '0;
      prev_pixels <= '0;
      line_zero_held <= 1'b0;
      removed_held <= '0;
    end else if (step0) begin
      increment_held <= increment;
      bpg_target_held <= bpg_target;
      prev_pixels <= vld_pixels;
      line_zero_held <= vld_line_zero;
      removed_held <= removed;
      if (start_increment) begin
        scale <= 6'd9;
        scale_counter <= '0;
        scale_increment_started <= 1'b1;
      end else if (vld_first_group) begin
        scale <= initial_scale_value;
        scale_counter <= 16'd1;
      end else if (vld_line_zero && scale > 6'd8) begin
        scale_counter <= (counter_plus >= {4'd0, scale_decrement_interval}) ? 16'd0 : counter_plus;
        if (counter_plus >= {4'd0, scale_decrement_interval})
          scale <= scale - 6'd1;
      end else if (scale_increment_started) begin
        scale_counter <= (counter_plus >= scale_increment_interval) ? 16'd0 : counter_plus;
        if (counter_plus >= scale_increment_interval)
          scale <= scale + 6'd1;
      end
    end
  end

  // step 1: offset and pixel count
  logic signed [23:0] fraction_sum;
  logic signed [17:0] offset_sum;
  logic signed [12:0] offset_carry;
  logic               offset_below;

  assign fraction_sum = $signed({13'd0, throttle_fraction}) + increment_held;
  assign offset_sum = xform_offset + offset_carry;
  assign offset_below = offset_sum < $signed({2'b00, final_offset});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xform_offset <= '0;
      throttle_fraction <= '0;
      offset_carry <= '0;
      offset_clamp <= 1'b0;
      pixel_count <= '0;
    end else if (frame_start) begin
      xform_offset <= $signed({2'b00, initial_offset});
      throttle_fraction <= '0;
      offset_carry <= '0;
      offset_clamp <= 1'b0;
      pixel_count <= '0;
    end else if (step1) begin
      throttle_fraction <= fraction_sum[10:0];
      offset_carry <= fraction_sum[23:11];
      pixel_count <= count_after[11] ? 11'h7ff : count_after[10:0];
    end else if (step2) begin
      offset_clamp <= offset_clamp | offset_below;
      if ((offset_clamp | offset_below) && !offset_below)
        xform_offset <= $signed({2'b00, final_offset});
      else
        xform_offset <= offset_sum;
    end
  end

  // fullness step
  // The group's own offset-step results are taken here, because the offset
  // steps of the next group can start before its target step.
  logic signed [7:0]  rc_bpg_target;
  logic [5:0]         rc_scale;
  logic [1:0]         rc_pixels;
  logic               rc_line_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_fullness <= '0;
      rc_bpg_target <= '0;
      rc_scale <= '0;
      rc_pixels <= '0;
      rc_line_zero <= 1'b0;
    end else if (frame_start) begin
      buffer_fullness <= '0;
    end else if (fullness_step) begin
      buffer_fullness <= buffer_fullness + $signed({11'd0, rc_coded_bits}) - $signed({13'd0, removed_held, 3'd0});
      rc_bpg_target <= bpg_target_held;
      rc_scale <= scale;
      rc_pixels <= prev_pixels;
      rc_line_zero <= line_zero_held;
    end
  end

  // target step: targets and bit-save state
  logic [4:0]         top_max_qp;
  logic signed [19:0] model_sum;
  logic signed [9:0]  target_raw;
  logic [8:0]         target_bits;
  logic [8:0]         target_low;
  logic [8:0]         target_high;
  logic signed [9:0]  target_low_raw;
  logic [6:0]         activity;

  assign top_max_qp = range_table[14*16+6 +: 5];
  assign model_sum = $signed({buffer_fullness[17], buffer_fullness[17], buffer_fullness})
                     + $signed({xform_offset[17], xform_offset[17], xform_offset})
                     - $signed({4'd0, rc_model_size});
  assign target_raw = $signed({5'd0, rc_pixels, 3'd0}) + $signed({{3{range_bpg_offset[6]}}, range_bpg_offset})
                      + $signed({{2{rc_bpg_target[7]}}, rc_bpg_target});
  assign target_bits = target_raw[9] ? 9'd0 : target_raw[8:0];
  assign target_low_raw = $signed({1'b0, target_bits}) - $signed({6'd0, rc_tgt_offset_lo});
  assign target_low = target_low_raw[9] ? 9'd0 : target_low_raw[8:0];
  assign target_high = target_bits + {5'd0, rc_tgt_offset_hi};
  assign activity = {2'd0, prev_qp} + {2'd0, rc_activity};

  logic               overflow_avoid;
  logic               fullness_low;
  logic               fullness_mid;
  logic               size_below;
  logic               size_above;
  logic               edge_limit;
  logic signed [9:0]  increment_qp;
  logic [4:0]         min_qp_held;
  logic [4:0]         max_qp_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_avoid <= 1'b0;
      fullness_low <= 1'b0;
      fullness_mid <= 1'b0;
      size_below <= 1'b0;
      size_above <= 1'b0;
      edge_limit <= 1'b0;
      increment_qp <= '0;
      min_qp_held <= '0;
      max_qp_held <= '0;
      bit_save_mode <= '0;
      mpp_state <= '0;
    end else if (frame_start) begin
      bit_save_mode <= '0;
      mpp_state <= '0;
    end else if (target_step) begin
      overflow_avoid <= model_sum > -20'sd172;
      fullness_low <= buffer_fullness < 18'sd192;
      fullness_mid <= buffer_fullness >= 18'sd64;
      size_below <= {2'd0, rc_size} < target_low;
      size_above <= {2'd0, rc_coded_bits} > target_high;
      edge_limit <= ({4'd0, rc_size, 1'b0} < ({5'd0, rc_size_group} * {8'd0, rc_edge_factor}));
      increment_qp <= ($signed({3'd0, rc_coded_bits}) - $signed({1'b0, target_bits})) >>> 1;
      min_qp_held <= range_min_qp;
      max_qp_held <= range_max_qp;
      if (!rc_line_zero && !rc_first_flat_set) begin
        if (!rc_history && rc_midpoint_units == 2'd3) begin
          mpp_state <= (mpp_state == 2'd3) ? 2'd3 : mpp_state + 2'd1;
          if (mpp_state != 2'd0)
            bit_save_mode <= 2'd2;
        end else if (!rc_history && activity >= 7'd15) begin
          bit_save_mode <= bit_save_mode;
        end else if (rc_history) begin
          bit_save_mode <= (bit_save_mode == 2'd0) ? 2'd1 : bit_save_mode;
        end else begin
          mpp_state <= '0;
          bit_save_mode <= '0;
        end
      end else begin
        mpp_state <= '0;
        bit_save_mode <= '0;
      end
    end
  end

  // QP step
  logic signed [9:0]  qp_candidate;
  logic signed [9:0]  current_qp;
  logic [4:0]         qp_low;
  logic [4:0]         qp_high;
  logic [4:0]         qp_clamped;

  assign current_qp = (st_qp > min_qp_held) ? $signed({5'd0, st_qp}) : $signed({5'd0, min_qp_held});

  always_comb begin
    qp_low = min_qp_held;
    qp_high = max_qp_held;
    if (fullness_low) begin
      qp_candidate = $signed({5'd0, min_qp_held});
    end else if (bit_save_mode != 2'd0) begin
      qp_high = (max_qp_held >= 5'd15) ? 5'd15 : max_qp_held + 5'd1;
      qp_candidate = $signed({5'd0, st_qp}) + ((bit_save_mode == 2'd1) ? 10'sd0 : 10'sd2);
    end else if (rc_size == 7'd3) begin
      qp_low = (min_qp_held > 5'd4) ? min_qp_held - 5'd4 : 5'd0;
      qp_candidate = $signed({5'd0, st_qp}) - 10'sd1;
    end else if (size_below) begin
      qp_candidate = $signed({5'd0, st_qp}) - 10'sd1;
    end else if (fullness_mid && size_above) begin
      if ($signed({5'd0, prev_qp}) == current_qp)
        qp_candidate = edge_limit ? current_qp + increment_qp : current_qp;
      else if ($signed({5'd0, prev_qp}) < current_qp)
        qp_candidate = (edge_limit && current_qp < $signed({5'd0, rc_quant_incr_limit0})) ? current_qp + increment_qp
                                                                                           : current_qp;
      else if (current_qp < $signed({5'd0, rc_quant_incr_limit1}))
        qp_candidate = current_qp + increment_qp;
      else
        qp_candidate = current_qp;
    end else begin
      qp_candidate = $signed({5'd0, st_qp});
    end
  end

  always_comb begin
    if (qp_candidate < $signed({5'd0, qp_low}))
      qp_clamped = qp_low;
    else if (qp_candidate > $signed({5'd0, qp_high}))
      qp_clamped = qp_high;
    else
      qp_clamped = qp_candidate[4:0];
  end

  // flatness step: adjustment by the parsed group and its successor's QP
  // The QP is taken over at the window end, so the parsed group keeps its
  // own QP to the end of its window.
  logic               orig_is_flat;
  logic               flat_group;
  logic               flat_type_used;
  logic [4:0]         st_qp_flat;
  logic [4:0]         prev_qp_flat;
  logic               somewhat_flat;

  assign orig_is_flat = first_flat_set & (vld_group_mod4 == first_flat);
  assign flat_group = (orig_is_flat | vld_last_in_line) & ({1'b0, master_qp} < top_max_qp);
  assign flat_type_used = vld_last_in_line | flatness_type;
  assign somewhat_flat = !flat_type_used | (master_qp < 4'(FLAT_QP_THRESH));
  assign st_qp_flat = somewhat_flat ? ((st_qp > 5'(FLAT_QP_DELTA)) ? st_qp - 5'(FLAT_QP_DELTA) : 5'd0)
                                    : 5'(VERY_FLAT_QP);
  assign prev_qp_flat = somewhat_flat ? ((prev_qp > 5'(FLAT_QP_DELTA)) ? prev_qp - 5'(FLAT_QP_DELTA) : 5'd0)
                                      : 5'(VERY_FLAT_QP);

  logic [3:0]         next_qp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_qp <= '0;
      prev_qp <= '0;
      rc_size_group <= '0;
      next_qp <= '0;
      master_qp <= '0;
      prev_master_qp <= '0;
    end else if (frame_start) begin
      st_qp <= '0;
      prev_qp <= '0;
      rc_size_group <= '0;
      next_qp <= '0;
      master_qp <= '0;
      prev_master_qp <= '0;
    end else begin
      if (qp_step) begin
        st_qp <= overflow_avoid ? top_max_qp : qp_clamped;
        prev_qp <= st_qp;
        rc_size_group <= rc_size;
      end else if (flat_step) begin
        if (flat_group) begin
          st_qp <= st_qp_flat;
          prev_qp <= prev_qp_flat;
          next_qp <= st_qp_flat[3:0];
        end else begin
          next_qp <= st_qp[3:0];
        end
      end
      if (window_end && vld_active) begin
        prev_master_qp <= master_qp;
        master_qp <= next_qp;
      end
    end
  end

  // flatness signalling
  logic flatness_sent;
  logic high_qp;

  assign flatness_sent = ({1'b0, master_qp} >= flatness_min_qp) & ({1'b0, master_qp} <= flatness_max_qp);
  assign high_qp = master_qp >= 4'(FLAT_QP_THRESH);

  always_comb begin
    flat_bits = 2'd0;
    if (vld_group_mod4 == 2'd3 && flatness_sent)
      flat_bits = 2'd1;
    else if (vld_group_mod4 == 2'd0 && prev_first_flat_set)
      flat_bits = high_qp ? 2'd3 : 2'd2;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_first_flat_set <= 1'b0;
      first_flat_set <= 1'b0;
      first_flat <= '0;
      flatness_type <= 1'b0;
      rc_first_flat_set <= 1'b0;
    end else if (frame_start) begin
      prev_first_flat_set <= 1'b0;
      first_flat_set <= 1'b0;
      first_flat <= '0;
      flatness_type <= 1'b0;
      rc_first_flat_set <= 1'b0;
    end else begin
      if (flat_strobe && vld_group_mod4 == 2'd3)
        prev_first_flat_set <= flatness_sent & flat_raw[2];
      if (flat_strobe && vld_group_mod4 == 2'd0)
        first_flat_set <= prev_first_flat_set;
      if (flat_strobe && vld_group_mod4 == 2'd0 && prev_first_flat_set)
        first_flat <= high_qp ? flat_raw[1:0] : flat_raw[2:1];
      if (flat_strobe && vld_group_mod4 == 2'd0 && prev_first_flat_set)
        flatness_type <= high_qp & flat_raw[2];
      else if (flat_step && vld_last_in_line)
        flatness_type <= 1'b1;
      if (flat_step)
        rc_first_flat_set <= first_flat_set;
    end
  end

  // multiply the model fullness by the scale
  // Three scale bits at a time in the QP step, the sum in the flatness
  // step and the range one advance later, in time for the next group's
  // target step after a four-cycle window. The product starts from eight
  // times the model size less one, so that its upper bits are the model
  // level without another adder.
  logic signed [27:0] product;
  logic signed [23:0] partial_low;
  logic signed [23:0] partial_high;
  logic signed [19:0] model_sum_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
      partial_low <= '0;
      partial_high <= '0;
      model_sum_held <= '0;
    end else if (frame_start) begin
      product <= '0;
      partial_low <= '0;
      partial_high <= '0;
      model_sum_held <= '0;
    end else if (advance) begin
      if (rc_stage[0])
        model_sum_held <= model_sum;
      if (rc_stage[1]) begin
        partial_low <= $signed({{4{model_sum_held[19]}}, model_sum_held}) * $signed({1'b0, rc_scale[2:0]});
        partial_high <= $signed({{4{model_sum_held[19]}}, model_sum_held}) * $signed({1'b0, rc_scale[5:3]});
      end
      if (rc_stage[2])
        product <= $signed({{4{partial_low[23]}}, partial_low}) + $signed({partial_high[23], partial_high, 3'd0})
                   + $signed({9'd0, rc_model_size, 3'd0}) - 28'sd8;
    end
  end

  // select the range for the next group
  // The thresholds are compared side by side and the highest range that
  // passes selects its table entry directly. The first group of a frame
  // takes range 0, which is loaded at the frame start.
  logic signed [24:0] model_level;
  logic signed [18:0] threshold_level;
  logic [14:0]        range_pass;
  logic [14:0]        range_select;
  logic [15:0]        range_entry;

  assign model_level = product[27:3];
  assign threshold_level = model_level[24:6];

  always_comb begin
    range_pass[0] = 1'b1;
    for (int index = 1; index < 15; index++)
      range_pass[index] = !model_level[24] && threshold_level >= $signed({11'd0, buf_thresh[(index-1)*8 +: 8]});
    for (int index = 0; index < 15; index++)
      range_select[index] = range_pass[index] & ((range_pass >> (index + 1)) == 15'd0);
    range_entry = '0;
    for (int index = 0; index < 15; index++)
      range_entry = range_entry | (range_select[index] ? range_table[index*16 +: 16] : 16'd0);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_min_qp <= '0;
      range_max_qp <= '0;
      range_bpg_offset <= '0;
    end else if (frame_start) begin
      range_min_qp <= range_table[15:11];
      range_max_qp <= range_table[10:6];
      range_bpg_offset <= $signed({range_table[5], range_table[5:0]});
    end else if (advance && rc_stage[3]) begin
      range_min_qp <= range_entry[15:11];
      range_max_qp <= range_entry[10:6];
      range_bpg_offset <= $signed({range_entry[5], range_entry[5:0]});
    end
  end

  // report faults
  logic model_overflow;
  logic underflow;

  assign model_overflow = advance & rc_stage[3] & (model_level >= $signed({9'd0, rc_model_size}));
  assign underflow = target_step & buffer_fullness[17];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      error <= 1'b0;
    else
      error <= model_overflow | underflow;
  end

endmodule
