// Demultiplexer and rate buffer bench

`timescale 1ns/1ps

module demux_tb;

  import hydrangea_pkg::*;
  import config_defaults_pkg::*;

  // clock and resets
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic mem_rst_n = 1'b0;

  always #4.1665 clk = ~clk;

  // word source
  logic        word_valid = 1'b0;
  logic [19:0] word_data = '0;
  logic        word_ready;
  logic [19:0] word_queue [$];
  int          gap_percent = 30;

  always @(posedge clk) begin
    if (word_valid && word_ready)
      void'(word_queue.pop_front());
    #0.5;
    if (word_queue.size() != 0 && ($urandom_range(99) >= gap_percent)) begin
      word_valid <= 1'b1;
      word_data <= word_queue[0];
    end else begin
      word_valid <= 1'b0;
    end
  end

  // DUT
  logic [SLICES-1:0] chunk_start;
  logic [SLICES-1:0] slot_free;
  logic [SLICES-1:0] chunk_held;
  logic [SLICES-1:0] write_valid;
  logic [63:0]       write_data;
  logic [SLICES-1:0] write_ready;
  logic [SLICES-1:0] credit_return;
  logic              code_valid;
  logic [2:0]        code;
  logic              code_ready;
  logic              cfg_valid;
  logic [7:0]        cfg_addr;
  logic [15:0]       cfg_data;
  logic              vsync = 1'b0;
  logic [SLICES-1:0] frame_done;
  logic [SLICES-1:0] engine_busy = '0;
  logic [SLICES-1:0] hold_busy = '0;
  int                busy_cycles [SLICES];

  assign frame_done = ~engine_busy & ~hold_busy;
  logic              frame_start;
  logic              frame_active;
  logic              packet_error;
  logic              restart_core;
  logic              restart_panel;
  bist_bus_t         bist;

  assign bist = '0;

  pkt_demux u_pkt_demux (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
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
    .vsync         (vsync),
    .frame_done    (frame_done),
    .frame_start   (frame_start),
    .frame_active  (frame_active),
    .packet_error  (packet_error),
    .restart_core  (restart_core),
    .restart_panel (restart_panel)
  );

  // rate buffers and engine readers
  logic [63:0] expected [SLICES][8192];
  int          expected_head [SLICES];
  int          expected_tail [SLICES];
  logic        reader_enable [SLICES];
  int          words_read [SLICES];
  int          errors = 0;
  int          port_ties = 0;

  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    logic        rb_valid;
    logic [63:0] rb_data;
    logic        rb_ready = 1'b0;
    logic        bist_fail;

    rate_buffer u_rate_buffer (
      .clk           (clk),
      .rst_n         (rst_n),
      .mem_rst_n     (mem_rst_n),
      .scan_en       (1'b0),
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
      .bist_fail     (bist_fail)
    );

    // count port ties, where a read goes first and a write waits
    always @(posedge clk) begin
      if (u_rate_buffer.read_go && u_rate_buffer.hold_valid && !u_rate_buffer.write_presented)
        port_ties++;
    end

    always @(posedge clk) begin
      if (rb_valid && rb_ready) begin
        if (expected_head[k] == expected_tail[k]) begin
          $display("  ERROR slice %0d: unexpected word %h", k, rb_data);
          errors++;
        end else begin
          if (rb_data !== expected[k][expected_head[k]]) begin
            $display("  ERROR slice %0d word %0d: got %h expected %h", k, words_read[k], rb_data, expected[k][expected_head[k]]);
            errors++;
          end
          expected_head[k]++;
        end
        words_read[k]++;
      end
      #0.5;
      rb_ready <= reader_enable[k] && ($urandom_range(3) == 0);
    end
  end

  // credit code sink
  int codes [$];

  always @(posedge clk) begin
    if (rst_n && code_valid && code_ready)
      codes.push_back(code);
    #0.5;
    code_ready <= ($urandom_range(3) != 0);
  end

  // monitors
  int          error_pulses = 0;
  int          core_restarts = 0;
  int          panel_restarts = 0;
  int          frame_starts = 0;
  logic [15:0] cfg_seen [CFG_REGS];
  int          cfg_writes = 0;
  int          cfg_last_write_time = 0;
  int          frame_start_time = 0;
  int          cycle = 0;

  int taken_words = 0;
  int first_take = 0;
  int last_take = 0;

  always @(posedge clk) begin
    cycle++;
    if (word_valid && word_ready) begin
      taken_words++;
      last_take = cycle;
    end
    if (packet_error)
      error_pulses++;
    if (restart_core)
      core_restarts++;
    if (restart_panel)
      panel_restarts++;
    if (frame_start) begin
      frame_starts++;
      frame_start_time = cycle;
    end
    if (cfg_valid) begin
      if (cfg_addr != 8'(cfg_writes % CFG_REGS)) begin
        $display("  ERROR configuration write %0d went to 0x%02h", cfg_writes, cfg_addr);
        errors++;
      end
      cfg_seen[cfg_addr] = cfg_data;
      cfg_writes++;
      cfg_last_write_time = cycle;
    end
  end

  // engine frame model
  for (genvar k = 0; k < SLICES; k++) begin : g_engine
    always @(posedge clk) begin
      if (frame_start) begin
        #0.5;
        engine_busy[k] = 1'b1;
        repeat (busy_cycles[k]) @(posedge clk);
        #0.5;
        engine_busy[k] = 1'b0;
      end
    end
  end

  // packet helpers
  function automatic logic [19:0] header(logic [3:0] kind, logic [7:0] count, logic [7:0] target);
    return {kind, count, target};
  endfunction

  task automatic send_chunk(int slice, bit expect_kept);
    logic [CHUNK_LINK_WORDS*20-1:0] bits;
    logic [63:0] word;
    bits = '0;
    for (int w = 0; w < CHUNK_WORDS; w++) begin
      word = {$urandom, $urandom};
      bits[CHUNK_LINK_WORDS * 20 - 1 - 64 * w -: 64] = word;
      if (expect_kept) begin
        expected[slice][expected_tail[slice]] = word;
        expected_tail[slice]++;
      end
    end
    word_queue.push_back(header(PKT_CHUNK, 8'd0, 8'(slice)));
    for (int i = 0; i < CHUNK_LINK_WORDS; i++)
      word_queue.push_back(bits[CHUNK_LINK_WORDS * 20 - 1 - 20 * i -: 20]);
  endtask

  logic [15:0] config_values [16];

  task automatic send_config(int address, int count);
    word_queue.push_back(header(PKT_CONFIG, 8'(count), 8'(address)));
    for (int i = 0; i < count; i++)
      word_queue.push_back({4'hf, config_values[i]});
  endtask

  task automatic drain();
    int idle = 0;
    while (idle < 400) begin
      @(posedge clk);
      idle = (word_queue.size() == 0) ? idle + 1 : 0;
    end
  endtask

  function automatic bit all_read();
    for (int k = 0; k < SLICES; k++)
      if (expected_head[k] != expected_tail[k])
        return 0;
    return 1;
  endfunction

  task automatic wait_read();
    int guard = 0;
    while (guard < 200000 && !all_read()) begin
      @(posedge clk);
      guard++;
    end
    repeat (50) @(posedge clk);
  endtask

  task automatic check(bit condition, string what);
    if (!condition) begin
      $display("  ERROR %s", what);
      errors++;
    end
  endtask

  task automatic pulse_vsync();
    @(posedge clk);
    #0.5;
    vsync = 1'b1;
    @(posedge clk);
    #0.5;
    vsync = 1'b0;
  endtask

  function automatic logic [15:0] kept(int address, logic [15:0] value);
    return value & 16'((1 << cfg_width(address)) - 1);
  endfunction

  function automatic int count_code(int value);
    int n = 0;
    foreach (codes[i])
      if (codes[i] == value)
        n++;
    return n;
  endfunction

  // test sequence
  initial begin
    logic [15:0] model [CFG_REGS];
    int errors_before;
    int taken_before;
    int credits_before [SLICES];
    int starts_before;
    int writes_before;

    for (int k = 0; k < SLICES; k++) begin
      reader_enable[k] = 1'b1;
      words_read[k] = 0;
      expected_head[k] = 0;
      expected_tail[k] = 0;
      busy_cycles[k] = 300 + 40 * k;
    end
    foreach (model[r])
      model[r] = cfg_reset(r) & 16'((1 << cfg_width(r)) - 1);

    mem_rst_n = 1'b1;
    rst_n = 1'b1;
    #3;
    mem_rst_n = 1'b0;
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #1 mem_rst_n = 1'b1;
    rst_n = 1'b1;

    $display("demux: link ready and initial credits");
    repeat (200) @(posedge clk);
    check(codes.size() == 1 + SLICES * CREDITS, $sformatf("%0d codes after reset", codes.size()));
    check(codes[0] == CREDIT_LINK_READY, "first code is not link ready");
    for (int k = 0; k < SLICES; k++)
      check(count_code(k) == CREDITS, $sformatf("slice %0d got %0d credits", k, count_code(k)));

    $display("demux: no frame before the first commit");
    pulse_vsync();
    repeat (20) @(posedge clk);
    check(frame_starts == 0, "frame started without a committed set");

    $display("demux: three chunks per slice");
    for (int c = 0; c < 3; c++)
      for (int k = 0; k < SLICES; k++)
        send_chunk(k, 1);
    drain();
    wait_read();
    for (int k = 0; k < SLICES; k++) begin
      check(words_read[k] == 3 * CHUNK_WORDS, $sformatf("slice %0d read %0d words", k, words_read[k]));
      check(count_code(k) == CREDITS + 3, $sformatf("slice %0d credits %0d after three chunks", k, count_code(k)));
    end
    check(error_pulses == 0, "error on good chunks");

    $display("demux: sustained rate with words on every cycle");
    gap_percent = 0;
    taken_words = 0;
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < SLICES; k++)
        send_chunk(k, 1);
    wait (word_valid === 1'b1);
    first_take = cycle;
    drain();
    wait_read();
    $display("demux: %0d words in %0d cycles", taken_words, last_take - first_take + 1);
    check(taken_words * 100 >= 95 * (last_take - first_take + 1), "demultiplexer slower than 0.95 words a cycle");
    $display("demux: %0d port ties so far", port_ties);
    check(port_ties != 0, "no read and write met on a rate buffer port");
    gap_percent = 30;

    $display("demux: chunk without credit");
    reader_enable[0] = 1'b0;
    for (int c = 0; c < CREDITS; c++)
      send_chunk(0, 1);
    drain();
    check(slot_free[0] == 1'b0, "slot still free with a full buffer");
    send_chunk(0, 0);
    drain();
    check(error_pulses == 1, "chunk without credit not flagged");
    send_chunk(1, 1);
    drain();
    reader_enable[0] = 1'b1;
    wait_read();
    check(words_read[0] == (7 + CREDITS) * CHUNK_WORDS, $sformatf("slice 0 read %0d words", words_read[0]));
    check(count_code(0) == 2 * CREDITS + 7, "credits after a full buffer");

    $display("demux: malformed headers");
    errors_before = error_pulses;
    word_queue.push_back(header(4'h5, 8'd0, 8'd0));
    word_queue.push_back(header(4'hf, 8'd3, 8'd1));
    word_queue.push_back(header(PKT_CHUNK, 8'd1, 8'd0));
    word_queue.push_back(header(PKT_NOP, 8'd0, 8'd0));
    word_queue.push_back(header(PKT_CHUNK, 8'd0, 8'(SLICES)));
    word_queue.push_back(header(PKT_CONFIG, 8'd0, 8'h10));
    word_queue.push_back(header(PKT_CONFIG, 8'd2, 8'h6f));
    word_queue.push_back(header(PKT_RESTART, 8'd0, 8'd0));
    word_queue.push_back(header(PKT_RESTART, 8'd0, 8'd5));
    send_chunk(2, 1);
    drain();
    wait_read();
    check(error_pulses - errors_before == 8, $sformatf("%0d errors for 8 malformed headers", error_pulses - errors_before));
    check(core_restarts == 0 && panel_restarts == 0, "restart from a malformed header");

    $display("demux: configuration, commit and frame start");
    config_values[0] = 16'h1234;
    config_values[1] = 16'h00ab;
    config_values[2] = 16'h0042;
    send_config(8'h60, 3);
    model[8'h60] = kept(8'h60, 16'h0034);
    model[8'h61] = kept(8'h61, 16'h00ab);
    model[8'h62] = kept(8'h62, 16'h0042);
    config_values[0] = 16'hbeef;
    config_values[1] = 16'hcafe;
    send_config(8'h10, 2);
    model[8'h10] = kept(8'h10, 16'hbeef);
    model[8'h11] = kept(8'h11, 16'hcafe);
    config_values[0] = 16'd360;
    send_config(8'h6b, 1);
    config_values[0] = 16'h9999;
    config_values[1] = 16'h8888;
    send_config(8'h5e, 2);
    model[8'h6b] = kept(8'h6b, 16'd360);
    word_queue.push_back(header(PKT_COMMIT, 8'd0, 8'd0));
    errors_before = error_pulses;
    config_values[0] = 16'h7777;
    send_config(8'h20, 1);
    word_queue.push_back(header(PKT_COMMIT, 8'd0, 8'd0));
    drain();
    check(error_pulses - errors_before == 1, "configuration while a commit is pending not flagged");
    taken_before = count_code(CREDIT_COMMIT_TAKEN);
    hold_busy = 4'b0100;
    pulse_vsync();
    repeat (200) @(posedge clk);
    check(cfg_writes == 0 && frame_starts == 0, "frame started while decoding");
    hold_busy = '0;
    pulse_vsync();
    repeat (150) @(posedge clk);
    check(cfg_writes == CFG_REGS, $sformatf("%0d configuration writes", cfg_writes));
    foreach (model[r])
      check(cfg_seen[r] === model[r], $sformatf("register 0x%02h copied as %h, expected %h", r, cfg_seen[r], model[r]));
    check(count_code(CREDIT_COMMIT_TAKEN) == taken_before + 1, "commit taken not sent once");
    check(frame_starts == 0, "frame started at the copy of a new panel timing");

    $display("demux: new panel timing decoded from the next vsync with a chunk");
    pulse_vsync();
    repeat (20) @(posedge clk);
    check(frame_starts == 0, "frame started with no chunk held");
    for (int k = 0; k < SLICES; k++)
      reader_enable[k] = 1'b0;
    for (int k = 0; k < SLICES; k++)
      send_chunk(k, 1);
    drain();
    check(chunk_held == '1, "chunks not reported as held");
    pulse_vsync();
    repeat (4) @(posedge clk);
    check(frame_starts == 1, "no frame start with chunks held");
    check(cfg_writes == CFG_REGS, "set copied again");
    check(frame_active == 1'b1, "frame not active");

    $display("demux: frame active until every slice is done");
    wait (frame_done[0] == 1'b1);
    repeat (2) @(posedge clk);
    check(frame_active == 1'b1, "frame ended with slices busy");
    pulse_vsync();
    repeat (2) @(posedge clk);
    check(frame_starts == 1, "vsync started a frame while decoding");
    wait (frame_done == '1);
    repeat (3) @(posedge clk);
    check(frame_active == 1'b0, "frame still active");
    for (int k = 0; k < SLICES; k++)
      reader_enable[k] = 1'b1;
    wait_read();
    check(chunk_held == '0, "chunk still held after every word was read");

    $display("demux: no frame start without a chunk");
    pulse_vsync();
    repeat (20) @(posedge clk);
    check(frame_starts == 1, "frame started with empty rate buffers");

    $display("demux: frame start without a new commit");
    reader_enable[1] = 1'b0;
    send_chunk(1, 1);
    drain();
    pulse_vsync();
    repeat (20) @(posedge clk);
    check(frame_starts == 2 && cfg_writes == CFG_REGS, "second frame did not start without a copy");
    reader_enable[1] = 1'b1;
    wait_read();
    wait (frame_done == '1);

    $display("demux: commit without panel timing starts at its copy");
    errors_before = error_pulses;
    config_values[0] = 16'h5555;
    send_config(8'h00, 1);
    model[8'h00] = kept(8'h00, 16'h5555);
    word_queue.push_back(header(PKT_COMMIT, 8'd0, 8'd0));
    drain();
    repeat (20) @(posedge clk);
    pulse_vsync();
    repeat (200) @(posedge clk);
    check(error_pulses == errors_before, "configuration after commit taken flagged");
    check(cfg_writes == 2 * CFG_REGS && cfg_seen[0] == kept(0, 16'h5555), "second copy missing");
    check(frame_starts == 3, "no frame start after a copy that keeps the panel timing");
    check(frame_start_time > cfg_last_write_time, "frame start before the last configuration write");
    wait (frame_done == '1);

    $display("demux: rewrite of the same panel timing starts at its copy");
    config_values[0] = 16'd360;
    send_config(8'h6b, 1);
    word_queue.push_back(header(PKT_COMMIT, 8'd0, 8'd0));
    drain();
    pulse_vsync();
    repeat (200) @(posedge clk);
    check(cfg_writes == 3 * CFG_REGS, "third copy missing");
    check(frame_starts == 4, "frame put off by a panel timing write that changes no value");
    wait (frame_done == '1);

    $display("demux: put-off frame whose chunks came before the next commit starts ahead of it");
    starts_before = frame_starts;
    writes_before = cfg_writes;
    config_values[0] = 16'd400;
    send_config(8'h6b, 1);
    model[8'h6b] = kept(8'h6b, 16'd400);
    word_queue.push_back(header(PKT_COMMIT, 8'd0, 8'd0));
    drain();
    pulse_vsync();
    repeat (200) @(posedge clk);
    check(cfg_writes == writes_before + CFG_REGS && cfg_seen[8'h6b] == 16'd400, "copy of a changed panel timing missing");
    check(frame_starts == starts_before, "frame started at the copy of a changed panel timing");

    // host idle over one vsync, then the chunks and the next commit
    pulse_vsync();
    repeat (20) @(posedge clk);
    check(frame_starts == starts_before, "put-off frame started with no chunk held");
    for (int k = 0; k < SLICES; k++)
      reader_enable[k] = 1'b0;
    for (int k = 0; k < SLICES; k++)
      send_chunk(k, 1);
    config_values[0] = 16'h6666;
    send_config(8'h00, 1);
    word_queue.push_back(header(PKT_COMMIT, 8'd0, 8'd0));
    drain();
    pulse_vsync();
    repeat (150) @(posedge clk);
    check(frame_starts == starts_before + 1, "put-off frame did not start with its chunks held");
    check(cfg_writes == writes_before + CFG_REGS, "commit sent after the put-off frame's chunks copied over that frame");
    for (int k = 0; k < SLICES; k++)
      reader_enable[k] = 1'b1;
    wait_read();
    wait (frame_done == '1);
    pulse_vsync();
    repeat (200) @(posedge clk);
    check(cfg_writes == writes_before + 2 * CFG_REGS && cfg_seen[0] == kept(0, 16'h6666), "waiting set not copied at the idle vsync after the put-off frame");
    check(frame_starts == starts_before + 2, "no frame start after the copy of the waiting set");
    wait (frame_done == '1);

    $display("demux: put-off frame with no chunk and no commit waits over vsyncs");
    starts_before = frame_starts;
    writes_before = cfg_writes;
    config_values[0] = 16'd420;
    send_config(8'h6b, 1);
    model[8'h6b] = kept(8'h6b, 16'd420);
    word_queue.push_back(header(PKT_COMMIT, 8'd0, 8'd0));
    drain();
    pulse_vsync();
    repeat (200) @(posedge clk);
    check(cfg_writes == writes_before + CFG_REGS && frame_starts == starts_before, "changed panel timing not copied with its frame put off");

    // The ports show the pause only once a later commit waits behind
    // chunks, so the frame controller's state is read directly.
    for (int v = 0; v < 2; v++) begin
      pulse_vsync();
      repeat (20) @(posedge clk);
      check(frame_starts == starts_before && cfg_writes == writes_before + CFG_REGS, "frame started or set copied at a vsync with no chunk and no commit");
      check(u_pkt_demux.u_frame_ctrl.state == 2'd2, $sformatf("frame no longer put off after vsync %0d with no chunk and no commit", v + 1));
    end
    for (int k = 0; k < SLICES; k++)
      reader_enable[k] = 1'b0;
    send_chunk(2, 1);
    drain();
    pulse_vsync();
    repeat (20) @(posedge clk);
    check(frame_starts == starts_before + 1 && cfg_writes == writes_before + CFG_REGS, "put-off frame did not start at the first vsync with a chunk held");
    for (int k = 0; k < SLICES; k++)
      reader_enable[k] = 1'b1;
    wait_read();
    wait (frame_done == '1);

    $display("demux: commit with no chunk since the put-off commit replaces that set");
    starts_before = frame_starts;
    writes_before = cfg_writes;
    config_values[0] = 16'd440;
    send_config(8'h6b, 1);
    model[8'h6b] = kept(8'h6b, 16'd440);
    word_queue.push_back(header(PKT_COMMIT, 8'd0, 8'd0));
    drain();
    pulse_vsync();
    repeat (200) @(posedge clk);
    check(cfg_writes == writes_before + CFG_REGS && frame_starts == starts_before, "changed panel timing not copied with its frame put off");

    // the next set's chunks follow its own commit and are held at the vsync
    for (int k = 0; k < SLICES; k++)
      reader_enable[k] = 1'b0;
    config_values[0] = 16'h7777;
    send_config(8'h00, 1);
    model[8'h00] = kept(8'h00, 16'h7777);
    word_queue.push_back(header(PKT_COMMIT, 8'd0, 8'd0));
    for (int k = 0; k < SLICES; k++)
      send_chunk(k, 1);
    drain();
    check(chunk_held == '1, "chunks not reported as held");
    pulse_vsync();
    repeat (200) @(posedge clk);
    check(cfg_writes == writes_before + 2 * CFG_REGS && cfg_seen[0] == kept(0, 16'h7777), "put-off set with no chunk of its own started with the chunks of the next commit");
    check(frame_starts == starts_before + 1, "no frame start after a copy that keeps the panel timing");
    check(frame_start_time > cfg_last_write_time, "frame start before the last configuration write");
    for (int k = 0; k < SLICES; k++)
      reader_enable[k] = 1'b1;
    wait_read();
    wait (frame_done == '1);

    $display("demux: restart decode");
    word_queue.push_back(header(PKT_RESTART, 8'd0, 8'd1));
    word_queue.push_back(header(PKT_RESTART, 8'd0, 8'd2));
    word_queue.push_back(header(PKT_RESTART, 8'd0, 8'd3));
    drain();
    check(core_restarts == 2 && panel_restarts == 2, $sformatf("restarts core %0d panel %0d", core_restarts, panel_restarts));

    for (int k = 0; k < SLICES; k++)
      check(expected_head[k] == expected_tail[k], $sformatf("slice %0d has %0d words unread", k, expected_tail[k] - expected_head[k]));

    if (errors == 0)
      $display("UNIT PASS demux_tb");
    else
      $display("UNIT FAIL demux_tb: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #20ms;
    $display("UNIT FAIL demux_tb: watchdog");
    $finish;
  end

endmodule
