// Host link receiver and reset control bench

`timescale 1ns/1ps

module host_rx_tb;

  // clocks
  logic host_clk = 1'b0;
  logic clk_core_pin = 1'b0;
  logic clk_panel_pin = 1'b0;

  always #5.0 host_clk = ~host_clk;
  always #4.1665 clk_core_pin = ~clk_core_pin;
  always #10.0 clk_panel_pin = ~clk_panel_pin;

  // pins
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        bist_start = 1'b0;
  logic        host_valid = 1'b0;
  logic [19:0] host_data = '0;
  logic        host_credit;
  logic        host_credit_clk;

  // clocks and resets
  logic clk_core;
  logic clk_host;
  logic clk_panel;
  logic rst_core_n;
  logic rst_core_mem_n;
  logic rst_core_lane_n;
  logic rst_host_n;
  logic rst_link_n;
  logic rst_core_link_n;
  logic rst_panel_n;
  logic rst_panel_lane_n;
  logic bist_mode;
  logic scan_enable;
  logic restart_core = 1'b0;
  logic restart_panel = 1'b0;

  clk_rst u_clk_rst (
    .clk_core_in      (clk_core_pin),
    .host_clk_in      (host_clk),
    .clk_panel_in     (clk_panel_pin),
    .rst_in_n         (rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .bist_start       (bist_start),
    .restart_core     (restart_core),
    .restart_panel    (restart_panel),
    .clk_core         (clk_core),
    .clk_host         (clk_host),
    .clk_panel        (clk_panel),
    .rst_core_n       (rst_core_n),
    .rst_core_mem_n   (rst_core_mem_n),
    .rst_core_lane_n  (rst_core_lane_n),
    .rst_host_n       (rst_host_n),
    .rst_link_n       (rst_link_n),
    .rst_core_link_n  (rst_core_link_n),
    .rst_panel_n      (rst_panel_n),
    .rst_panel_lane_n (rst_panel_lane_n),
    .bist_mode        (bist_mode),
    .scan_enable      (scan_enable)
  );

  // DUT
  logic        word_valid;
  logic [19:0] word_data;
  logic        word_ready = 1'b1;
  logic        code_valid = 1'b0;
  logic [2:0]  code = '0;
  logic        code_ready;
  logic        link_error;

  host_rx u_host_rx (
    .clk_host        (clk_host),
    .rst_host_n      (rst_host_n),
    .rst_link_n      (rst_link_n),
    .host_valid      (host_valid),
    .host_data       (host_data),
    .host_credit     (host_credit),
    .host_credit_clk (host_credit_clk),
    .clk_core        (clk_core),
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

  int errors = 0;

  task automatic check(bit condition, string what);
    if (!condition) begin
      $display("  ERROR %s", what);
      errors++;
    end
  endtask

  // host word source
  // Words carry a running number, so drops show as gaps.
  int sent = 0;
  bit sending = 0;

  always @(posedge host_clk) begin
    #1;
    if (sending) begin
      host_valid <= 1'b1;
      host_data <= 20'(sent);
      sent++;
    end else begin
      host_valid <= 1'b0;
    end
  end

  // core word sink
  int received = 0;
  int last_word = -1;
  int gaps = 0;

  always @(posedge clk_core) begin
    if (word_valid && word_ready) begin
      if (int'(word_data) <= last_word) begin
        $display("  ERROR word %0d after %0d", word_data, last_word);
        errors++;
      end
      if (int'(word_data) != last_word + 1)
        gaps++;
      last_word = int'(word_data);
      received++;
    end
    #0.5;
    word_ready <= ($urandom_range(7) != 0);
  end

  // core code source
  int code_queue [$];

  always @(posedge clk_core) begin
    if (code_valid && code_ready)
      void'(code_queue.pop_front());
    #0.5;
    code_valid <= (code_queue.size() != 0) && rst_core_n;
    code <= (code_queue.size() != 0) ? 3'(code_queue[0]) : 3'd0;
  end

  // credit frame decoder
  // Each frame is checked bit by bit on the forwarded clock, so a cut or
  // stretched frame shows as a wrong code or a missing one.
  int frames [$];
  int frame_bits = 0;
  int frame_value = 0;
  bit frame_started = 0;

  always @(posedge host_credit_clk) begin
    if (frame_bits == 0) begin
      if (host_credit === 1'b1) begin
        frame_bits = 1;
        frame_value = 0;
        frame_started = 1;
      end else if (host_credit !== 1'b0 && rst_n) begin
        $display("  ERROR host_credit unknown");
        errors++;
      end
    end else begin
      frame_value = (frame_value << 1) | host_credit;
      frame_bits++;
      if (frame_bits == 4) begin
        frames.push_back(frame_value);
        frame_bits = 0;
      end
    end
  end

  // reset edges
  // Every reset that reaches a FIFO side from another domain must change
  // only at an edge of its own clock, except that rst_n may assert some of
  // them at once. A write side must enter reset after its read side, and the
  // sender must take no code from a read side in reset.
  bit      watch_resets = 1'b1;
  realtime host_edge = -1.0;
  realtime core_edge = -1.0;
  realtime panel_edge = -1.0;
  int      reset_faults = 0;

  always @(posedge clk_host) host_edge = $realtime;
  always @(posedge clk_core) core_edge = $realtime;
  always @(posedge clk_panel) panel_edge = $realtime;

  task automatic reset_fault(string what);
    reset_faults++;
    if (reset_faults <= 4) begin
      $display("  ERROR %s at %0t", what, $realtime);
      errors++;
    end
  endtask

  always @(rst_link_n) begin
    #0.001;
    if (watch_resets && $realtime - host_edge > 0.002)
      reset_fault("link reset changed between host clock edges");
  end

  always @(rst_core_link_n) begin
    #0.001;
    if (watch_resets && $realtime - core_edge > 0.002)
      reset_fault("credit FIFO write reset changed between core clock edges");
  end

  always @(rst_panel_lane_n) begin
    #0.001;
    if (watch_resets && rst_n && $realtime - panel_edge > 0.002)
      reset_fault("panel lane reset changed between panel clock edges");
  end

  always @(rst_panel_n) begin
    #0.001;
    if (watch_resets && rst_n && $realtime - panel_edge > 0.002)
      reset_fault("panel reset changed between panel clock edges");
  end

  always @(negedge rst_core_link_n) begin
    if (watch_resets && rst_link_n !== 1'b0)
      reset_fault("credit FIFO write side reset before its read side");
  end

  always @(negedge rst_core_lane_n) begin
    if (watch_resets && rst_n && rst_panel_lane_n !== 1'b0)
      reset_fault("lane FIFO core side reset before its panel side");
  end

  always @(negedge rst_link_n) begin
    if (watch_resets && rst_core_n !== 1'b0)
      reset_fault("host word FIFO write side reset before its read side");
  end

  always @(posedge clk_host) begin
    if (watch_resets && u_host_rx.u_credit_tx.code_take && rst_link_n !== 1'b1)
      reset_fault("credit code taken from a FIFO side in reset");
  end

  // reset length monitor
  int core_reset_cycles = 0;
  int core_reset_last = 0;

  always @(posedge clk_core_pin) begin
    if (!rst_core_n) begin
      core_reset_cycles++;
    end else if (core_reset_cycles != 0) begin
      core_reset_last = core_reset_cycles;
      core_reset_cycles = 0;
    end
  end

  function automatic string frame_list();
    string text = "";
    foreach (frames[i])
      text = {text, $sformatf(" %0d", frames[i])};
    return text;
  endfunction

  task automatic pulse_restart(bit core, bit panel);
    @(posedge clk_core);
    #0.5;
    restart_core = core;
    restart_panel = panel;
    @(posedge clk_core);
    #0.5;
    restart_core = 1'b0;
    restart_panel = 1'b0;
  endtask

  task automatic wait_link();
    wait (rst_link_n === 1'b1);
    repeat (4) @(posedge host_clk);
  endtask

  // test sequence
  initial begin

    #3 rst_n = 1'b0;
    #100 rst_n = 1'b1;

    $display("host_rx: words in order after reset");
    wait_link();
    check(link_error == 1'b0, "link error after reset");
    sending = 1;
    repeat (300) @(posedge host_clk);
    sending = 0;
    repeat (40) @(posedge clk_core);
    check(received == sent && gaps == 0, $sformatf("sent %0d received %0d gaps %0d", sent, received, gaps));

    $display("host_rx: credit frames back to back");
    code_queue = '{7, 0, 1, 2, 3, 4, 0, 3};
    repeat (60) @(posedge host_clk);
    check(frame_list() == " 7 0 1 2 3 4 0 3", {"frames", frame_list()});

    $display("host_rx: words dropped during a core restart");
    sending = 1;
    repeat (50) @(posedge host_clk);
    pulse_restart(1, 0);
    repeat (14) @(posedge clk_core);
    check(rst_core_n == 1'b0 && rst_link_n == 1'b0 && rst_core_link_n == 1'b0, "restart did not reset the core and link");
    check(rst_panel_n == 1'b1, "core restart reset the panel timing");
    check(rst_panel_lane_n == 1'b0 && rst_core_lane_n == 1'b0, "core restart kept the lanes");
    wait (rst_core_n === 1'b1);
    repeat (10) @(posedge clk_core);
    check(core_reset_last >= 16, $sformatf("core restart held for %0d cycles", core_reset_last));
    check(link_error == 1'b1, "no link error for words dropped during a restart");
    wait_link();
    repeat (50) @(posedge host_clk);
    sending = 0;
    repeat (40) @(posedge clk_core);
    check(gaps == 1 && received < sent, $sformatf("sent %0d received %0d gaps %0d", sent, received, gaps));

    $display("host_rx: a restart clears older link errors");
    pulse_restart(1, 0);
    wait (rst_core_n === 1'b0);
    wait (rst_core_n === 1'b1);
    repeat (10) @(posedge clk_core);
    check(link_error == 1'b0, "link error kept through a quiet restart");

    $display("host_rx: frame in flight finishes through a core restart, and a queued code may follow it only before the link reset");
    wait_link();
    frames = {};
    code_queue = '{5, 1, 2};
    frame_started = 0;
    wait (frame_started == 1'b1);
    pulse_restart(1, 0);
    repeat (40) @(posedge host_clk);
    check(frames.size() >= 1 && frames.size() <= 2 && frames[0] == 5 && (frames.size() == 1 || frames[1] == 1), {"frames", frame_list()});
    code_queue = {};

    $display("host_rx: frame in flight finishes through rst_n");
    wait_link();
    frames = {};
    frame_started = 0;
    code_queue = '{6, 1};
    wait (frame_started == 1'b1);
    #1 rst_n = 1'b0;
    #100 rst_n = 1'b1;
    repeat (40) @(posedge host_clk);
    check(frames.size() == 1 && frames[0] == 6, {"frames", frame_list()});
    code_queue = {};

    $display("host_rx: panel restart");
    wait_link();
    pulse_restart(0, 1);
    repeat (12) @(posedge clk_core);
    check(rst_panel_n == 1'b0 && rst_panel_lane_n == 1'b0 && rst_core_lane_n == 1'b0, "panel restart missed a reset");
    check(rst_core_n == 1'b1 && rst_link_n == 1'b1, "panel restart reset the core");
    wait (rst_panel_n === 1'b1);

    $display("host_rx: BIST holds the core in reset");
    bist_start = 1'b1;
    repeat (6) @(posedge clk_core);
    check(rst_core_n == 1'b0 && rst_core_mem_n == 1'b1 && bist_mode == 1'b1, "BIST reset wrong");
    bist_start = 1'b0;
    repeat (6) @(posedge clk_core);
    check(rst_core_n == 1'b1, "core still in reset after BIST");

    $display("host_rx: no frame from a restart while the sender idles");
    for (int phase = 0; phase < 20; phase++) begin
      wait_link();
      frames = {};
      code_queue = '{3};
      repeat (20) @(posedge host_clk);
      #(0.5 * phase);
      restart_core = 1'b1;
      @(posedge clk_core);
      #0.5 restart_core = 1'b0;
      repeat (60) @(posedge host_clk);
      check(frames.size() == 1 && frames[0] == 3, $sformatf("phase %0d: frames%s", phase, frame_list()));
    end
    $display("host_rx: %0d reset edge faults", reset_faults);
    watch_resets = 1'b0;

    $display("host_rx: scan enable held low outside test mode");
    scan_en = 1'b1;
    repeat (3) @(posedge clk_core);
    #1 check(scan_enable == 1'b0, "scan enable outside test mode");
    scan_en = 1'b0;

    $display("host_rx: restarts and BIST gated in test mode");
    test_mode = 1'b1;
    repeat (4) @(posedge clk_core);

    $display("host_rx: scan enable follows the pin one core clock later in test mode");
    @(negedge clk_core);
    scan_en = 1'b1;
    #1 check(scan_enable == 1'b0, "scan enable rose before the clock edge");
    @(posedge clk_core);
    #1 check(scan_enable == 1'b1, "scan enable did not rise at the clock edge");
    @(negedge clk_core);
    scan_en = 1'b0;
    #1 check(scan_enable == 1'b1, "scan enable fell before the clock edge");
    @(posedge clk_core);
    #1 check(scan_enable == 1'b0, "scan enable did not fall at the clock edge");
    pulse_restart(1, 1);
    bist_start = 1'b1;
    repeat (30) @(posedge clk_core);
    check(rst_core_n == 1'b1 && rst_panel_n == 1'b1 && rst_core_lane_n == 1'b1 && rst_link_n == 1'b1 && rst_core_link_n == 1'b1, "reset during test mode");
    #1 rst_n = 1'b0;
    #1;
    check(rst_core_n == 1'b0 && rst_host_n == 1'b0 && rst_panel_lane_n == 1'b0 && rst_link_n == 1'b0 && rst_core_link_n == 1'b0, "rst_n not passed straight in test mode");
    rst_n = 1'b1;
    bist_start = 1'b0;
    test_mode = 1'b0;

    if (errors == 0)
      $display("UNIT PASS host_rx_tb");
    else
      $display("UNIT FAIL host_rx_tb: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #200us;
    $display("UNIT FAIL host_rx_tb: watchdog");
    $finish;
  end

endmodule
