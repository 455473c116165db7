// Memory BIST bench for a netlist

`timescale 1ns/1ps

module bist_sim_tb;

  // link and case layout, as in the chip testbench
  localparam int SLICES = 3;
  localparam int CREDITS = 4;
  localparam int PACKET_WORDS = 206;
  localparam int ROWS = 8;
  localparam int REGISTERS = 112;
  localparam int CONFIG_STRIDE = 128;
  localparam int CHUNK_MEM_WORDS = 10 * ROWS * SLICES * PACKET_WORDS;

  // March C- on 512 words takes at least ten operations a word
  localparam int BIST_MIN_CYCLES = 5120;
  localparam int BIST_MAX_CYCLES = 60000;

  localparam real HOST_DRIVE_NS = 7.0;
  localparam real CREDIT_SAMPLE_NS = 8.0;
  localparam real WATCHDOG_NS = 1_000_000.0;

  logic        clk_core;
  logic        clk_panel;
  logic        host_clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic        bist_start;
  logic        host_valid;
  logic [19:0] host_data;
  wire         host_credit;
  wire         host_credit_clk;
  wire         panel_clk;
  wire         panel_de;
  wire         panel_hsync;
  wire         panel_vsync;
  wire  [39:0] panel_data;
  wire  [1:0]  status;

  hydrangea dut (
    .host_clk        (host_clk),
    .host_valid      (host_valid),
    .host_data       (host_data),
    .host_credit     (host_credit),
    .host_credit_clk (host_credit_clk),
    .panel_clk       (panel_clk),
    .panel_de        (panel_de),
    .panel_hsync     (panel_hsync),
    .panel_vsync     (panel_vsync),
    .panel_data      (panel_data),
    .clk_core        (clk_core),
    .clk_panel       (clk_panel),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .bist_start      (bist_start),
    .status          (status)
  );

  // clocks on unrelated phases
  initial begin
    clk_core = 1'b0;
    #1.37;
    forever #4.1665 clk_core = ~clk_core;
  end

  initial begin
    host_clk = 1'b0;
    #3.71;
    forever #5.0 host_clk = ~host_clk;
  end

  initial begin
    clk_panel = 1'b0;
    #6.13;
    forever #10.0 clk_panel = ~clk_panel;
  end

  // case data
  int          config_sets;
  logic [15:0] config_mem [8 * CONFIG_STRIDE];
  logic [19:0] chunk_mem [CHUNK_MEM_WORDS];

  int  errors;
  bit  expect_fail;

  // The catalog's second word is the number of configuration sets.
  function automatic int read_config_sets();
    int file;
    int words;
    int value;
    string line;
    file = $fopen("tests/cases/catalog.hex", "r");
    if (file == 0)
      return 0;
    words = 0;
    value = 0;
    while (words < 2 && $fgets(line, file) > 0)
      if (line.substr(0, 1) != "//" && $sscanf(line, "%h", value) == 1)
        words++;
    $fclose(file);
    return (words == 2) ? value : 0;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("[%0.3f ns] ERROR: %s", $realtime, message);
  endtask

  task automatic note(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endtask

  // credit receiver
  int link_ready;
  int commits;
  int credits [SLICES];

  initial begin
    bit in_frame;
    int bits;
    int code;
    link_ready = 0;
    commits = 0;
    for (int slice = 0; slice < SLICES; slice++)
      credits[slice] = 0;
    in_frame = 1'b0;
    bits = 0;
    code = 0;
    forever begin
      @(posedge host_credit_clk);
      #(CREDIT_SAMPLE_NS);
      if (!rst_n || $isunknown(host_credit)) begin
        in_frame = 1'b0;
      end else if (!in_frame) begin
        in_frame = host_credit;
        bits = 0;
        code = 0;
      end else begin
        code = (code << 1) | int'(host_credit);
        bits++;
        if (bits == 3) begin
          in_frame = 1'b0;
          if (code == 7) begin
            link_ready++;
            for (int slice = 0; slice < SLICES; slice++)
              credits[slice] = 0;
            note("link ready");
          end else if (code == 4) begin
            commits++;
            note("commit taken");
          end else if (code < SLICES) begin
            credits[code]++;
          end
        end
      end
    end
  end

  // host sender
  bit host_stop;
  int chunks_sent;

  task automatic send_word(input logic [19:0] word);
    @(posedge host_clk);
    #(HOST_DRIVE_NS);
    host_valid = 1'b1;
    host_data = word;
  endtask

  task automatic idle_host();
    @(posedge host_clk);
    #(HOST_DRIVE_NS);
    host_valid = 1'b0;
    host_data = '0;
  endtask

  task automatic send_config();
    send_word({4'h2, 8'(REGISTERS), 8'h00});
    for (int address = 0; address < REGISTERS; address++)
      send_word({4'h0, config_mem[address]});
    send_word({4'h3, 16'h0000});
    idle_host();
  endtask

  task automatic send_restart_panel();
    send_word({4'h4, 8'h00, 8'h02});
    idle_host();
  endtask

  // Send the chunks of two pictures as credits allow, and stop at a packet
  // boundary once host_stop is set.
  task automatic send_chunks();
    for (int block = 0; block < 2 * ROWS * SLICES && !host_stop; block++) begin
      int slice;
      slice = block % SLICES;
      while (credits[slice] == 0 && !host_stop)
        idle_host();
      if (host_stop)
        break;
      credits[slice]--;
      for (int index = 0; index < PACKET_WORDS; index++)
        send_word(chunk_mem[block * PACKET_WORDS + index]);
      chunks_sent++;
    end
    idle_host();
  endtask

  task automatic wait_link_ready(input int count, input real limit_ns);
    real deadline;
    deadline = $realtime + limit_ns;
    while (link_ready < count && $realtime < deadline)
      @(posedge host_clk);
    if (link_ready < count)
      fail($sformatf("no link ready within %0.0f ns", limit_ns));
  endtask

  task automatic wait_commit(input real limit_ns);
    real deadline;
    deadline = $realtime + limit_ns;
    while (commits == 0 && $realtime < deadline)
      @(posedge host_clk);
    if (commits == 0)
      fail($sformatf("no commit taken within %0.0f ns", limit_ns));
  endtask

  // status during BIST
  int  bist_cycles;
  bit  bist_running;

  always @(negedge clk_core)
    if (bist_running) begin
      bist_cycles++;
      if (bist_cycles > 32 && $isunknown(status))
        fail("status is unknown during BIST");
    end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not end");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int shown_lines;
    bit de_last;
    real deadline;
    errors = 0;
    chunks_sent = 0;
    host_stop = 1'b0;
    bist_running = 1'b0;
    bist_cycles = 0;
    expect_fail = $test$plusargs("expect_fail");
    test_mode = 1'b0;
    scan_en = 1'b0;
    bist_start = 1'b0;
    host_valid = 1'b0;
    host_data = '0;
    config_sets = read_config_sets();
    if (config_sets < 1 || config_sets > 8)
      fail("tests/cases/catalog.hex is missing or does not fit the bench");
    else
      $readmemh("tests/cases/configs.hex", config_mem, 0, config_sets * CONFIG_STRIDE - 1);
    $readmemh("tests/cases/chunks.hex", chunk_mem, 0, CHUNK_MEM_WORDS - 1);
    if ($isunknown(config_mem[REGISTERS - 1]) || $isunknown(chunk_mem[2 * ROWS * SLICES * PACKET_WORDS - 1]))
      fail("case files missing or short");
    if (expect_fail)
      note("BIST on a netlist with a stuck SRAM bit, expecting a failure");
    else
      note("BIST on a netlist, expecting a pass");

    // reset, then a frame in progress
    rst_n = 1'b0;
    #200.0;
    rst_n = 1'b1;
    wait_link_ready(1, 20_000.0);
    send_config();
    send_restart_panel();
    wait_commit(50_000.0);
    send_restart_panel();
    note("configuration taken, sending chunks");
    fork
      send_chunks();
    join_none

    // start BIST on a falling core edge in the third shown row
    shown_lines = 0;
    de_last = 1'b0;
    deadline = $realtime + 200_000.0;
    while (shown_lines < 2 && $realtime < deadline) begin
      @(posedge clk_panel);
      if (de_last && panel_de !== 1'b1)
        shown_lines++;
      de_last = (panel_de === 1'b1);
    end
    if (shown_lines < 2)
      fail("the panel showed no rows before BIST");
    host_stop = 1'b1;
    while (host_valid)
      @(posedge host_clk);
    repeat (2)
      @(posedge host_clk);
    if (status[0] !== 1'b1)
      fail($sformatf("status is %b before BIST, expected a frame in progress", status));
    @(negedge clk_core);
    bist_start = 1'b1;
    bist_running = 1'b1;
    note($sformatf("bist_start in mid-frame: %0d panel rows shown, %0d chunks sent, status %b",
                   shown_lines, chunks_sent, status));

    // done, then the result
    repeat (32)
      @(negedge clk_core);
    while (status[0] !== 1'b1 && bist_cycles < BIST_MAX_CYCLES)
      @(negedge clk_core);
    repeat (4)
      @(negedge clk_core);
    bist_running = 1'b0;
    note($sformatf("BIST done after %0d cycles: status %b", bist_cycles, status));
    $display("RESULT done=%b fail=%b cycles=%0d", status[0], status[1], bist_cycles);
    if (status[0] !== 1'b1)
      fail($sformatf("BIST not done after %0d cycles", bist_cycles));
    else if (bist_cycles < BIST_MIN_CYCLES)
      fail($sformatf("BIST done after %0d cycles, fewer than the %0d of the March test", bist_cycles, BIST_MIN_CYCLES));
    if (status[1] !== expect_fail)
      fail($sformatf("status[1] is %b after BIST, expected %b", status[1], expect_fail));

    // rst_n brings the chip back to functional use
    @(negedge clk_core);
    bist_start = 1'b0;
    #1000.0;
    rst_n = 1'b0;
    #200.0;
    rst_n = 1'b1;
    wait_link_ready(2, 20_000.0);
    #1000.0;
    if (status !== 2'b00)
      fail($sformatf("status is %b after rst_n, expected 00", status));
    else
      note("status 00 and link ready after rst_n");

    $display("summary: %0d chunks sent, %0d link ready, %0d errors", chunks_sent, link_ready, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
