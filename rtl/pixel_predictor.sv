// Pixel prediction and reconstruction

module pixel_predictor
  import hydrangea_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // sequencing
  input  logic        frame_start,
  input  logic        advance,
  input  logic [2:0]  phase,
  input  logic        running,
  input  logic        recon_active,
  input  logic        prep_active,

  // group being reconstructed
  input  logic [8:0]  recon_x,
  input  logic        recon_first_line,
  input  logic        recon_line_start,
  input  logic        recon_line_end,
  input  logic [3:0]  recon_level [2],
  input  logic        recon_history,
  input  logic [4:0]  recon_index [3],
  input  logic [2:0]  recon_midpoint,
  input  logic [8:0]  residual [3][3],

  // group being parsed, prepared for the next window
  input  logic [3:0]  prep_qp,
  input  logic        prep_first_line,
  input  logic        prep_line_start,
  input  logic        prep_line_end,

  // line buffer
  output logic        lb_req,
  output logic        lb_we,
  output logic [8:0]  lb_addr,
  output logic [31:0] lb_wdata,
  input  logic [31:0] lb_rdata,

  // color history
  output logic        history_clear,
  output logic        history_update,
  output logic [25:0] history_pixel,
  output logic        history_match,
  output logic [4:0]  history_index,
  input  logic [25:0] history_lookup,
  input  logic        history_valid,

  // reconstructed pixels
  output logic        pixel_strobe,
  output logic [25:0] pixel_value,
  output logic        error
);

  localparam int ABOVE = 13;
  localparam int SHARED = 25;
  localparam int LAST_GROUP_X = ((SLICE_WIDTH - 1) / 3) * 3;
  localparam int ROW_PIXELS = SLICE_WIDTH - LAST_GROUP_X;
  localparam bit SHORT_GROUP = ROW_PIXELS != 3;
  localparam int END_SHIFT = LAST_GROUP_X - (SLICE_WIDTH - 7);
  localparam int END_INDEX = LAST_GROUP_X + 5 - (SLICE_WIDTH - 1);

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

  // phase strobes
  logic at0;
  logic at1;
  logic at2;
  logic at3;
  logic at4;
  logic at5;

  assign at0 = advance & recon_active & (phase == 3'd0);
  assign at1 = advance & recon_active & (phase == 3'd1);
  assign at2 = advance & recon_active & (phase == 3'd2);
  assign at3 = advance & recon_active & (phase == 3'd3);
  assign at4 = advance & recon_active & (phase == 3'd4);
  assign at5 = advance & recon_active & (phase == 3'd5);

  // above line
  // One line-buffer read in each odd phase runs eight to ten pixels ahead
  // of the group being reconstructed, and its data is shifted in two
  // phases later. At phases 0 and 1 the newest entry is x + 6, at 2 and 3
  // it is x + 7, at 4 and 5 it is x + 8.
  logic [25:0] above [ABOVE];
  logic        above_clock;
  logic        read_slot;
  logic        read_pending;
  logic [8:0]  read_address;

  // A row of 512 pixels ends with a two-pixel group, whose window has
  // phases 0 to 3 only. It prepares the next group in phases 2 and 3
  // instead of 4 and 5, where the newest entry is x + 7, which for the next
  // row's first group is its column 5 as in a six-cycle window.
  logic short_group;
  logic early_prep;
  logic late_prep;

  assign short_group = SHORT_GROUP & recon_active & recon_line_end;
  assign early_prep = short_group ? (phase == 3'd2) : (phase == 3'd4);
  assign late_prep = short_group ? (phase == 3'd3) : (phase == 3'd5);
  assign read_slot = advance & running & phase[0];

  // keep the older read aside
  // A read leaves at the start of its phase, so after a stall the next
  // read can land before the window takes the one before it. The word that
  // it replaces is then taken from here.
  logic        read_landing;
  logic [1:0]  reads_held;
  logic [25:0] read_kept;
  logic        read_take;

  assign read_take = read_slot & read_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_landing <= 1'b0;
      reads_held <= '0;
      read_kept <= '0;
    end else if (frame_start) begin
      read_landing <= 1'b0;
      reads_held <= '0;
    end else begin
      read_landing <= lb_req & !lb_we;
      reads_held <= reads_held + {1'b0, read_landing} - {1'b0, read_take};
      if (read_landing)
        read_kept <= lb_rdata[25:0];
    end
  end

  clk_gate u_above_gate (
    .clk     (clk),
    .enable  (read_take),
    .scan_en (scan_en),
    .gclk    (above_clock)
  );

  always_ff @(posedge above_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < ABOVE; k++)
        above[k] <= '0;
    end else begin
      above[0] <= (reads_held == 2'd2) ? read_kept : lb_rdata[25:0];
      for (int k = 1; k < ABOVE; k++)
        above[k] <= above[k-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_address <= '0;
    end else if (frame_start) begin
      read_pending <= 1'b0;
      read_address <= 9'd5;
    end else if (read_slot) begin
      read_pending <= 1'b1;
      read_address <= (read_address == 9'(SLICE_WIDTH - 1)) ? 9'd0 : read_address + 9'd1;
    end
  end

  // reconstructed pixels of the group
  logic [25:0] pixel [2];
  logic [25:0] last_pixel;
  logic [25:0] insert_pixel;
  logic        insert_match;

  // history control
  // Each insert or clear is registered as its phase is entered and acts in
  // the first cycle of that phase, so that the entry clock gates see only
  // the compare and not the stall logic. Nothing reads the history in
  // phases 4, 5 and 0, so an insert that lands early in a stalled phase
  // changes no result.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_update <= 1'b0;
      history_clear <= 1'b0;
    end else begin
      history_update <= !frame_start & advance & ((recon_active & !recon_line_end & (phase == 3'd3 || phase == 3'd4))
                                                  | (prep_active & !prep_line_start & late_prep));
      history_clear <= !frame_start & advance & prep_active & prep_line_start & late_prep;
    end
  end

  assign history_pixel = insert_pixel;
  assign history_match = insert_match;

  // history lookup
  // Entries 25 to 31 of a line after the first are the seven pixels above
  // the group, from x - 2 (clamped to the slice) onwards. The index for
  // phases 1 to 3 is registered in the phase before, so only the entry
  // select remains in the lookup path.
  logic [4:0]  lookup_index;
  logic        lookup_above;
  logic [3:0]  above_index;
  logic [4:0]  index_next;
  logic [3:0]  above_base;
  logic [25:0] lookup_pixel;

  assign index_next = (phase == 3'd0) ? recon_index[0] : (phase == 3'd1) ? recon_index[1] : recon_index[2];
  assign above_base = (recon_line_start ? 4'd6 : recon_line_end ? 4'(6 + END_SHIFT) : 4'd8)
                      + ((phase == 3'd0) ? 4'd0 : 4'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_index <= '0;
      lookup_above <= 1'b0;
      above_index <= '0;
    end else if (advance) begin
      lookup_index <= index_next;
      lookup_above <= !recon_first_line & (index_next >= 5'(SHARED));
      above_index <= above_base - 4'(index_next - 5'(SHARED));
    end
  end

  assign history_index = lookup_index;
  assign lookup_pixel = lookup_above ? above[above_index] : history_lookup;

  logic [25:0] history_pixel_1;
  logic [25:0] history_pixel_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_pixel_1 <= '0;
      history_pixel_2 <= '0;
    end else if (at2) begin
      history_pixel_1 <= lookup_pixel;
    end else if (at3) begin
      history_pixel_2 <= lookup_pixel;
    end
  end

  // blend inputs for the group being parsed
  logic [25:0] row [6];

  always_comb begin
    for (int k = 0; k < 6; k++)
      row[k] = above[7 - k];
    if (prep_line_start) begin
      row[0] = above[5];
      row[1] = above[5];
    end
    if (prep_line_end) begin
      for (int k = 0; k < 6; k++) begin
        if (k + LAST_GROUP_X - 2 > SLICE_WIDTH - 1)
          row[k] = above[END_INDEX];
      end
    end
  end

  // share two blends between phases 4 and 5
  logic [25:0] blend_row [4];

  always_comb begin
    for (int k = 0; k < 4; k++)
      blend_row[k] = phase[0] ? row[k + 2] : row[k];
  end

  // per-component prediction
  logic [25:0] recon_value;
  logic        lookup_fault;

  for (genvar c = 0; c < 3; c++) begin : g_component
    localparam int DEPTH = (c == 0) ? 8 : 9;
    localparam int LOW = (c == 0) ? 18 : (c == 1) ? 9 : 0;
    localparam logic signed [11:0] TOP = 12'sd1 * ((1 << DEPTH) - 1);
    localparam logic signed [11:0] MID = 12'sd1 * (1 << (DEPTH - 1));

    function automatic logic signed [11:0] component(input logic [25:0] value);
      return $signed({3'd0, 9'(value[LOW +: DEPTH])});
    endfunction

    function automatic logic signed [11:0] blend(input logic signed [11:0] left, input logic signed [11:0] centre,
                                                 input logic signed [11:0] right, input logic signed [11:0] half);
      logic signed [11:0] filtered;
      logic signed [11:0] low;
      logic signed [11:0] high;
      filtered = (left + (centre <<< 1) + right + 12'sd2) >>> 2;
      low = centre - half;
      high = centre + half;
      if (filtered > high)
        return high;
      else if (filtered < low)
        return low;
      else
        return filtered;
    endfunction

    function automatic logic signed [11:0] limit(input logic signed [11:0] value, input logic signed [11:0] low,
                                                 input logic signed [11:0] high);
      if (value < low)
        return low;
      else if (value > high)
        return high;
      else
        return value;
    endfunction

    logic [3:0]         level;
    logic [3:0]         prep_level;
    logic signed [11:0] prep_half;
    logic signed [11:0] blend_c;
    logic signed [11:0] blend_b;
    logic signed [11:0] blend_d;
    logic signed [11:0] blend_e;
    logic signed [11:0] low_blend;
    logic signed [11:0] high_blend;
    logic signed [11:0] left;
    logic signed [11:0] last;
    logic signed [11:0] offset_next;
    logic signed [11:0] offset;
    logic signed [11:0] dequantized;
    logic signed [11:0] first_dequantized;
    logic signed [11:0] prediction;
    logic signed [11:0] low_bound;
    logic signed [11:0] high_bound;
    logic signed [11:0] midpoint;
    logic signed [11:0] base;
    logic signed [11:0] reconstructed;
    logic signed [11:0] residual_shifted;
    logic signed [11:0] blend_first;
    logic signed [11:0] blend_second;
    logic signed [11:0] fold;
    logic [1:0]         sample;

    assign level = recon_level[(c == 0) ? 0 : 1];
    assign prep_level = qlevel(prep_qp, c != 0);

    // half the quantization step of the parsed group, one cycle behind its QP
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        prep_half <= '0;
      else
        prep_half <= $signed(12'((1 << prep_level) >> 1));
    end
    assign last = component(last_pixel);
    assign left = recon_line_start ? MID : last;
    assign sample = (phase == 3'd0) ? 2'd0 : (phase == 3'd2) ? 2'd1 : 2'd2;
    assign residual_shifted = $signed({{3{residual[c][sample][8]}}, residual[c][sample]}) <<< level;

    // blends of the next group, two in each preparing phase
    assign blend_first = blend(component(blend_row[0]), component(blend_row[1]), component(blend_row[2]), prep_half);
    assign blend_second = blend(component(blend_row[1]), component(blend_row[2]), component(blend_row[3]), prep_half);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        blend_c <= '0;
        blend_b <= '0;
        blend_d <= '0;
        blend_e <= '0;
      end else if (advance && prep_active && early_prep) begin
        blend_c <= prep_line_start ? MID : blend_first;
        blend_b <= blend_second;
      end else if (advance && prep_active && late_prep) begin
        blend_d <= blend_first;
        blend_e <= blend_second;
      end
    end

    // offset added to the left pixel
    // One sum serves the late preparing phase and phases 1 and 3: blend b,
    // d or e less blend c, plus the residuals of the pixels before in the
    // group.
    logic signed [11:0] offset_blend;
    logic signed [11:0] offset_gradient;
    logic signed [11:0] offset_residual;
    logic               offset_flat;

    assign offset_blend = late_prep ? blend_b : (phase == 3'd1) ? blend_d : blend_e;
    assign offset_flat = late_prep ? prep_first_line : recon_first_line;
    assign offset_gradient = offset_flat ? 12'sd0 : offset_blend - blend_c;
    assign offset_residual = late_prep ? 12'sd0 : (phase == 3'd1) ? dequantized : first_dequantized + dequantized;
    assign offset_next = offset_gradient + offset_residual;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        offset <= '0;
      else if (advance && ((late_prep && prep_active) || (recon_active && (phase == 3'd1 || phase == 3'd3))))
        offset <= offset_next;
    end

    // smallest and largest blend seen by the current sample
    // They start at blend b and take in blend d after phase 1 and blend e
    // after phase 3, so each bound needs one comparison with the left pixel.
    assign fold = (phase == 3'd1) ? blend_d : blend_e;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        low_blend <= '0;
        high_blend <= '0;
      end else if (advance && prep_active && late_prep) begin
        low_blend <= blend_b;
        high_blend <= blend_b;
      end else if (advance && recon_active && (phase == 3'd1 || phase == 3'd3)) begin
        low_blend <= (fold < low_blend) ? fold : low_blend;
        high_blend <= (fold > high_blend) ? fold : high_blend;
      end
    end

    assign low_bound = recon_first_line ? 12'sd0 : (left < low_blend) ? left : low_blend;
    assign high_bound = recon_first_line ? TOP : (left > high_blend) ? left : high_blend;

    // predict in even phases, reconstruct in odd ones
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        prediction <= '0;
        dequantized <= '0;
        first_dequantized <= '0;
      end else if (at0 || at2 || at4) begin
        prediction <= limit(left + offset, low_bound, high_bound);
        dequantized <= residual_shifted;
        if (at0)
          first_dequantized <= residual_shifted;
      end
    end

    assign midpoint = MID + $signed({3'd0, 9'(last_pixel[LOW +: DEPTH] & 9'((1 << level) - 1))});
    assign base = recon_midpoint[c] ? midpoint : prediction;
    assign reconstructed = limit(base + dequantized, 12'sd0, TOP);
    assign recon_value[LOW +: DEPTH] = DEPTH'(reconstructed);
  end

  // choose the reconstructed pixel
  logic [25:0] value_now;

  always_comb begin
    if (!recon_history)
      value_now = recon_value;
    else if (phase == 3'd1)
      value_now = lookup_pixel;
    else if (phase == 3'd3)
      value_now = history_pixel_1;
    else
      value_now = history_pixel_2;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel[0] <= '0;
      pixel[1] <= '0;
      last_pixel <= '0;
    end else if (frame_start) begin
      last_pixel <= '0;
    end else begin
      if (at1)
        pixel[0] <= value_now;
      if (at3)
        pixel[1] <= value_now;
      if (at5 || (at3 && short_group))
        last_pixel <= value_now;
    end
  end

  // stage the next history insert
  // Each pixel is loaded in the phase before its insert, which keeps the
  // phase selection out of the compare and shift-enable path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_pixel <= '0;
      insert_match <= 1'b0;
    end else if (frame_start) begin
      insert_match <= 1'b0;
    end else if (advance && phase == 3'd3) begin
      insert_pixel <= pixel[0];
      insert_match <= recon_history;
    end else if (advance && phase == 3'd4) begin
      insert_pixel <= pixel[1];
      insert_match <= recon_history;
    end else if (at5) begin
      insert_pixel <= value_now;
      insert_match <= recon_history;
    end
  end

  assign pixel_strobe = at1 | at3 | at5;

  // line buffer slots
  // Each access is registered in the cycle before its slot, because sram_sp
  // captures it on the falling edge with no logic in between. Reads leave
  // in the first cycle of each odd phase. The pixel reconstructed in an odd
  // phase is written in the first cycle of the even phase after it.
  logic       read_next;
  logic       write_next;
  logic [8:0] write_address;

  assign read_next = !frame_start & advance & running & !phase[0];
  assign write_next = !frame_start & (at1 | at3 | (at5 & prep_active));
  assign write_address = recon_x + ((phase == 3'd1) ? 9'd0 : (phase == 3'd3) ? 9'd1 : 9'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lb_req <= 1'b0;
      lb_we <= 1'b0;
      lb_addr <= '0;
      lb_wdata <= '0;
    end else begin
      lb_req <= read_next | write_next;
      lb_we <= write_next;
      lb_addr <= write_next ? write_address : read_address;
      lb_wdata <= {6'd0, value_now};
    end
  end
  assign pixel_value = value_now;

  // report a history index that names an empty entry
  assign lookup_fault = recon_history & !lookup_above & !history_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      error <= 1'b0;
    else
      error <= (at1 | at2 | at3) & lookup_fault;
  end

endmodule
