// Panel formatter testbench

`timescale 1ns / 1ps

module panel_fmt_tb;
  import hydrangea_pkg::*;

  // short panel timing
  localparam int H_SYNC = 3;
  localparam int H_BACK = 6;
  localparam int H_ACTIVE = PANEL_H_ACTIVE;
  localparam int H_TOTAL = H_ACTIVE + 32;
  localparam int H_TOTAL_NEW = H_ACTIVE + 38;
  localparam int V_SYNC = 2;
  localparam int V_BACK = 3;
  localparam int V_ACTIVE = 4;
  localparam int V_TOTAL = 10;
  localparam int V_TOTAL_NEW = 12;
  localparam int LINE_BEATS = 2 * H_ACTIVE;

  // clocks
  logic clk_core = 1'b0;
  logic clk_panel = 1'b0;

  always #4.1665 clk_core = ~clk_core;
  always #10 clk_panel = ~clk_panel;

  // resets
  logic rst_core_n = 1'b0;
  logic rst_core_lane_n = 1'b0;
  logic rst_panel_n = 1'b0;
  logic rst_panel_lane_n = 1'b0;
  logic rst_panel_mem_n = 1'b0;

  // ports
  logic                   cfg_valid = 1'b0;
  logic [7:0]             cfg_addr = '0;
  logic [15:0]            cfg_data = '0;
  logic                   test_mode = 1'b0;
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0]       lane_ready;
  logic [LANES-1:0][15:0] lane_pixel;
  logic [LANES-1:0]       lane_sol;
  logic [LANES-1:0]       lane_sof;
  logic                   vsync_core;
  logic                   panel_clk_out;
  logic                   panel_de_out;
  logic                   panel_hsync_out;
  logic                   panel_vsync_out;
  logic [39:0]            panel_data_out;

  panel_fmt u_panel_fmt (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .rst_core_lane_n  (rst_core_lane_n),
    .test_mode        (test_mode),
    .scan_en          (1'b0),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .lane_valid       (lane_valid),
    .lane_ready       (lane_ready),
    .lane_pixel       (lane_pixel),
    .lane_sol         (lane_sol),
    .lane_sof         (lane_sof),
    .vsync_core       (vsync_core),
    .clk_panel        (clk_panel),
    .rst_panel_n      (rst_panel_n),
    .rst_panel_lane_n (rst_panel_lane_n),
    .rst_panel_mem_n  (rst_panel_mem_n),
    .panel_clk_out    (panel_clk_out),
    .panel_de_out     (panel_de_out),
    .panel_hsync_out  (panel_hsync_out),
    .panel_vsync_out  (panel_vsync_out),
    .panel_data_out   (panel_data_out)
  );

  // run options
  bit inject = 1'b0;
  int errors = 0;

  // pixel of core frame f, lane k, row y, column x
  function automatic logic [15:0] pixel(input int f, input int k, input int y, input int x);
    return {2'(f), 2'(k), 3'(y), 9'(x)};
  endfunction

  // beat b of a lane line
  function automatic logic [9:0] beat(input int f, input int k, input int y, input int b);
    logic [9:0] value;
    for (int i = 0; i < 10; i++) begin
      int position;
      logic [15:0] word;
      position = 10 * b + i;
      word = (position / 16 < SLICE_WIDTH) ? pixel(f, k, y, position / 16) : 16'd0;
      value[9-i] = word[15 - position % 16];
    end
    return value;
  endfunction

  // core side: one frame per vsync_core while idle
  int  core_frame = -1;
  bit  core_busy = 1'b0;
  int  sent [LANES];
  int  pause_lane = -1;
  int  pause_at = 0;
  int  pause_cycles = 0;
  int  frames_started = 0;
  bit  core_reset = 1'b0;

  always @(posedge clk_core) begin
    if (core_reset) begin
      core_busy = 1'b0;
    end else if (vsync_core && !core_busy && rst_core_n) begin
      core_frame = core_frame + 1;
      core_busy = 1'b1;
      frames_started = frames_started + 1;
      for (int k = 0; k < LANES; k++)
        sent[k] = 0;
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_feed
    int gap = 0;

    always @(posedge clk_core) begin
      if (lane_valid[k] && lane_ready[k])
        sent[k] = sent[k] + 1;
      lane_valid[k] <= 1'b0;
      if (core_reset) begin
        gap = 0;
      end else if (k == pause_lane && sent[k] == pause_at && pause_cycles > 0) begin
        pause_cycles = pause_cycles - 1;
      end else if (k < SLICES && core_busy && sent[k] < V_ACTIVE * SLICE_WIDTH && !(lane_valid[k] && !lane_ready[k]) && gap == 0) begin
        lane_valid[k] <= 1'b1;
        lane_pixel[k] <= pixel(core_frame, k, sent[k] / SLICE_WIDTH, sent[k] % SLICE_WIDTH);
        lane_sol[k] <= (sent[k] % SLICE_WIDTH == 0);
        lane_sof[k] <= (sent[k] == 0);
        gap = 1;
      end else if (lane_valid[k] && !lane_ready[k]) begin
        lane_valid[k] <= 1'b1;
      end else begin
        gap = 0;
      end
    end
  end

  always @(posedge clk_core) begin
    bit done;
    done = 1'b1;
    for (int k = 0; k < SLICES; k++)
      if (sent[k] < V_ACTIVE * SLICE_WIDTH || lane_valid[k])
        done = 1'b0;
    if (core_busy && done)
      core_busy = 1'b0;
  end

  // panel side checker
  // Pins are sampled in the middle of each bit time: the even beat, DE and
  // syncs 5 ns after the rising edge, the odd beat 5 ns after the falling edge.
  int  column = -1;
  int  line = -1;
  int  hsync_width = 0;
  int  vsync_lines = 0;
  int  synced = 0;
  int  shown_frame = -1;
  int  shown_lines = 0;
  int  frames_whole = 0;
  int  frames_cut = 0;
  int  lines_cut = 0;
  bit  allow_cut = 1'b0;
  bit  cut = 1'b0;
  bit  line_shown = 1'b0;
  bit  line_dry = 1'b0;
  int  de_count = 0;
  int  reset_samples = 0;
  int  h_total = H_TOTAL;
  int  v_total = V_TOTAL;
  bit  timing_changing = 1'b0;
  bit  in_reset = 1'b0;
  logic prev_hsync = 1'b0;
  logic prev_vsync = 1'b0;
  logic [39:0] even_beats;
  logic [39:0] odd_beats;
  logic de;
  logic hsync;
  logic vsync;
  int  test_clocks = 0;
  int  test_data = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors < 12)
      $display("FAIL at %0t ns, line %0d clock %0d: %s", $time / 1000, line, column, message);
  endtask

  always @(posedge panel_clk_out) begin
    #5;
    in_reset = !rst_panel_n;
    even_beats = panel_data_out;
    de = panel_de_out;
    hsync = panel_hsync_out;
    vsync = panel_vsync_out;
    #10;
    odd_beats = panel_data_out;
    if (test_mode) begin
      // hold the even beat for the whole clock in test mode
      if (odd_beats !== even_beats)
        fail($sformatf("test mode: beats %h then %h in one clock", even_beats, odd_beats));
      test_clocks = test_clocks + 1;
      if (even_beats != 0)
        test_data = test_data + 1;
    end else if (!rst_panel_n) begin
      if (in_reset && (de || hsync || vsync || even_beats != 0 || odd_beats != 0))
        fail("outputs not low in panel reset");
      reset_samples = reset_samples + 1;
      line_shown = 1'b0;
      synced = 0;
      column = -1;
      line = -1;
    end else begin
      // follow the syncs
      if (hsync && !prev_hsync) begin
        if (synced > 1 && column + 1 != h_total && !timing_changing)
          fail($sformatf("line of %0d clocks", column + 1));
        column = 0;
        if (vsync && !prev_vsync) begin
          if (synced > 1 && line + 1 != v_total && !timing_changing)
            fail($sformatf("frame of %0d lines", line + 1));
          line = 0;
          synced = synced + 1;
          if (shown_frame >= 0 && shown_lines != 0)
            fail("frame left unfinished");
          shown_lines = 0;
          cut = 1'b0;
        end else if (line >= 0) begin
          line = line + 1;
        end
      end else if (column >= 0) begin
        column = column + 1;
      end
      if (vsync != prev_vsync && column != 0 && synced > 0)
        fail("vsync changed inside a line");
      if (synced > 0) begin
        if (hsync != (column < H_SYNC) && !(synced == 1 && line == 0))
          fail("hsync width");
        if (vsync != (line < V_SYNC))
          fail("vsync lines");
      end

      // check the data enable window and the beats
      if (de) begin
        int y;
        int b;
        y = line - V_BACK;
        b = 2 * (column - H_BACK);
        if (synced == 0 || y < 0 || y >= V_ACTIVE || column < H_BACK || column >= H_BACK + H_ACTIVE) begin
          fail("panel_de outside the active window");
        end else begin
          if (column == H_BACK) begin
            if (y == 0)
              shown_frame = int'(even_beats[9:8]);
            if (y != shown_lines)
              fail($sformatf("line %0d shown after %0d lines of its frame", y, shown_lines));
            line_shown = 1'b1;
            line_dry = 1'b0;
            de_count = 0;
          end else if (!line_shown) begin
            fail("panel_de rose inside a line");
          end
          de_count = de_count + 1;

          // a line that runs dry carries zero beats to its end
          begin
            logic [39:0] data_even;
            logic [39:0] data_odd;
            for (int k = 0; k < LANES; k++) begin
              data_even[10*k +: 10] = (k < SLICES) ? beat(shown_frame, k, y, b) : 10'd0;
              data_odd[10*k +: 10] = (k < SLICES) ? beat(shown_frame, k, y, b + 1) : 10'd0;
            end
            if (!line_dry && allow_cut && even_beats == 0 && odd_beats == 0 && (data_even != 0 || data_odd != 0))
              line_dry = 1'b1;
            if (line_dry) begin
              data_even = '0;
              data_odd = '0;
            end
            if (inject && y == 2 && b == 100)
              data_even[10] = ~data_even[10];
            for (int k = 0; k < LANES; k++) begin
              if (even_beats[10*k +: 10] !== data_even[10*k +: 10] || odd_beats[10*k +: 10] !== data_odd[10*k +: 10])
                fail($sformatf("lane %0d beats %0d: got %h %h, want %h %h", k, b, even_beats[10*k +: 10], odd_beats[10*k +: 10], data_even[10*k +: 10], data_odd[10*k +: 10]));
            end
          end
        end
      end else begin
        if (even_beats != 0 || odd_beats != 0)
          fail("data not zero with panel_de low");
        if (line_shown) begin
          if (de_count != H_ACTIVE)
            fail($sformatf("panel_de high for %0d clocks", de_count));
          if (line_dry) begin
            cut = 1'b1;
            frames_cut = frames_cut + 1;
            lines_cut = lines_cut + 1;
            shown_lines = 0;
            shown_frame = -1;
          end else begin
            shown_lines = shown_lines + 1;
            if (shown_lines == V_ACTIVE) begin
              frames_whole = frames_whole + 1;
              shown_lines = 0;
            end
          end
          line_shown = 1'b0;
          line_dry = 1'b0;
        end else if (column == H_BACK && line - V_BACK > 0 && line - V_BACK < V_ACTIVE && shown_lines != 0 && !cut) begin
          if (allow_cut) begin
            cut = 1'b1;
            frames_cut = frames_cut + 1;
            shown_lines = 0;
          end else begin
            fail("line skipped inside a shown frame");
          end
        end
      end
      prev_hsync = hsync;
      prev_vsync = vsync;
    end
  end

  // vsync_core is one core cycle long
  logic vsync_core_last = 1'b0;
  int   vsync_pulses = 0;

  always @(posedge clk_core) begin
    if (vsync_core && vsync_core_last)
      fail("vsync_core longer than one cycle");
    if (vsync_core)
      vsync_pulses = vsync_pulses + 1;
    vsync_core_last = vsync_core;
  end

  // configuration copy
  // The core copies a committed set only in the cycles after vsync_core.
  task automatic write_timing(input int line_clocks, input int frame_lines);
    int values [8];
    values = '{H_SYNC, H_BACK, H_ACTIVE, line_clocks, V_SYNC, V_BACK, V_ACTIVE, frame_lines};
    @(posedge clk_core);
    while (!vsync_core)
      @(posedge clk_core);
    @(posedge clk_core);
    for (int a = 0; a < CFG_REGS; a++) begin
      cfg_valid <= 1'b1;
      cfg_addr <= 8'(a);
      cfg_data <= (a >= 8'h68) ? 16'(values[a - 8'h68]) : 16'hffff;
      @(posedge clk_core);
    end
    cfg_valid <= 1'b0;
  endtask

  task automatic expect_whole(input int first_count, input string phase);
    if (frames_whole - first_count < 2)
      fail($sformatf("%s: only %0d whole frames shown", phase, frames_whole - first_count));
    $display("%s: %0d whole frames, %0d cut (%0d inside a line, panel_de held to the end), %0d core frames, %0d vsync_core pulses, %0d errors so far",
             phase, frames_whole - first_count, frames_cut, lines_cut, frames_started, vsync_pulses, errors);
  endtask

  initial begin
    int first_count;
    inject = $test$plusargs("inject");
    $display("panel_fmt_tb%s", inject ? ": one expected beat wrong on purpose" : "");
    for (int k = 0; k < LANES; k++)
      sent[k] = 0;
    lane_valid = '0;

    // start on the reset timing, copy the short set at the first vsync
    // and restart the panel on it
    #100;
    rst_core_n = 1'b1;
    rst_core_lane_n = 1'b1;
    rst_panel_mem_n = 1'b1;
    rst_panel_n = 1'b1;
    rst_panel_lane_n = 1'b1;
    allow_cut = 1'b1;
    timing_changing = 1'b1;
    write_timing(H_TOTAL, V_TOTAL);
    #2000;
    rst_panel_n = 1'b0;
    rst_panel_lane_n = 1'b0;
    rst_core_lane_n = 1'b0;
    #200;
    rst_panel_n = 1'b1;
    rst_panel_lane_n = 1'b1;
    rst_core_lane_n = 1'b1;
    shown_lines = 0;
    shown_frame = -1;
    #(V_TOTAL * H_TOTAL * 20);
    allow_cut = 1'b0;
    timing_changing = 1'b0;

    // normal frames
    first_count = frames_whole;
    #(5 * V_TOTAL * H_TOTAL * 20);
    expect_whole(first_count, "start");

    // underflow on lane 2 in mid-frame
    wait (core_busy == 1'b0);
    allow_cut = 1'b1;
    pause_lane = 2;
    pause_at = 2 * SLICE_WIDTH + 100;
    pause_cycles = 3000;
    wait (core_busy == 1'b1);
    wait (core_busy == 1'b0);
    #(V_TOTAL * H_TOTAL * 20);
    allow_cut = 1'b0;
    if (lines_cut == 0)
      fail("underflow did not cut a line");
    first_count = frames_whole;
    #(5 * V_TOTAL * H_TOTAL * 20);
    expect_whole(first_count, "after underflow");

    // panel restart in mid-frame
    #(V_TOTAL * H_TOTAL * 10 + 3000);
    allow_cut = 1'b1;
    rst_panel_n = 1'b0;
    rst_panel_lane_n = 1'b0;
    rst_core_lane_n = 1'b0;
    #1000;
    rst_panel_n = 1'b1;
    rst_panel_lane_n = 1'b1;
    rst_core_lane_n = 1'b1;
    shown_lines = 0;
    shown_frame = -1;
    #(2 * V_TOTAL * H_TOTAL * 20);
    allow_cut = 1'b0;
    first_count = frames_whole;
    #(5 * V_TOTAL * H_TOTAL * 20);
    expect_whole(first_count, "after panel reset");
    if (reset_samples < 40)
      fail($sformatf("panel_clk ran for only %0d cycles in panel reset", reset_samples));

    // core restart inside a shown line
    // The lane resets assert at clock edges, the panel side first, as the
    // clock and reset unit drives them.
    wait (core_busy == 1'b0);
    wait (core_busy == 1'b1);
    allow_cut = 1'b1;
    first_count = lines_cut;
    wait (panel_de_out == 1'b1 && line - V_BACK == 1);
    repeat (150) @(posedge clk_panel);
    #1 rst_panel_lane_n = 1'b0;
    repeat (3) @(posedge clk_core);
    #1 rst_core_lane_n = 1'b0;
    core_reset = 1'b1;
    repeat (10) @(posedge clk_panel);
    #1 rst_panel_lane_n = 1'b1;
    repeat (3) @(posedge clk_core);
    #1 rst_core_lane_n = 1'b1;
    core_reset = 1'b0;
    #(2 * V_TOTAL * H_TOTAL * 20);
    allow_cut = 1'b0;
    if (lines_cut == first_count)
      fail("core restart did not stop the feed of a line");
    first_count = frames_whole;
    #(5 * V_TOTAL * H_TOTAL * 20);
    expect_whole(first_count, "after core restart");

    // new line and frame lengths in mid-frame
    #(V_TOTAL * H_TOTAL * 7 + 1234);
    timing_changing = 1'b1;
    allow_cut = 1'b1;
    write_timing(H_TOTAL_NEW, V_TOTAL_NEW);
    #(3 * V_TOTAL_NEW * H_TOTAL_NEW * 20);
    h_total = H_TOTAL_NEW;
    v_total = V_TOTAL_NEW;
    timing_changing = 1'b0;
    allow_cut = 1'b0;
    first_count = frames_whole;
    #(5 * V_TOTAL_NEW * H_TOTAL_NEW * 20);
    expect_whole(first_count, "after timing change");

    // test mode to the end, from a falling edge so that no clock is split
    @(negedge panel_clk_out);
    test_mode = 1'b1;
    #(2 * V_TOTAL_NEW * H_TOTAL_NEW * 20);
    if (test_clocks < V_TOTAL_NEW * H_TOTAL_NEW || test_data == 0)
      fail($sformatf("test mode: %0d clocks, %0d with data", test_clocks, test_data));
    $display("test mode: %0d clocks, %0d with data, %0d errors so far", test_clocks, test_data, errors);

    if (errors == 0)
      $display("PASS panel_fmt_tb");
    else
      $display("FAIL panel_fmt_tb: %0d errors", errors);
    $finish;
  end

endmodule
