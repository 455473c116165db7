// hydrangea top-level testbench

`timescale 1ns/1ps

module hydrangea_tb;

  // sizes of the interface
  localparam int SLICES = 3;
  localparam int PIC_WIDTH = 1536;
  localparam int SLICE_WIDTH = PIC_WIDTH / SLICES;
  localparam int CHUNK_BITS = SLICE_WIDTH * 8;
  localparam int CREDITS = 16384 / CHUNK_BITS;
  localparam int CHUNK_WORDS = (CHUNK_BITS + 19) / 20;
  localparam int PACKET_WORDS = CHUNK_WORDS + 1;
  localparam int LINE_BEATS = (SLICE_WIDTH + 4) / 5 * 8;
  localparam int LINE_CLOCKS = LINE_BEATS / 2;
  localparam int LANES = 4;
  localparam int REGISTERS = 112;
  localparam int ROWS = 8;

  // layout of the case files
  localparam int CONFIG_STRIDE = 128;
  localparam int MAX_PICTURES = 10;
  localparam int MAX_CONFIGS = 9;
  localparam int MAX_FRAMES = 32;
  localparam int CATALOG_WORDS = 8 + 2 * MAX_FRAMES + MAX_PICTURES;
  localparam int CHUNK_MEM_WORDS = MAX_PICTURES * ROWS * SLICES * PACKET_WORDS;
  localparam int FRAME_MEM_WORDS = MAX_FRAMES * ROWS * LINE_BEATS;

  // configuration sets and pictures of the case files
  localparam int CONFIG_NORMAL = 0;
  localparam int CONFIG_WORKLOAD = 1;
  localparam int CONFIG_WEIGHTS_A = 2;
  localparam int CONFIG_WEIGHTS_B = 3;
  localparam int CONFIG_TIMING_B = 4;
  localparam int CONFIG_RATE_B = 5;
  localparam int CONFIG_SHORT = 6;
  localparam int CONFIG_SHORT_B = 7;
  localparam int PICTURE_SEAMS = 5;
  localparam int PICTURE_HISTORY = 6;
  localparam int PICTURE_RATE_B = 7;
  localparam int PICTURE_SHORT_A = 8;
  localparam int PICTURE_SHORT_B = 9;

  // full-height run, whose case files are written at run time
  localparam int TALL_ROWS = 1536;
  localparam int TALL_PICTURE = MAX_PICTURES;
  localparam int TALL_FRAME = MAX_FRAMES;
  localparam int TALL_BLOCK = MAX_PICTURES * ROWS * SLICES;
  localparam int CONFIG_TALL = 8;
  localparam real TALL_FRAME_NS = 14_000_000.0;

  // register addresses
  localparam int FILTER_BASE = 8'h60;
  localparam int PANEL_BASE = 8'h68;
  localparam int H_TOTAL_ADDRESS = 8'h6B;

  // packet headers
  localparam logic [19:0] WORD_NOP = 20'h00000;
  localparam logic [3:0] TYPE_CHUNK = 4'h1;
  localparam logic [3:0] TYPE_CONFIG = 4'h2;
  localparam logic [3:0] TYPE_COMMIT = 4'h3;
  localparam logic [3:0] TYPE_RESTART = 4'h4;
  localparam int DOMAIN_CORE = 1;
  localparam int DOMAIN_PANEL = 2;
  localparam int DOMAIN_BOTH = 3;

  // bench timing
  localparam real HOST_PERIOD_NS = 10.0;
  localparam real PANEL_PERIOD_NS = 20.0;
  localparam real HOST_DRIVE_NS = 7.0;
  localparam real CREDIT_SAMPLE_NS = 8.0;
  localparam real PANEL_SETUP_NS = 0.5;
  localparam real RESET_NS = 100.0;
  localparam real SETTLE_NS = 3000.0;
  localparam real WATCHDOG_NS = 2_500_000.0;

  // bench limits
  localparam int MAX_SENT = 64;
  localparam int MAX_GENERATIONS = 64;
  localparam int MAX_ERRORS = 200;
  localparam int MEASURE_FRAMES = 2;
  localparam int STATUS_HOLD_CYCLES = 4;
  localparam real STATUS_SKEW_NS = 0.001;

  typedef struct packed {
    int h_sync;
    int h_back;
    int h_active;
    int h_total;
    int v_sync;
    int v_back;
    int v_active;
    int v_total;
  } timing_t;

  localparam timing_t RESET_TIMING = '{h_sync: 8, h_back: 16, h_active: LINE_CLOCKS, h_total: (SLICES == 3) ? 464 : 348,
                                       v_sync: 4, v_back: 24, v_active: 1536, v_total: 1596};

  typedef struct packed {
    logic [7:0]  kind;
    logic [23:0] arg;
    logic [31:0] value;
  } entry_t;

  // kinds of host queue entries
  localparam logic [7:0] KIND_WORD = 8'd1;
  localparam logic [7:0] KIND_CHUNK = 8'd2;
  localparam logic [7:0] KIND_CONFIG = 8'd3;
  localparam logic [7:0] KIND_COMMIT = 8'd4;
  localparam logic [7:0] KIND_RESTART = 8'd5;
  localparam logic [7:0] KIND_WAIT_COMMIT = 8'd6;
  localparam logic [7:0] KIND_NOP_UNTIL_READY = 8'd7;
  localparam logic [7:0] KIND_HOLD_UNDERFLOW = 8'd8;

  // frame display states
  localparam int SHOW_IDLE = 0;
  localparam int SHOW_ACTIVE = 1;
  localparam int SHOW_DONE = 2;
  localparam int SHOW_BROKEN = 3;

  // pins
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

  // run options
  string test_name;
  int    seed;
  bit    trace;
  real   period_ns;

  // clocks on unrelated odd phases
  initial begin : core_clock
    real half;
    real next_edge;
    if (!$value$plusargs("period_ns=%f", half))
      half = 8.333;
    half = half / 2.0;
    clk_core = 1'b0;
    next_edge = 1.37;
    forever begin
      #(next_edge - $realtime);
      clk_core = ~clk_core;
      next_edge = next_edge + half;
    end
  end

  initial begin : host_clock
    real next_edge;
    host_clk = 1'b0;
    next_edge = 3.71;
    forever begin
      #(next_edge - $realtime);
      host_clk = ~host_clk;
      next_edge = next_edge + HOST_PERIOD_NS / 2.0;
    end
  end

  initial begin : panel_clock
    real next_edge;
    clk_panel = 1'b0;
    next_edge = 6.13;
    forever begin
      #(next_edge - $realtime);
      clk_panel = ~clk_panel;
      next_edge = next_edge + PANEL_PERIOD_NS / 2.0;
    end
  end

  // seeded random numbers
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // error reporting
  int errors;
  bit finished;

  // Repeats of one kind of error are counted but printed only a few times.
  int error_kinds [string];

  task automatic fail(input string message);
    string kind;
    errors++;
    kind = message.substr(0, (message.len() < 28) ? message.len() - 1 : 27);
    if (!error_kinds.exists(kind))
      error_kinds[kind] = 0;
    error_kinds[kind] = error_kinds[kind] + 1;
    if (error_kinds[kind] <= 3)
      $display("[%0.3f ns] ERROR: %s", $realtime, message);
    if (errors >= MAX_ERRORS)
      finish_run();
  endtask

  task automatic note(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endtask

  // case data
  logic [15:0] catalog [CATALOG_WORDS];
  logic [15:0] config_mem [MAX_CONFIGS * CONFIG_STRIDE];
  logic [19:0] chunk_mem [CHUNK_MEM_WORDS];
  logic [39:0] frame_mem [FRAME_MEM_WORDS];
  int picture_count;
  int config_count;
  int weight_set_count;
  int frame_count;
  int picture_rows [MAX_PICTURES + 1];
  logic [19:0] tall_chunks [];
  logic [39:0] tall_frames [];

  task automatic load_cases();
    $readmemh("tests/cases/catalog.hex", catalog);
    $readmemh("tests/cases/configs.hex", config_mem);
    $readmemh("tests/cases/chunks.hex", chunk_mem);
    $readmemh("tests/cases/frames.hex", frame_mem);
    picture_count = int'(catalog[0]);
    config_count = int'(catalog[1]);
    weight_set_count = int'(catalog[2]);
    frame_count = int'(catalog[3]);
    if (catalog[4] != 16'(ROWS) || catalog[5] != 16'(LINE_BEATS) || catalog[6] != 16'(CHUNK_WORDS)
        || catalog[7] != 16'(REGISTERS) || picture_count > MAX_PICTURES || config_count > MAX_CONFIGS
        || frame_count > MAX_FRAMES || config_count <= CONFIG_SHORT_B || picture_count <= PICTURE_SHORT_B)
      fail("case files do not match the bench");
    for (int picture = 0; picture < MAX_PICTURES; picture++)
      picture_rows[picture] = (picture < picture_count) ? int'(catalog[8 + 2 * frame_count + picture]) : ROWS;
    picture_rows[TALL_PICTURE] = TALL_ROWS;
    note($sformatf("cases: %0d pictures, %0d configuration sets, %0d weight sets, %0d frames of panel data",
                   picture_count, config_count, weight_set_count, frame_count));
  endtask

  function automatic int frame_of(input int picture, input int weight_set);
    if (picture == TALL_PICTURE)
      return (weight_set == 0) ? TALL_FRAME : -1;
    for (int index = 0; index < frame_count; index++)
      if (int'(catalog[8 + 2 * index]) == picture && int'(catalog[9 + 2 * index]) == weight_set)
        return index;
    return -1;
  endfunction

  function automatic int rows_of(input int frame);
    return (frame == TALL_FRAME) ? TALL_ROWS : picture_rows[int'(catalog[8 + 2 * frame])];
  endfunction

  function automatic logic [39:0] expected_beat(input int frame, input int row, input int beat);
    if (frame == TALL_FRAME)
      return tall_frames[row * LINE_BEATS + beat];
    return frame_mem[(frame * ROWS + row) * LINE_BEATS + beat];
  endfunction

  function automatic logic [19:0] chunk_word(input int block, input int index);
    if (block >= TALL_BLOCK)
      return tall_chunks[(block - TALL_BLOCK) * PACKET_WORDS + index];
    return chunk_mem[block * PACKET_WORDS + index];
  endfunction

  // Read a case file of the full-height run, one hexadecimal word a line.
  task automatic read_words(input string path, input int expected, output logic [39:0] words [$]);
    int file;
    string line;
    logic [39:0] word;
    words = {};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h", word) != 1) begin
        fail($sformatf("%s: unparsed line '%s'", path, line));
        break;
      end
      words.push_back(word);
    end
    $fclose(file);
    if (words.size() != expected)
      fail($sformatf("%s holds %0d words, expected %0d", path, words.size(), expected));
  endtask

  task automatic load_full_height(input string folder);
    logic [39:0] words [$];
    read_words({folder, "/config.hex"}, CONFIG_STRIDE, words);
    for (int index = 0; index < CONFIG_STRIDE && index < words.size(); index++)
      config_mem[CONFIG_TALL * CONFIG_STRIDE + index] = 16'(words[index]);
    read_words({folder, "/chunks.hex"}, TALL_ROWS * SLICES * PACKET_WORDS, words);
    tall_chunks = new[words.size()];
    foreach (words[index])
      tall_chunks[index] = 20'(words[index]);
    read_words({folder, "/frames.hex"}, TALL_ROWS * LINE_BEATS, words);
    tall_frames = new[words.size()];
    foreach (words[index])
      tall_frames[index] = words[index];
    if (config_count > CONFIG_TALL || config_mem[CONFIG_TALL * CONFIG_STRIDE] != 16'(TALL_ROWS))
      fail("the full-height configuration set does not fit the bench");
    note($sformatf("full height: %0d chunk words and %0d panel beats read from %s",
                   tall_chunks.size(), tall_frames.size(), folder));
  endtask

  // configuration mirror: what the chip must hold after each packet
  logic [15:0] shadow [REGISTERS];
  logic [15:0] committed [REGISTERS];
  bit          commit_pending;
  int          generation;
  int          generation_floor;
  int          gen_weight_set [MAX_GENERATIONS];
  timing_t     gen_timing [MAX_GENERATIONS];
  int          configs_dropped;

  task automatic mirror_reset();
    for (int address = 0; address < REGISTERS; address++)
      shadow[address] = 16'h0;
    shadow[FILTER_BASE] = 16'd128;
    shadow[FILTER_BASE + 1] = 16'd24;
    shadow[FILTER_BASE + 2] = 16'd8;
    shadow[FILTER_BASE + 3] = 16'd128;
    shadow[FILTER_BASE + 4] = 16'd24;
    shadow[FILTER_BASE + 5] = 16'd8;
    shadow[PANEL_BASE] = 16'(RESET_TIMING.h_sync);
    shadow[PANEL_BASE + 1] = 16'(RESET_TIMING.h_back);
    shadow[PANEL_BASE + 2] = 16'(RESET_TIMING.h_active);
    shadow[PANEL_BASE + 3] = 16'(RESET_TIMING.h_total);
    shadow[PANEL_BASE + 4] = 16'(RESET_TIMING.v_sync);
    shadow[PANEL_BASE + 5] = 16'(RESET_TIMING.v_back);
    shadow[PANEL_BASE + 6] = 16'(RESET_TIMING.v_active);
    shadow[PANEL_BASE + 7] = 16'(RESET_TIMING.v_total);
    commit_pending = 1'b0;
    generation_floor = generation + 1;
  endtask

  function automatic int committed_weight_set();
    for (int set = 0; set < config_count; set++) begin
      bit same;
      same = 1'b1;
      for (int offset = 0; offset < 6; offset++)
        if (config_mem[set * CONFIG_STRIDE + FILTER_BASE + offset] != committed[FILTER_BASE + offset])
          same = 1'b0;
      if (same)
        return int'(config_mem[set * CONFIG_STRIDE + REGISTERS]);
    end
    return -1;
  endfunction

  function automatic timing_t committed_timing();
    timing_t timing;
    timing.h_sync = int'(committed[PANEL_BASE]);
    timing.h_back = int'(committed[PANEL_BASE + 1]);
    timing.h_active = int'(committed[PANEL_BASE + 2]);
    timing.h_total = int'(committed[PANEL_BASE + 3]);
    timing.v_sync = int'(committed[PANEL_BASE + 4]);
    timing.v_back = int'(committed[PANEL_BASE + 5]);
    timing.v_active = int'(committed[PANEL_BASE + 6]);
    timing.v_total = int'(committed[PANEL_BASE + 7]);
    return timing;
  endfunction

  // frames sent, in order
  int sent_picture [MAX_SENT];
  int sent_gen_min [MAX_SENT];
  int sent_count;
  int next_position;

  // disturbances: underflows and skipped frames are allowed until a frame
  // that started after the disturbance has been shown whole
  bit  disrupted;
  real disrupt_time;

  task automatic disrupt(input string what);
    disrupted = 1'b1;
    disrupt_time = $realtime;
    note($sformatf("disturbance: %s", what));
  endtask

  // host link state
  entry_t host_queue[$];
  int     credits [SLICES];
  int     chunks_sent [SLICES];
  bit     link_waiting;
  bit     after_rst_n;
  bit     host_abort;
  bit     host_noise;
  real    release_time;
  real    slice_hold_until [SLICES];
  int     slice_hold_frame [SLICES];
  real    slice_hold_delay [SLICES];
  int     gap_per_mille;
  int     words_sent;
  int     link_ready_count;
  int     commit_taken_count;
  int     credit_returns;
  int     stale_credits;
  real    link_ready_grace_until;
  int     restarts_sent;
  int     commits_sent;
  int     chunks_after_commit [MAX_GENERATIONS];
  int     h_total_workload;
  int     damage_block;
  bit     damage_shown;
  bit     record_credits;
  int     credit_records [SLICES];
  real    credit_times [SLICES][CREDITS + TALL_ROWS];

  // panel monitor state
  timing_t timing_now;
  timing_t timing_next;
  bit      timing_next_valid;
  bit      ok_now;
  bit      ok_next;
  bit      ok_now_before;
  bit      ok_next_before;
  int      timing_switches;
  bit      synced;
  bit      cut_allowed;
  bit      timing_free;
  bit      cut_seen;
  real     cut_clear_after;
  int      clock_in_line;
  int      line_in_frame;
  bit      hs_last;
  bit      vs_line;
  bit      vs_low_in_line;
  int      hs_clocks;
  int      de_clocks;
  int      de_first;
  int      de_last;
  bit      de_gap;
  bit      line_excused;
  int      cut_lines;
  logic [39:0] line_buf [LINE_BEATS];
  int      show_state;
  int      show_frame;
  int      show_position;
  int      show_gen;
  int      show_rows;
  int      show_row_now;
  real     show_line0_time;
  int      last_gen_shown;
  int      frames_shown;
  int      frame_starts;
  int      lines_shown;
  int      good_lines;
  int      underflows;
  int      panel_row;
  int      first_underflow_row;
  int      first_diff;
  real     rst_fall_time;
  real     panel_rise_time;
  real     panel_fall_time;
  bit      reset_seen;
  bit      measure_enabled;
  bit      measuring;
  bit      measure_done;
  int      window_frames;
  int      window_good;
  int      window_slots;
  int      shown_gen [MAX_SENT];
  int      shown_taken [MAX_SENT];
  int      shown_panel_frame [MAX_SENT];
  int      shown_rises [MAX_SENT];

  // status pins
  bit error_flag_allowed;
  bit frame_active_forbidden;
  bit frame_active_seen;
  bit error_flag_reported;
  real vsync_rise_time;
  int frame_start_checks;
  int status_rises;
  bit copy_defers;

  // initial state of every bench variable
  initial begin : bench_init
    test_mode = 1'b0;
    scan_en = 1'b0;
    bist_start = 1'b0;
    rst_n = 1'b1;
    host_valid = 1'b0;
    host_data = '0;
    errors = 0;
    finished = 1'b0;
    generation = 0;
    generation_floor = 1;
    configs_dropped = 0;
    commit_pending = 1'b0;
    sent_count = 0;
    next_position = 0;
    disrupted = 1'b0;
    disrupt_time = 0.0;
    for (int slice = 0; slice < SLICES; slice++) begin
      credits[slice] = 0;
      chunks_sent[slice] = 0;
      slice_hold_until[slice] = 0.0;
      slice_hold_frame[slice] = -1;
      slice_hold_delay[slice] = 0.0;
      credit_records[slice] = 0;
    end
    damage_block = -1;
    damage_shown = 1'b0;
    record_credits = 1'b0;
    link_waiting = 1'b1;
    after_rst_n = 1'b1;
    host_abort = 1'b0;
    host_noise = 1'b0;
    release_time = 0.0;
    gap_per_mille = 0;
    words_sent = 0;
    link_ready_count = 0;
    commit_taken_count = 0;
    credit_returns = 0;
    stale_credits = 0;
    link_ready_grace_until = 0.0;
    restarts_sent = 0;
    commits_sent = 0;
    foreach (chunks_after_commit[index])
      chunks_after_commit[index] = 0;
    timing_now = RESET_TIMING;
    timing_next = RESET_TIMING;
    timing_next_valid = 1'b0;
    ok_now = 1'b1;
    ok_next = 1'b0;
    timing_switches = 0;
    synced = 1'b0;
    cut_allowed = 1'b1;
    timing_free = 1'b0;
    cut_seen = 1'b0;
    cut_clear_after = 0.0;
    clock_in_line = 0;
    line_in_frame = 0;
    hs_last = 1'b0;
    vs_line = 1'b0;
    vs_low_in_line = 1'b1;
    hs_clocks = 0;
    de_clocks = 0;
    de_first = 0;
    de_last = 0;
    de_gap = 1'b0;
    line_excused = 1'b0;
    cut_lines = 0;
    show_state = SHOW_IDLE;
    show_frame = -1;
    show_position = -1;
    show_gen = 0;
    show_rows = 0;
    show_row_now = -1;
    show_line0_time = 0.0;
    last_gen_shown = 0;
    frames_shown = 0;
    frame_starts = 0;
    lines_shown = 0;
    good_lines = 0;
    underflows = 0;
    panel_row = -1;
    first_underflow_row = -1;
    first_diff = 0;
    rst_fall_time = 0.0;
    panel_rise_time = 0.0;
    panel_fall_time = 0.0;
    reset_seen = 1'b0;
    measure_enabled = 1'b0;
    measuring = 1'b0;
    measure_done = 1'b0;
    window_frames = 0;
    window_good = 0;
    window_slots = 0;
    error_flag_allowed = 1'b0;
    frame_active_forbidden = 1'b0;
    frame_active_seen = 1'b0;
    error_flag_reported = 1'b0;
    vsync_rise_time = 0.0;
    status_rises = 0;
    copy_defers = 1'b0;
    vsync_rise_edge = 0;
    status_rise_edge = 0;
    status_fall_edge = 0;
    error_rise_edge = 0;
    pin_h_sync = 0;
    pin_h_total = 0;
    pin_v_sync = 0;
    pin_v_total = 0;
    pin_frames = 0;
    pin_clocks = 0;
    pin_hs_clocks = 0;
    pin_lines = 0;
    pin_vs_lines = 0;
    pin_hs_last = 1'b0;
    pin_vs_last = 1'b0;
    frame_start_checks = 0;
    core_edges = 0;
    core_rise_time = 0.0;
    status_edge = 0;
    status_held = 1'b0;
    status_changes = 0;
    status_hold_errors = 0;
    for (int address = 0; address < REGISTERS; address++) begin
      shadow[address] = 16'h0;
      committed[address] = 16'h0;
    end
  end

  // host sender

  task automatic next_slot();
    @(posedge host_clk);
    #(HOST_DRIVE_NS);
  endtask

  task automatic drive_word(input logic [19:0] word);
    host_valid = 1'b1;
    host_data = word;
    words_sent++;
  endtask

  task automatic drive_idle();
    host_valid = 1'b0;
    host_data = '0;
  endtask

  task automatic push(input logic [7:0] kind, input int arg, input int value);
    entry_t entry;
    entry.kind = kind;
    entry.arg = 24'(arg);
    entry.value = value;
    host_queue.push_back(entry);
  endtask

  task automatic push_front(input logic [7:0] kind, input int arg, input int value);
    entry_t entry;
    entry.kind = kind;
    entry.arg = 24'(arg);
    entry.value = value;
    host_queue.push_front(entry);
  endtask

  function automatic bit chunk_ready(input entry_t entry);
    int slice;
    slice = int'(entry.arg) % SLICES;
    if ($realtime < slice_hold_until[slice] || slice_hold_frame[slice] >= 0)
      return 1'b0;
    if (entry.value[0] && credits[slice] == 0)
      return 1'b0;
    return 1'b1;
  endfunction

  // A host with a credit counter per slice sends whichever slice can go,
  // so chunks may pass chunks of other slices but never their own slice
  // or any other entry.
  function automatic int pick_entry();
    bit blocked [SLICES];
    for (int slice = 0; slice < SLICES; slice++)
      blocked[slice] = 1'b0;
    if (host_queue.size() == 0)
      return -1;
    if (link_waiting && host_queue[0].kind != KIND_NOP_UNTIL_READY)
      return -1;
    for (int index = 0; index < host_queue.size(); index++) begin
      entry_t entry;
      int slice;
      entry = host_queue[index];
      if (entry.kind != KIND_CHUNK)
        return (index == 0) ? 0 : -1;
      slice = int'(entry.arg) % SLICES;
      if (!blocked[slice] && chunk_ready(entry))
        return index;
      blocked[slice] = 1'b1;
    end
    return -1;
  endfunction

  task automatic send_chunk(input entry_t entry);
    int block;
    int slice;
    block = int'(entry.arg);
    slice = block % SLICES;
    if (entry.value[0]) begin
      credits[slice]--;
      chunks_sent[slice]++;
    end
    if (commits_sent < MAX_GENERATIONS)
      chunks_after_commit[commits_sent]++;
    drive_word(chunk_word(block, 0));
    for (int index = 1; index < PACKET_WORDS; index++) begin
      next_slot();
      while (gap_per_mille > 0 && int'(next_random() % 1000) < gap_per_mille && !host_abort) begin
        drive_idle();
        next_slot();
      end
      if (host_abort) begin
        drive_idle();
        return;
      end
      drive_word((block == damage_block) ? WORD_NOP : chunk_word(block, index));
    end
    if (block == damage_block)
      damage_block = -1;
  endtask

  task automatic send_config(input entry_t entry);
    int config_set;
    int first;
    int count;
    config_set = int'(entry.arg);
    first = int'(entry.value[7:0]);
    count = int'(entry.value[15:8]);
    drive_word({TYPE_CONFIG, 8'(count), 8'(first)});
    if (commit_pending)
      configs_dropped++;
    for (int index = 0; index < count; index++) begin
      logic [15:0] value;
      value = config_mem[config_set * CONFIG_STRIDE + first + index];
      if ((config_set == CONFIG_WORKLOAD || config_set == CONFIG_TALL) && first + index == H_TOTAL_ADDRESS)
        value = 16'(h_total_workload);
      if (!commit_pending)
        shadow[first + index] = value;
      next_slot();
      if (host_abort) begin
        drive_idle();
        return;
      end
      drive_word({4'h0, value});
    end
  endtask

  task automatic send_restart(input int domain);
    drive_word({TYPE_RESTART, 8'h00, 8'(domain)});
    restarts_sent++;
    if ((domain & DOMAIN_CORE) != 0) begin
      disrupt("core restart sent");
      link_waiting = 1'b1;
      for (int slice = 0; slice < SLICES; slice++)
        credits[slice] = 0;
      mirror_reset();
      next_position = sent_count;
    end
    if ((domain & DOMAIN_PANEL) != 0) begin
      disrupt("panel restart sent");
      cut_allowed = 1'b1;
      cut_clear_after = $realtime + SETTLE_NS;
    end
  endtask

  initial begin : host_sender
    int underflow_mark;
    underflow_mark = 0;
    forever begin
      int index;
      entry_t entry;
      next_slot();
      if (host_abort) begin
        host_abort = 1'b0;
      end

      // the test mode check drives the link itself
      if (test_mode)
        continue;
      drive_idle();

      // random words while rst_n is low, and a NOP in the first cycle after it
      if (host_noise) begin
        if ($realtime + HOST_PERIOD_NS - HOST_DRIVE_NS < release_time) begin
          drive_word(20'(next_random()));
        end else begin
          drive_word(WORD_NOP);
          host_noise = 1'b0;
        end
        continue;
      end

      index = pick_entry();
      if (index < 0)
        continue;
      entry = host_queue[index];

      case (entry.kind)
        KIND_WORD: begin
          host_queue.delete(index);
          drive_word(entry.value[19:0]);
        end
        KIND_CHUNK: begin
          host_queue.delete(index);
          send_chunk(entry);
        end
        KIND_CONFIG: begin
          host_queue.delete(index);
          send_config(entry);
        end
        KIND_COMMIT: begin
          host_queue.delete(index);
          drive_word({TYPE_COMMIT, 16'h0000});
          commits_sent++;
          if (!commit_pending) begin
            for (int address = 0; address < REGISTERS; address++)
              committed[address] = shadow[address];
            commit_pending = 1'b1;
          end
        end
        KIND_RESTART: begin
          host_queue.delete(index);
          send_restart(int'(entry.value));
          if (entry.arg[0])
            host_queue.delete();
        end
        KIND_WAIT_COMMIT: begin
          if (!commit_pending)
            host_queue.delete(index);
        end
        KIND_NOP_UNTIL_READY: begin
          if (link_waiting)
            drive_word(WORD_NOP);
          else
            host_queue.delete(index);
        end
        KIND_HOLD_UNDERFLOW: begin
          if (entry.arg[0] == 1'b0) begin
            entry.arg[0] = 1'b1;
            entry.value = int'($realtime / 1000.0) + entry.value;
            host_queue[index] = entry;
            underflow_mark = underflows;
            disrupt("host pause");
          end else if (underflows > underflow_mark || $realtime / 1000.0 > real'(entry.value)) begin
            host_queue.delete(index);
            note($sformatf("host resumes after the pause (%0d underflows)", underflows));
          end
        end
        default: begin
          host_queue.delete(index);
          fail($sformatf("unknown host queue entry %0d", entry.kind));
        end
      endcase
    end
  end

  // credit receiver

  task automatic take_commit();
    generation++;
    commit_pending = 1'b0;
    commit_taken_count++;
    if (generation < MAX_GENERATIONS) begin
      gen_weight_set[generation] = committed_weight_set();
      gen_timing[generation] = committed_timing();
      note($sformatf("commit taken: generation %0d, weight set %0d, H_TOTAL %0d V_TOTAL %0d",
                     generation, gen_weight_set[generation], gen_timing[generation].h_total,
                     gen_timing[generation].v_total));
      if (gen_timing[generation] != timing_now) begin
        timing_next = gen_timing[generation];
        timing_next_valid = 1'b1;
      end else begin
        timing_next_valid = 1'b0;
      end
    end else begin
      fail("too many commits for the bench");
    end
  endtask

  task automatic credit_code(input int code);
    if (trace)
      note($sformatf("credit code %0d", code));
    if (code <= 3 && code >= SLICES) begin
      fail($sformatf("credit for slice %0d, which does not exist", code));
    end else if (code <= 3) begin
      credit_returns++;
      if (link_waiting) begin
        stale_credits++;
        if (after_rst_n)
          fail($sformatf("credit for slice %0d before link ready after rst_n", code));
      end else begin
        credits[code]++;
        if (record_credits && credit_records[code] < CREDITS + TALL_ROWS) begin
          credit_times[code][credit_records[code]] = $realtime;
          credit_records[code]++;
        end
        if (credits[code] > CREDITS)
          fail($sformatf("slice %0d holds %0d credits, more than %0d", code, credits[code], CREDITS));
      end
    end else if (code == 4) begin
      if (link_waiting)
        note("commit taken frame ignored while waiting for link ready");
      else if (!commit_pending)
        fail("commit taken (code 4) with no commit pending");
      else
        take_commit();
    end else if (code == 7) begin
      if (!link_waiting && $realtime > link_ready_grace_until)
        fail("link ready without a reset or core restart");
      link_waiting = 1'b0;
      after_rst_n = 1'b0;
      for (int slice = 0; slice < SLICES; slice++) begin
        credits[slice] = 0;
        credit_records[slice] = 0;
      end
      link_ready_count++;
      note($sformatf("link ready (%0d)", link_ready_count));
    end else begin
      fail($sformatf("credit code %0d is not defined", code));
    end
  endtask

  // Each bit is sampled 8 ns after the edge that launched it, which is the
  // value that the host's flop takes at the next rising edge.
  initial begin : credit_receiver
    bit in_frame;
    int bits;
    int code;
    in_frame = 1'b0;
    bits = 0;
    code = 0;
    forever begin
      logic sample;
      @(posedge host_credit_clk);
      #(CREDIT_SAMPLE_NS);
      sample = host_credit;
      if (!rst_n || !reset_seen) begin
        in_frame = 1'b0;
      end else if ($isunknown(sample)) begin
        fail("host_credit is unknown");
      end else if (!in_frame) begin
        if (sample) begin
          in_frame = 1'b1;
          bits = 0;
          code = 0;
        end
      end else begin
        code = (code << 1) | int'(sample);
        bits++;
        if (bits == 3) begin
          in_frame = 1'b0;
          credit_code(code);
        end
      end
    end
  end

  // panel monitor

  function automatic bit timing_holds(input timing_t timing, input logic hs, input logic vs, input logic de);
    bit window;
    window = line_in_frame >= timing.v_back && line_in_frame < timing.v_back + timing.v_active
             && clock_in_line >= timing.h_back && clock_in_line < timing.h_back + timing.h_active;
    return hs == (clock_in_line < timing.h_sync) && vs == (line_in_frame < timing.v_sync)
           && clock_in_line < timing.h_total && line_in_frame < timing.v_total && (!de || window);
  endfunction

  function automatic timing_t timing_in_use();
    return (ok_now || !timing_next_valid) ? timing_now : timing_next;
  endfunction

  task automatic desync();
    synced = 1'b0;
    de_clocks = 0;
    de_gap = 1'b0;
    if (show_state == SHOW_ACTIVE)
      show_state = SHOW_BROKEN;
    show_row_now = -1;
  endtask

  // A cut that a restart explains realigns on the next frame start. Any
  // other violation is an error, after which the check goes on from the
  // counters as they stand, against both timing sets again.
  task automatic violation(input string what);
    timing_t timing;
    timing = (timing_next_valid && ok_next_before && !ok_now_before) ? timing_next : timing_now;
    if (cut_allowed || timing_free) begin
      note($sformatf("panel timing cut: %s", what));
      cut_seen = 1'b1;
      desync();
    end else begin
      fail($sformatf("panel timing: %s at line %0d clock %0d, against H_SYNC %0d H_BACK %0d H_TOTAL %0d V_SYNC %0d V_BACK %0d V_TOTAL %0d%s",
                     what, line_in_frame, clock_in_line, timing.h_sync, timing.h_back, timing.h_total,
                     timing.v_sync, timing.v_back, timing.v_total,
                     timing_next_valid ? $sformatf(" and the set being loaded, H_SYNC %0d H_TOTAL %0d V_SYNC %0d",
                                                   timing_next.h_sync, timing_next.h_total, timing_next.v_sync) : ""));
      ok_now = 1'b1;
      ok_next = timing_next_valid;
    end
  endtask

  function automatic bit line_matches(input int frame, input int row);
    for (int beat = 0; beat < LINE_BEATS; beat++)
      if (line_buf[beat] !== expected_beat(frame, row, beat)) begin
        first_diff = beat;
        return 1'b0;
      end
    return 1'b1;
  endfunction

  task automatic count_underflow(input string what);
    underflows++;
    if (first_underflow_row < 0)
      first_underflow_row = panel_row;
    if (disrupted)
      note($sformatf("underflow: %s", what));
    else
      fail($sformatf("underflow: %s", what));
    if (show_state == SHOW_ACTIVE)
      show_state = SHOW_BROKEN;
  endtask

  task automatic line_mismatch(input int frame, input int row);
    if (disrupted) begin
      count_underflow($sformatf("row %0d does not carry whole data", row));
    end else begin
      int lane;
      logic [39:0] expected;
      lane = 0;
      expected = expected_beat(frame, row, first_diff);
      for (int k = 0; k < LANES; k++)
        if (line_buf[first_diff][10 * k +: 10] !== expected[10 * k +: 10]) begin
          lane = k;
          break;
        end
      fail($sformatf("row %0d of expected frame %0d: beat %0d lane %0d is %03h, expected %03h",
                     row, frame, first_diff, lane, line_buf[first_diff][10 * lane +: 10],
                     expected[10 * lane +: 10]));
    end
  endtask

  task automatic accept_line(input int row);
    show_rows++;
    show_row_now = row;
    good_lines++;
    if (measuring)
      window_good++;
    if (row == 0 && show_rows == 1 && show_position >= 0 && show_position < MAX_SENT) begin
      shown_gen[show_position] = show_gen;
      shown_taken[show_position] = generation;
      shown_panel_frame[show_position] = frame_starts;
      shown_rises[show_position] = status_rises;
    end
    if (row == rows_of(show_frame) - 1 && show_rows == rows_of(show_frame)) begin
      show_state = SHOW_DONE;
      frames_shown++;
      last_gen_shown = show_gen;
      note($sformatf("frame shown: position %0d, picture %0d, weight set %0d (generation %0d), %0d shown so far",
                     show_position, sent_picture[show_position], gen_weight_set[show_gen], show_gen, frames_shown));
      if (disrupted && show_line0_time > disrupt_time + SETTLE_NS) begin
        disrupted = 1'b0;
        note("disturbance over");
      end
    end
  endtask

  // Find the frame whose first line is on the panel: the next one sent, or
  // a later one after a disturbance, under any register set taken since.
  task automatic identify_frame();
    int lowest_gen;
    for (int position = next_position; position < sent_count; position++) begin
      lowest_gen = sent_gen_min[position];
      if (last_gen_shown > lowest_gen)
        lowest_gen = last_gen_shown;
      if (lowest_gen < 1)
        lowest_gen = 1;
      for (int gen = lowest_gen; gen <= generation && gen < MAX_GENERATIONS; gen++) begin
        int frame;
        frame = frame_of(sent_picture[position], gen_weight_set[gen]);
        if (frame >= 0 && line_matches(frame, 0)) begin
          show_state = SHOW_ACTIVE;
          show_frame = frame;
          show_position = position;
          show_gen = gen;
          show_rows = 0;
          show_line0_time = $realtime;
          next_position = position + 1;
          if (measure_enabled && !measuring && !measure_done) begin
            measuring = 1'b1;
            window_frames = 1;
            window_good = 0;
            window_slots = 1;
            note("throughput window opens");
          end
          accept_line(0);
          return;
        end
      end
      if (!disrupted)
        break;
    end

    // the next frame under a set older than one committed ahead of its chunks
    if (!disrupted && next_position < sent_count && sent_gen_min[next_position] > last_gen_shown)
      for (int gen = sent_gen_min[next_position] - 1; gen >= 1 && gen >= last_gen_shown; gen--) begin
        int frame;
        frame = (gen < MAX_GENERATIONS) ? frame_of(sent_picture[next_position], gen_weight_set[gen]) : -1;
        if (frame >= 0 && line_matches(frame, 0)) begin
          fail($sformatf("the frame at position %0d is shown with weight set %0d of generation %0d, older than the COMMIT sent ahead of its chunks (generation %0d or later)",
                         next_position, gen_weight_set[gen], gen, sent_gen_min[next_position]));
          show_state = SHOW_ACTIVE;
          show_frame = frame;
          show_position = next_position;
          show_gen = gen;
          show_rows = 0;
          show_line0_time = $realtime;
          next_position++;
          accept_line(0);
          return;
        end
      end

    // no candidate: report against the next one expected
    if (next_position < sent_count) begin
      int gen;
      int frame;
      gen = (sent_gen_min[next_position] > last_gen_shown) ? sent_gen_min[next_position] : last_gen_shown;
      if (gen < 1)
        gen = 1;
      if (gen > generation)
        gen = generation;
      frame = frame_of(sent_picture[next_position], gen_weight_set[gen]);
      if (frame >= 0) begin
        void'(line_matches(frame, 0));
        line_mismatch(frame, 0);

        // go on comparing the rest of the frame against the one expected
        if (!disrupted) begin
          show_state = SHOW_ACTIVE;
          show_frame = frame;
          show_position = next_position;
          show_gen = gen;
          show_rows = 0;
          show_line0_time = $realtime;
          next_position++;
          return;
        end
      end else begin
        if (disrupted)
          count_underflow("first line matches no frame");
        else
          fail("first line shown with no expected frame");
      end
    end else if (disrupted) begin
      count_underflow("first line shown with no frame sent");
    end else begin
      fail("first line shown with no frame sent");
    end
    show_state = SHOW_BROKEN;
  endtask

  task automatic end_of_line();
    timing_t timing;
    int row;
    timing = timing_in_use();
    if (line_in_frame >= timing.v_back && line_in_frame < timing.v_back + timing.v_active) begin
      row = line_in_frame - timing.v_back;
      panel_row = row;
      if (measuring)
        window_slots++;
      if (de_clocks == 0) begin
        if (show_state == SHOW_ACTIVE)
          count_underflow($sformatf("row %0d not shown", row));
        else if (show_state == SHOW_DONE && !line_excused)
          fail($sformatf("active line %0d blank after all %0d rows of the frame at position %0d were shown",
                         row, show_rows, show_position));
      end else if (de_clocks != timing.h_active || de_gap || de_first != timing.h_back || de_clocks > LINE_CLOCKS) begin
        // Only rst_n, a panel restart or BIST may cut a line. A lane that
        // runs dry or a core restart leaves panel_de up to the window end.
        if (line_excused) begin
          count_underflow($sformatf("row %0d shown for %0d clocks from clock %0d", row, de_clocks, de_first));
        end else begin
          cut_lines++;
          underflows++;
          if (first_underflow_row < 0)
            first_underflow_row = panel_row;
          fail($sformatf("panel_de high for %0d clocks from clock %0d %s on active line %0d, expected %0d from clock %0d",
                         de_clocks, de_first, de_gap ? "with a gap" : "in one run", row, timing.h_active, timing.h_back));
        end
        show_state = SHOW_BROKEN;
      end else begin
        lines_shown++;
        if (row == 0 && show_state == SHOW_IDLE) begin
          identify_frame();
        end else if (show_state != SHOW_ACTIVE && damage_shown) begin
          note($sformatf("row %0d of a damaged frame shown", row));
        end else if (show_state != SHOW_ACTIVE) begin
          fail($sformatf("panel_de high on row %0d of a frame whose earlier rows were not shown", row));
          show_state = SHOW_BROKEN;
        end else if (line_matches(show_frame, row)) begin
          accept_line(row);
        end else begin
          line_mismatch(show_frame, row);
        end
      end
    end
    de_clocks = 0;
    de_gap = 1'b0;
  endtask

  task automatic start_frame();
    frame_starts++;

    // the panel frame ended inside a frame
    if (show_state == SHOW_ACTIVE)
      fail($sformatf("the panel frame ended after %0d of the %0d rows of the frame at position %0d",
                     show_rows, rows_of(show_frame), show_position));
    show_state = SHOW_IDLE;
    show_row_now = -1;
    if (cut_allowed && (cut_seen || $realtime > cut_clear_after)) begin
      cut_allowed = 1'b0;
      cut_seen = 1'b0;
    end
    if (measuring) begin
      if (window_frames == MEASURE_FRAMES) begin
        measuring = 1'b0;
        measure_done = 1'b1;
        note("throughput window closes");
      end else begin
        window_frames++;
      end
    end
    for (int slice = 0; slice < SLICES; slice++)
      if (slice_hold_frame[slice] >= 0 && frame_starts >= slice_hold_frame[slice]) begin
        slice_hold_until[slice] = $realtime + slice_hold_delay[slice];
        slice_hold_frame[slice] = -1;
        note($sformatf("slice %0d chunks held for %0.1f us", slice, slice_hold_delay[slice] / 1000.0));
      end
  endtask

  // Take the new timing as soon as the frame has left the old one.
  task automatic settle_timing();
    if (timing_next_valid && ok_next && !ok_now) begin
      timing_now = timing_next;
      timing_next_valid = 1'b0;
      ok_now = 1'b1;
      ok_next = 1'b0;
      timing_switches++;
      note($sformatf("panel timing now H_TOTAL %0d V_TOTAL %0d", timing_now.h_total, timing_now.v_total));
    end
  endtask

  task automatic end_of_frame();
    settle_timing();
    ok_now = 1'b1;
    ok_next = timing_next_valid;
  endtask

  task automatic panel_cycle(input logic hs, input logic vs, input logic de,
                             input logic [39:0] even, input logic [39:0] odd);
    bit line_start;
    bit vs_edge;
    if (!reset_seen || finished)
      return;

    if ($isunknown({hs, vs, de, even, odd}))
      fail("unknown value on the panel outputs");
    if (!rst_n || bist_start || cut_allowed || timing_free)
      line_excused = 1'b1;

    // blank outputs while rst_n is low
    if (!rst_n) begin
      if ($realtime - rst_fall_time > PANEL_PERIOD_NS && (hs || vs || de || even != '0 || odd != '0))
        fail("panel outputs are not blank while rst_n is low");
      desync();
      cut_seen = 1'b1;
      hs_last = 1'b0;
      vs_low_in_line = 1'b1;
      return;
    end

    ok_now_before = ok_now;
    ok_next_before = ok_next;
    line_start = hs && !hs_last;
    hs_last = hs;
    hs_clocks += int'(hs);
    vs_edge = vs && (!vs_line || vs_low_in_line);

    // line and frame starts
    if (line_start && trace)
      note($sformatf("line start: aligned %0d, line %0d, last line %0d clocks with hsync %0d and panel_de %0d from %0d, vsync %0d",
                     synced, line_in_frame, clock_in_line + 1, hs_clocks, de_clocks, de_first, vs));
    if (line_start) begin
      if (synced) begin
        ok_now = ok_now && (clock_in_line + 1 == timing_now.h_total);
        ok_next = ok_next && (clock_in_line + 1 == timing_next.h_total);
        if (!ok_now && !(timing_next_valid && ok_next))
          violation($sformatf("line of %0d clocks", clock_in_line + 1));
      end
      if (synced) begin
        settle_timing();
        end_of_line();
        if (vs_edge) begin
          ok_now = ok_now && (line_in_frame + 1 == timing_now.v_total);
          ok_next = ok_next && (line_in_frame + 1 == timing_next.v_total);
          if (!ok_now && !(timing_next_valid && ok_next))
            violation($sformatf("frame of %0d lines", line_in_frame + 1));
        end
      end
      if (synced) begin
        if (vs_edge) begin
          end_of_frame();
          line_in_frame = 0;
          start_frame();
        end else begin
          line_in_frame++;
        end
      end
      if (!synced) begin
        if (vs_edge) begin
          synced = 1'b1;
          line_in_frame = 0;
          ok_now = 1'b1;
          ok_next = timing_next_valid;
          start_frame();
        end else if (!cut_allowed && !timing_free) begin
          fail("line start without a vsync edge while the panel timing is not aligned");
        end
      end
      clock_in_line = 0;
      hs_clocks = 0;
      line_excused = !rst_n || bist_start || cut_allowed || timing_free;
      vs_line = vs;
      vs_low_in_line = !vs;
    end else begin
      if (synced)
        clock_in_line++;
      if (!vs)
        vs_low_in_line = 1'b1;
    end

    // sync and enable against the timing in use
    if (synced) begin
      ok_now = ok_now && timing_holds(timing_now, hs, vs, de);
      ok_next = ok_next && timing_next_valid && timing_holds(timing_next, hs, vs, de);
      if (!ok_now && !(timing_next_valid && ok_next))
        violation($sformatf("hsync %0d vsync %0d de %0d", hs, vs, de));
      else
        settle_timing();
    end else if (de && !cut_allowed && !timing_free) begin
      fail("panel_de high while the panel timing is not aligned");
    end

    // collect the beats of a shown line
    if (synced && de) begin
      if (de_clocks == 0)
        de_first = clock_in_line;
      else if (clock_in_line != de_last + 1)
        de_gap = 1'b1;
      de_last = clock_in_line;
      if (de_clocks < LINE_CLOCKS) begin
        line_buf[2 * de_clocks] = even;
        line_buf[2 * de_clocks + 1] = odd;
      end
      de_clocks++;
    end
  endtask

  always @(negedge panel_clk)
    panel_fall_time = $realtime;

  // panel timing as measured at the pins, from the last whole line and frame
  int pin_h_sync;
  int pin_h_total;
  int pin_v_sync;
  int pin_v_total;
  int pin_frames;
  int pin_clocks;
  int pin_hs_clocks;
  int pin_lines;
  int pin_vs_lines;
  bit pin_hs_last;
  bit pin_vs_last;

  task automatic measure_pins(input logic hs, input logic vs);
    if (!reset_seen || !rst_n) begin
      pin_frames = 0;
      pin_clocks = 0;
      pin_lines = 0;
      pin_hs_last = 1'b0;
      pin_vs_last = 1'b0;
      return;
    end
    pin_clocks++;
    if (hs && !pin_hs_last) begin
      pin_h_total = pin_clocks - 1;
      pin_clocks = 1;
      pin_hs_clocks = 0;
      pin_lines++;
      if (vs && !pin_vs_last) begin
        pin_v_total = pin_lines - 1;
        pin_lines = 1;
        pin_vs_lines = 0;
        pin_frames++;
      end
      if (vs)
        pin_vs_lines++;
      else if (pin_vs_last)
        pin_v_sync = pin_vs_lines;
      pin_vs_last = vs;
    end
    if (hs)
      pin_hs_clocks++;
    else if (pin_hs_last)
      pin_h_sync = pin_hs_clocks;
    pin_hs_last = hs;
  endtask

  // Each beat is sampled 0.5 ns before the edge that the panel samples it
  // on, which is what a flop with setup time takes from a zero-delay model.
  initial begin : panel_monitor
    forever begin
      logic hs;
      logic vs;
      logic de;
      logic [39:0] even;
      logic [39:0] odd;
      @(posedge panel_clk);
      if (reset_seen && rst_n && panel_rise_time > 0.0
          && ($realtime - panel_rise_time > PANEL_PERIOD_NS + 0.01 || $realtime - panel_rise_time < PANEL_PERIOD_NS - 0.01))
        fail($sformatf("panel_clk period %0.3f ns", $realtime - panel_rise_time));
      panel_rise_time = $realtime;
      #(PANEL_PERIOD_NS / 2.0 - PANEL_SETUP_NS);
      hs = panel_hsync;
      vs = panel_vsync;
      de = panel_de;
      even = panel_data;
      #(PANEL_PERIOD_NS / 2.0);
      odd = panel_data;
      if (reset_seen && rst_n && (panel_fall_time < panel_rise_time + PANEL_PERIOD_NS / 2.0 - 0.6
                                  || panel_fall_time > panel_rise_time + PANEL_PERIOD_NS / 2.0 + 0.01))
        fail("panel_clk falling edge out of place");
      measure_pins(hs, vs);
      panel_cycle(hs, vs, de, even, odd);
    end
  end

  // status pins

  always @(posedge host_clk) begin
    if (reset_seen && rst_n && !finished) begin
      if ($isunknown(status))
        fail("status is unknown");
      if (!bist_start) begin
        if (status[0])
          frame_active_seen = 1'b1;
        if (status[0] && frame_active_forbidden) begin
          fail("status[0]: a frame is decoding before the first COMMIT");
          frame_active_forbidden = 1'b0;
        end
        if (status[1] && !error_flag_allowed && !error_flag_reported) begin
          fail("status[1]: error flag set in traffic without errors");
          error_flag_reported = 1'b1;
        end
      end
    end
  end

  // status hold
  // In func and bist the status pins are timed as a multicycle path of
  // STATUS_HOLD_CYCLES clk_core cycles, so each value must come from a
  // rising clk_core edge and stay for that many cycles. A change that
  // rst_n or test mode causes is asynchronous and starts the count afresh.
  int  core_edges;
  real core_rise_time;
  int  status_edge;
  bit  status_held;
  int  status_changes;
  int  status_hold_errors;

  always @(posedge clk_core) begin
    core_edges++;
    core_rise_time = $realtime;
  end

  always @(negedge rst_n or test_mode)
    status_held = 1'b0;

  // core edges of the last status events, for timing host words against them
  int vsync_rise_edge;
  int status_rise_edge;
  int status_fall_edge;
  int error_rise_edge;
  logic [1:0] status_last;

  always @(status) begin
    if (status[0] === 1'b1 && status_last[0] !== 1'b1) begin
      status_rise_edge = core_edges;
      status_rises++;
    end
    if (status[0] !== 1'b1 && status_last[0] === 1'b1)
      status_fall_edge = core_edges;
    if (status[1] === 1'b1 && status_last[1] !== 1'b1)
      error_rise_edge = core_edges;
    status_last = status;
  end

  always @(status) begin
    if (!reset_seen || finished || !rst_n || test_mode) begin
      status_held = 1'b0;
    end else begin
      status_changes++;
      if ($realtime - core_rise_time > STATUS_SKEW_NS) begin
        status_hold_errors++;
        fail($sformatf("status changed to %b %0.3f ns after a rising clk_core edge, between edges",
                       status, $realtime - core_rise_time));
      end
      if (status_held && core_edges - status_edge < STATUS_HOLD_CYCLES) begin
        status_hold_errors++;
        fail($sformatf("status changed to %b %0d clk_core cycles after its last change, held for less than %0d",
                       status, core_edges - status_edge, STATUS_HOLD_CYCLES));
      end
      status_edge = core_edges;
      status_held = 1'b1;
    end
  end

  // time each frame start from its panel vsync
  // The panel side raises its frame request in the clock that raises
  // panel_vsync, after a panel restart too, since the restart holds the
  // timing generator and both sides of the lane FIFOs for the same 16 core
  // cycles. The request crosses into clk_core through two flops, and
  // status[0] rises three core clocks later, or 116 when the 112 registers
  // of a committed set are copied first. The phase of clk_core against
  // clk_panel places the rise anywhere in the last of those core clocks.
  // The status register would hold the rise up to 3 clocks more after a
  // change just before it, which the runs here do not provoke at a frame
  // start. A set that changes a panel timing value, or is the first taken
  // since a reset, puts its frame off to a later vsync, so its copy must
  // not end in a rise. A newer COMMIT is copied ahead of the put-off frame
  // only if no chunk, of any frame, was taken between the two COMMITs, and
  // its set then replaces the put-off one. Otherwise the put-off frame
  // starts at the first idle vsync at which a chunk is held, however long
  // that takes, and the newer set waits behind it. The rise window cannot
  // tell a put-off start from an idle one, so the runs check those cases
  // by the set each frame shows.
  always @(posedge panel_vsync) begin
    vsync_rise_time = $realtime;
    vsync_rise_edge = core_edges;
    copy_defers = commit_pending && (generation < generation_floor || generation >= MAX_GENERATIONS
                                     || committed_timing() != gen_timing[generation]);
  end

  always @(posedge status[0]) begin
    if (reset_seen && rst_n && !bist_start && !test_mode && !finished) begin
      real clocks;
      clocks = ($realtime - vsync_rise_time) / period_ns;
      frame_start_checks++;
      if (trace)
        note($sformatf("status[0] rises %0.2f core clocks after panel_vsync", clocks));
      if (!(clocks > 3.99 && clocks < 5.01) && !(clocks > 4.0 + real'(REGISTERS) + 0.99 && clocks < 4.0 + real'(REGISTERS) + 2.01))
        fail($sformatf("status[0] rose %0.2f core clocks after panel_vsync, expected 4 to 5, or %0d to %0d after a commit",
                       clocks, 4 + REGISTERS + 1, 4 + REGISTERS + 2));
      else if (clocks > 4.0 + real'(REGISTERS) && copy_defers)
        fail($sformatf("status[0] rose %0.2f core clocks after panel_vsync, at the end of the copy of a set that changes the panel timing or is the first since reset, whose frame starts at the next vsync",
                       clocks));
    end
  end

  // test steps

  task automatic reset_chip(input real low_ns);
    disrupt("rst_n");
    host_queue.delete();
    host_abort = 1'b1;
    link_waiting = 1'b1;
    after_rst_n = 1'b1;
    for (int slice = 0; slice < SLICES; slice++) begin
      credits[slice] = 0;
      slice_hold_until[slice] = 0.0;
      slice_hold_frame[slice] = -1;
    end
    mirror_reset();
    next_position = sent_count;
    cut_allowed = 1'b1;
    cut_clear_after = $realtime + low_ns + SETTLE_NS;
    timing_now = RESET_TIMING;
    timing_next_valid = 1'b0;
    release_time = $realtime + low_ns;
    rst_fall_time = $realtime;
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
    reset_seen = 1'b1;
  endtask

  // After rst_n the panel runs the reset timing, whose frame lasts 15 ms.
  // A panel restart after the COMMIT gives the vsync that takes the set,
  // and a second one starts the panel on the new timing at once.
  task automatic bring_up(input int config_set);
    push(KIND_CONFIG, config_set, (REGISTERS << 8) | 0);
    push(KIND_COMMIT, 0, 0);
    push(KIND_RESTART, 0, DOMAIN_PANEL);
    push(KIND_WAIT_COMMIT, 0, 0);
    push(KIND_RESTART, 0, DOMAIN_PANEL);
  endtask

  // The panel timing runs freely from reset, so a frame must start within
  // one line of the reset timing after rst_n.
  task automatic expect_panel_start(input int starts);
    real deadline;
    deadline = $realtime + real'(RESET_TIMING.h_total) * PANEL_PERIOD_NS;
    while (frame_starts == starts && $realtime < deadline && !finished)
      @(posedge clk_panel);
    if (frame_starts == starts)
      fail("the panel timing did not start a frame within a line after rst_n");
    else
      note("panel frame start after rst_n");
  endtask

  task automatic start_chip(input int config_set);
    int starts;
    starts = frame_starts;
    reset_chip(2.0 * RESET_NS);
    expect_panel_start(starts);
    bring_up(config_set);
  endtask

  task automatic resume(input int config_set);
    push(KIND_CONFIG, config_set, (REGISTERS << 8) | 0);
    push(KIND_COMMIT, 0, 0);
  endtask

  task automatic queue_rows(input int picture, input int first_row, input int last_row, input bit new_frame);
    if (new_frame) begin
      if (sent_count >= MAX_SENT) begin
        fail("too many frames for the bench");
        return;
      end
      sent_picture[sent_count] = picture;
      sent_gen_min[sent_count] = (generation > generation_floor) ? generation : generation_floor;
      shown_gen[sent_count] = -1;
      shown_taken[sent_count] = -1;
      shown_panel_frame[sent_count] = -1;
      shown_rises[sent_count] = -1;
      sent_count++;
    end
    for (int row = first_row; row <= last_row; row++)
      for (int slice = 0; slice < SLICES; slice++)
        push(KIND_CHUNK, (picture * ROWS + row) * SLICES + slice, 1);
  endtask

  task automatic queue_frame(input int picture);
    queue_rows(picture, 0, picture_rows[picture] - 1, 1'b1);
  endtask

  task automatic wait_ns(input real delay_ns);
    #(delay_ns);
  endtask

  bit wait_failed;

  task automatic wait_shown(input int count, input real limit_us);
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (frames_shown < count && !finished) begin
      @(posedge clk_panel);
      if ($realtime > deadline) begin
        fail($sformatf("timeout: %0d frames shown, %0d expected", frames_shown, count));
        wait_failed = 1'b1;
        return;
      end
    end
  endtask

  task automatic wait_row(input int row, input real limit_us);
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    @(posedge clk_panel);
    while (!(show_state == SHOW_ACTIVE && show_row_now == row) && !finished) begin
      @(posedge clk_panel);
      if ($realtime > deadline) begin
        fail($sformatf("timeout waiting for row %0d on the panel", row));
        return;
      end
    end
  endtask

  task automatic wait_switch(input int switches, input real limit_us);
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (timing_switches == switches && !finished) begin
      @(posedge clk_panel);
      if ($realtime > deadline) begin
        fail("the new panel timing was never seen");
        return;
      end
    end
  endtask

  task automatic wait_link_ready(input int count, input real limit_us);
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (link_ready_count < count && !finished) begin
      @(posedge host_clk);
      if ($realtime > deadline) begin
        fail("timeout waiting for link ready");
        return;
      end
    end
  endtask

  task automatic wait_queue_empty(input real limit_us);
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (host_queue.size() != 0 && !finished) begin
      @(posedge host_clk);
      if ($realtime > deadline) begin
        fail($sformatf("timeout: %0d host entries left", host_queue.size()));
        return;
      end
    end
  endtask

  task automatic wait_full_credits(input real limit_us);
    real deadline;
    bit full;
    deadline = $realtime + limit_us * 1000.0;
    full = 1'b0;
    while (!full && !finished) begin
      @(posedge host_clk);
      full = !link_waiting;
      for (int slice = 0; slice < SLICES; slice++)
        if (credits[slice] != CREDITS)
          full = 1'b0;
      if ($realtime > deadline) begin
        fail("timeout waiting for the full credits of every slice");
        return;
      end
    end
  endtask

  task automatic wait_taken(input int taken, input real limit_us);
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (commit_taken_count == taken && !finished) begin
      @(posedge host_clk);
      if ($realtime > deadline) begin
        fail($sformatf("timeout: no code 4 within %0.0f us of commit %0d", limit_us, taken + 1));
        return;
      end
    end
  endtask

  task automatic wait_frame_active(input real limit_us);
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (status[0] !== 1'b1 && !finished) begin
      @(posedge host_clk);
      if ($realtime > deadline) begin
        fail($sformatf("timeout: status[0] did not rise within %0.0f us", limit_us));
        return;
      end
    end
  endtask

  // Frames sent at positions first to last must each show in the panel
  // frame after the one before, from a status[0] rise of its own.
  task automatic expect_consecutive(input int first, input int last, input string what);
    for (int position = first + 1; position <= last; position++) begin
      if (shown_panel_frame[position] < 0 || shown_panel_frame[position - 1] < 0)
        fail($sformatf("%s: the frame at position %0d or the one before it was not shown", what, position));
      else if (shown_panel_frame[position] != shown_panel_frame[position - 1] + 1
               || shown_rises[position] != shown_rises[position - 1] + 1)
        fail($sformatf("%s: the frame at position %0d was shown %0d panel frames and %0d status[0] rises after the one before, expected 1 and 1",
                       what, position, shown_panel_frame[position] - shown_panel_frame[position - 1],
                       shown_rises[position] - shown_rises[position - 1]));
      else
        note($sformatf("%s: the frame at position %0d was shown in the next panel frame", what, position));
    end
  endtask

  task automatic expect_status(input int bit_index, input logic value, input string what);
    if (status[bit_index] !== value)
      fail($sformatf("status[%0d] is %b after %s, expected %b", bit_index, status[bit_index], what, value));
    else
      note($sformatf("status[%0d] is %b after %s", bit_index, value, what));
  endtask

  // tests

  // The pixel rate is taken at the pins. H_TOTAL is the shortest line that
  // lasts the engines' own line time, two core cycles per pixel of a slice
  // (1,024 cycles at 3 slices, 427 clocks at 8.333 ns), so the panel asks
  // for every pixel that the engines can give. Four slices would ask for
  // two pixels per core cycle, but at 3 slices H_ACTIVE alone is 412
  // clocks. The window covers the active line slots of two whole panel
  // frames from the first one shown, and only lines shown whole and
  // correct count, so an underflow or a skipped frame lowers the figure.
  // The host rewrites its whole set, 0x00 to 0x6F, for every frame once
  // the frame of the last set has started. The unchanged panel timing
  // must not cost a panel frame, so the figure must stay at the rate of
  // a frame in every panel frame.
  localparam int WORKLOAD_FRAMES = 3;

  task automatic test_workload();
    real line_ns;
    real rate;
    real full_rate;
    int first;
    int taken;
    measure_enabled = 1'b1;
    gap_per_mille = 0;
    start_chip(CONFIG_WORKLOAD);
    taken = commit_taken_count;
    first = sent_count;
    queue_frame(0);

    // send the next whole set once the last one's frame has started
    for (int index = 1; index < WORKLOAD_FRAMES && !finished; index++) begin
      int position;
      wait_taken(taken, 400.0);
      taken = commit_taken_count;
      wait_frame_active(400.0);
      note($sformatf("frame of commit %0d started, whole set sent for the next frame", taken));
      push(KIND_CONFIG, CONFIG_WORKLOAD, (REGISTERS << 8) | 0);
      push(KIND_COMMIT, 0, 0);
      position = sent_count;
      queue_frame(index);
      sent_gen_min[position] = generation + 1;
    end
    wait_position_row(first + WORKLOAD_FRAMES - 1, 0, 400.0);
    wait_failed = 1'b0;
    while (!measure_done && !finished && !wait_failed)
      wait_shown(frames_shown + 1, 400.0);

    // judge the window
    line_ns = real'(h_total_workload) * PANEL_PERIOD_NS;
    full_rate = real'(PIC_WIDTH) / line_ns * 1000.0;
    rate = (window_slots > 0) ? real'(window_good) * real'(PIC_WIDTH) / (real'(window_slots) * line_ns) * 1000.0 : 0.0;
    note($sformatf("throughput window: %0d of %0d line slots whole and correct, %0d frames, line %0.1f ns",
                   window_good, window_slots, window_frames, line_ns));
    $display("FIGURE pixel_rate_mps %0.2f", rate);
    if (!measure_done)
      fail("the throughput window did not close");
    if (window_slots != MEASURE_FRAMES * ROWS)
      fail($sformatf("throughput window holds %0d line slots", window_slots));
    if (rate < full_rate - 0.005)
      fail($sformatf("pixel rate %0.2f Mpixel/s with the whole set rewritten for every frame, below the %0.2f of a frame in every panel frame",
                     rate, full_rate));
    expect_consecutive(first, first + WORKLOAD_FRAMES - 1, "whole set for every frame");
    if (!frame_active_seen)
      fail("status[0] never showed an active frame");
  endtask

  // rst_n at its minimum length in mid-traffic, with random words while it
  // is low and a word in the first host cycle after it. The edge is swept
  // over a 30 ns span after a word's capture edge, covering every phase of
  // the three clocks and the first cycles of the host-to-core and
  // core-to-panel transfers in flight.
  task automatic test_resets();
    int starts;
    int sweeps;
    real step;
    sweeps = 3;
    step = 30.0 / real'(2 * sweeps);
    error_flag_allowed = 1'b1;
    start_chip(CONFIG_NORMAL);
    queue_frame(0);
    queue_frame(1);
    wait_shown(1, 400.0);
    for (int index = 0; index < sweeps; index++) begin
      real offset;
      offset = real'((seed - 1) % 2 + 2 * index) * step;
      wait_row(1 + index % 4, 400.0);
      @(posedge host_clk);
      #(offset);
      note($sformatf("rst_n for %0.0f ns at %0.2f ns after a host edge", RESET_NS, offset));
      host_noise = 1'b1;
      starts = frame_starts;
      reset_chip(RESET_NS);
      expect_panel_start(starts);
      bring_up(CONFIG_NORMAL);
      queue_frame((2 + index) % 4);
      queue_frame(PICTURE_SEAMS);
      wait_link_ready(link_ready_count + 1, 20.0);
      wait_full_credits(20.0);
    end
    wait_shown(frames_shown + 1, 500.0);
  endtask

  // Core and panel restarts in mid-frame, and rst_n landing in a restart
  // of both domains, each followed by a whole correct frame.
  task automatic test_restarts();
    int shown;
    int returns;
    int readies;
    int sent;
    gap_per_mille = 10;
    start_chip(CONFIG_NORMAL);
    queue_frame(0);
    queue_frame(1);

    // core restart in the first frame, with credits in flight, right
    // behind a chunk packet
    wait_row(1 + seed % 5, 400.0);
    readies = link_ready_count;
    push_front(KIND_RESTART, 1, DOMAIN_CORE);
    wait_link_ready(readies + 1, 20.0);
    wait_full_credits(20.0);
    note($sformatf("full credits after the core restart, %0d stale credit frames ignored", stale_credits));
    shown = frames_shown;
    resume(CONFIG_NORMAL);
    queue_frame(2);
    queue_frame(3);
    queue_frame(4);
    wait_shown(shown + 1, 500.0);

    // panel restart: the link keeps its credits and decoding goes on
    wait_row(2 + seed % 4, 300.0);
    readies = link_ready_count;
    push_front(KIND_RESTART, 0, DOMAIN_PANEL);
    wait_ns(2000.0);
    returns = credit_returns;
    shown = frames_shown;
    queue_frame(PICTURE_SEAMS);
    wait_shown(shown + 1, 500.0);
    if (link_ready_count != readies)
      fail("a panel restart sent link ready");
    if (credit_returns == returns)
      fail("no credits returned after a panel restart");

    // both domains, with rst_n landing while that restart is in progress
    wait_row(1 + (seed + 2) % 5, 300.0);
    sent = restarts_sent;
    push_front(KIND_RESTART, 1, DOMAIN_BOTH);
    while (restarts_sent == sent && !finished)
      @(posedge host_clk);
    #(20.0 + real'(seed % 8) * 17.0);
    note("rst_n during a restart of both domains");
    reset_chip(RESET_NS);
    bring_up(CONFIG_NORMAL);
    shown = frames_shown;
    queue_frame(3);
    queue_frame(0);
    wait_shown(shown + 1, 500.0);
  endtask

  // Drive one word in test mode, from a falling clk_core edge to the next.
  task automatic drive_core_word(input logic [19:0] word);
    @(negedge clk_core);
    host_valid = 1'b1;
    host_data = word;
    @(negedge clk_core);
    host_valid = 1'b0;
    host_data = '0;
  endtask

  // Read credit frames on host_credit for a number of core cycles. In test
  // mode host_credit_clk is clk_core, and each bit is taken at the falling
  // edge after the rising edge that launched it.
  task automatic read_test_credits(input int cycles, output int readies, output int returned [SLICES]);
    int bits;
    int code;
    bit in_frame;
    readies = 0;
    for (int slice = 0; slice < SLICES; slice++)
      returned[slice] = 0;
    in_frame = 1'b0;
    bits = 0;
    code = 0;
    repeat (cycles) begin
      @(negedge clk_core);
      if ($isunknown(host_credit)) begin
        fail("test mode: host_credit is unknown");
      end else if (!in_frame) begin
        in_frame = host_credit;
        bits = 0;
        code = 0;
      end else begin
        code = (code << 1) | int'(host_credit);
        bits++;
        if (bits == 3) begin
          in_frame = 1'b0;
          if (code == 7)
            readies++;
          else if (code < SLICES)
            returned[code]++;
          else
            fail($sformatf("test mode: credit code %0d", code));
        end
      end
    end
  endtask

  // In test mode every domain runs on clk_core and takes its reset straight
  // from rst_n, and restarts and bist_start are gated off. The check runs
  // before the first reset_chip, while the panel, credit and status
  // monitors are still idle, and ends with rst_n low so that the chip
  // leaves test mode in reset.
  task automatic check_test_mode();
    int readies;
    int returned [SLICES];
    bit full;
    note("test mode: all domains on clk_core");
    @(negedge clk_core);
    test_mode = 1'b1;
    rst_n = 1'b0;
    repeat (4) @(negedge clk_core);
    rst_n = 1'b1;

    // link ready and the full credits of every slice
    read_test_credits(96, readies, returned);
    full = 1'b1;
    for (int slice = 0; slice < SLICES; slice++)
      if (returned[slice] != CREDITS)
        full = 1'b0;
    if (readies != 1 || !full)
      fail($sformatf("test mode: %0d link ready and %0d credits for slice 0 after rst_n, expected 1 and %0d for each slice",
                     readies, returned[0], CREDITS));
    else
      note("test mode: link ready and full credits after rst_n");

    // an unknown packet type sets the error flag
    drive_core_word(20'h5_1234);
    repeat (16) @(negedge clk_core);
    expect_status(1, 1'b1, "an unknown type in test mode");

    // a restart of both domains and a BIST request change nothing
    drive_core_word({TYPE_RESTART, 8'h00, 8'(DOMAIN_BOTH)});
    bist_start = 1'b1;
    read_test_credits(64, readies, returned);
    if (readies != 0)
      fail("test mode: a restart sent link ready");
    expect_status(1, 1'b1, "a restart and bist_start in test mode");
    bist_start = 1'b0;
    repeat (4) @(negedge clk_core);

    // rst_n clears the flag at once, and test mode ends in reset
    rst_n = 1'b0;
    @(negedge clk_core);
    expect_status(1, 1'b0, "rst_n in test mode");
    test_mode = 1'b0;
    #(2.0 * RESET_NS);
    rst_n = 1'b1;
  endtask

  // Test mode, then BIST started in mid-frame, then rst_n and a whole
  // correct frame.
  task automatic test_bist();
    real deadline;
    real started;
    int idle_cycles;
    check_test_mode();
    start_chip(CONFIG_NORMAL);
    queue_frame(0);
    queue_frame(1);
    wait_row(3, 400.0);

    // Stop the host at a packet boundary first. A word that reaches the
    // link once BIST holds the core in reset is dropped and sets the error
    // flag, which must otherwise stay clear.
    host_queue.delete();
    idle_cycles = 0;
    while (idle_cycles < 2 && !finished) begin
      @(posedge host_clk);
      idle_cycles = host_valid ? 0 : idle_cycles + 1;
    end

    // start at a falling core edge, away from the rising edge that samples it
    @(negedge clk_core);
    disrupt("bist_start");
    host_abort = 1'b1;
    link_waiting = 1'b1;
    link_ready_grace_until = $realtime + 1_000_000.0;
    bist_start = 1'b1;
    started = $realtime;
    deadline = $realtime + 500_000.0;
    repeat (32) @(posedge clk_core);
    while (status[0] !== 1'b1 && !finished) begin
      @(posedge clk_core);
      #(0.5);
      if ($realtime > deadline) begin
        fail("BIST did not finish within 500 us");
        break;
      end
    end
    note($sformatf("BIST done after %0.1f us", ($realtime - started) / 1000.0));
    expect_status(0, 1'b1, "BIST");
    expect_status(1, 1'b0, "BIST");

    // lower bist_start 1 ns after the edge that raised done, which the test pins allow
    #(0.5);
    bist_start = 1'b0;
    wait_ns(1000.0);

    // rst_n, then normal use
    start_chip(CONFIG_NORMAL);
    link_ready_grace_until = 0.0;
    queue_frame(2);
    queue_frame(3);
    wait_shown(frames_shown + 1, 500.0);
  endtask

  // Each kind of malformed packet sets status[1], which a core restart
  // clears, and none disturbs the frames around it.
  task automatic send_malformed(input int kind);
    case (kind)
      0: begin
        push(KIND_WORD, 0, 32'h5_1234);
        push(KIND_WORD, 0, 32'hF_0000);
      end
      1: begin
        push(KIND_WORD, 0, {TYPE_CHUNK, 8'h03, 8'h00});
        for (int index = 0; index < CHUNK_WORDS; index++)
          push(KIND_WORD, 0, WORD_NOP);
      end
      2: begin
        push(KIND_WORD, 0, {TYPE_CHUNK, 8'h00, 8'(SLICES)});
        for (int index = 0; index < CHUNK_WORDS; index++)
          push(KIND_WORD, 0, WORD_NOP);
      end
      3: begin
        push(KIND_WORD, 0, {TYPE_CONFIG, 8'h00, 8'h60});
      end
      4: begin
        push(KIND_WORD, 0, {TYPE_CONFIG, 8'h02, 8'h6F});
        push(KIND_WORD, 0, WORD_NOP);
        push(KIND_WORD, 0, WORD_NOP);
      end
      default: begin
        push(KIND_WORD, 0, {TYPE_RESTART, 16'h0000});
      end
    endcase
    push(KIND_WORD, 0, WORD_NOP);
  endtask

  task automatic restart_core_quietly();
    int readies;
    readies = link_ready_count;
    push(KIND_RESTART, 0, DOMAIN_CORE);
    wait_link_ready(readies + 1, 20.0);
    wait_full_credits(20.0);
    wait_ns(500.0);
  endtask

  task automatic wait_error_flag(input real limit_us);
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (status[1] !== 1'b1 && !finished) begin
      @(posedge clk_core);
      if ($realtime > deadline) begin
        fail($sformatf("status[1] did not rise within %0.0f us", limit_us));
        return;
      end
    end
  endtask

  task automatic test_malformed();
    string names [6];
    int shown;
    names[0] = "unknown type";
    names[1] = "CHUNK with count";
    names[2] = "CHUNK for slice 4";
    names[3] = "CONFIG with count 0";
    names[4] = "CONFIG past 0x6F";
    names[5] = "RESTART target 0";
    gap_per_mille = 10;
    start_chip(CONFIG_NORMAL);
    queue_frame(0);
    wait_shown(1, 400.0);
    expect_status(1, 1'b0, "clean traffic");
    error_flag_allowed = 1'b1;

    // A slice 0 chunk of zeros names an empty history entry at its first
    // group. The pixels after it are undefined, so its frame is not judged.
    disrupt("a damaged chunk");
    damage_shown = 1'b1;
    damage_block = 0;
    queue_frame(0);
    wait_error_flag(300.0);
    note("status[1] set by a damaged chunk for slice 0");
    host_queue.delete();
    restart_core_quietly();
    expect_status(1, 1'b0, "a core restart");

    // one kind at a time
    for (int kind = 0; kind < 6; kind++) begin
      send_malformed(kind);
      wait_queue_empty(50.0);
      wait_ns(2000.0);
      expect_status(1, 1'b1, names[kind]);
      restart_core_quietly();
      expect_status(1, 1'b0, "a core restart");
    end
    damage_shown = 1'b0;

    // words while the core domain is in reset
    push(KIND_RESTART, 0, DOMAIN_CORE);
    push(KIND_NOP_UNTIL_READY, 0, 0);
    wait_queue_empty(50.0);
    wait_full_credits(20.0);
    wait_ns(1000.0);
    expect_status(1, 1'b1, "words during a core restart");
    restart_core_quietly();
    expect_status(1, 1'b0, "a core restart");

    // a chunk without a credit while no frame runs, so the slot is full
    queue_rows(2, 0, CREDITS - 1, 1'b1);
    wait_queue_empty(100.0);
    wait_ns(2000.0);
    push(KIND_CHUNK, (1 * ROWS + 7) * SLICES + 0, 0);
    wait_queue_empty(20.0);
    wait_ns(2000.0);
    expect_status(1, 1'b1, "a CHUNK without a credit");
    shown = frames_shown;
    resume(CONFIG_NORMAL);
    queue_rows(2, CREDITS, ROWS - 1, 1'b0);

    // every kind again between live chunk packets of the next frame
    for (int kind = 0; kind < 6; kind++) begin
      send_malformed(kind);
      queue_rows(4, kind, kind, kind == 0);
    end
    queue_rows(4, 6, ROWS - 1, 1'b0);
    queue_frame(PICTURE_SEAMS);
    wait_shown(shown + 2, 800.0);
  endtask

  // Put-off chain on the 8-row timing. After the bring-up chain (sets 0
  // and 1), set 2 goes out at the code 4 of set 1, ahead of the rows of
  // frame 1 that its credits still hold back. Set 2 changes V_TOTAL, so its
  // frame is put off. At its code 4 the host sends set 3, which keeps that
  // timing, and its COMMIT, and then no chunk for two panel vsyncs. The rows
  // of frame 1 lie between COMMIT 2 and COMMIT 3, so frame 2 must start with
  // set 2 at the first vsync at which a chunk is held, and set 3 must be
  // copied at the idle vsync after frame 2 and start frame 3 there.
  localparam int PUT_OFF_SETS = 4;
  localparam int V_TOTAL_ADDRESS = 8'h6F;

  // Each set is written whole in two packets, 0x00 to 0x6E from its weights'
  // set and V_TOTAL from the second timing, since a value written and then
  // written back would put set 3 off as well.
  task automatic push_put_off_set(input int weights);
    push_front(KIND_COMMIT, 0, 0);
    push_front(KIND_CONFIG, CONFIG_TIMING_B, (1 << 8) | V_TOTAL_ADDRESS);
    push_front(KIND_CONFIG, weights, ((REGISTERS - 1) << 8) | 0);
  endtask

  task automatic put_off_chain();
    int starts;
    int first;
    int floor;
    int taken;
    int commit_two;
    int commit_three;
    int rises;
    int idle_starts;
    real limit_us;

    // bring-up with set 0, and set 1 at its code 4 behind a second panel restart
    note("put-off chain: bring-up with sets 0 and 1");
    starts = frame_starts;
    reset_chip(2.0 * RESET_NS);
    expect_panel_start(starts);
    limit_us = 3.0 * frame_ns(config_timing(CONFIG_NORMAL)) / 1000.0;
    taken = commit_taken_count;
    push(KIND_CONFIG, CONFIG_NORMAL, (REGISTERS << 8) | 0);
    push(KIND_COMMIT, 0, 0);
    push(KIND_RESTART, 0, DOMAIN_PANEL);
    first = sent_count;
    floor = generation_floor;
    queue_frame(0);
    queue_frame(1);
    wait_taken(taken, limit_us);
    taken = commit_taken_count;
    push_front(KIND_COMMIT, 0, 0);
    push_front(KIND_CONFIG, CONFIG_WEIGHTS_A, (REGISTERS << 8) | 0);
    push_front(KIND_RESTART, 0, DOMAIN_PANEL);

    // set 2 at the code 4 of set 1, ahead of the last rows of frame 1
    wait_taken(taken, limit_us);
    taken = commit_taken_count;
    commit_two = commits_sent + 1;
    push_put_off_set(CONFIG_WEIGHTS_B);
    note("put-off chain: code 4 of set 1, set 2 with the second V_TOTAL sent ahead of the last rows of frame 1");

    // set 3 at the code 4 of set 2, then two panel vsyncs with no chunk
    wait_taken(taken, limit_us);
    commit_three = commits_sent + 1;
    rises = status_rises;
    push_put_off_set(CONFIG_NORMAL);
    note("put-off chain: code 4 of set 2, set 3 sent, no chunk until two panel vsyncs have passed");
    wait_vsyncs(2, limit_us);
    if (status_rises != rises)
      fail($sformatf("put-off chain: status[0] rose %0d times between the code 4 of set 2 and the second vsync after it, with no chunk sent, expected none",
                     status_rises - rises));

    // the chunks of frames 2 and 3
    queue_frame(2);
    queue_frame(3);
    sent_gen_min[first + 2] = floor + 2;
    sent_gen_min[first + 3] = floor + 3;
    wait_ns(5000.0);
    idle_starts = frame_starts;
    wait_position_row(first + PUT_OFF_SETS - 1, 0, 3.0 * limit_us);

    // The put-off frame keeps its place only with a chunk between COMMIT 2 and COMMIT 3.
    if (commits_sent < commit_three || commit_two >= MAX_GENERATIONS)
      fail("put-off chain: COMMIT 3 was not sent");
    else if (chunks_after_commit[commit_two] == 0)
      fail("put-off chain: no chunk was sent between COMMIT 2 and COMMIT 3");
    else
      note($sformatf("put-off chain: %0d chunks sent between COMMIT 2 and COMMIT 3", chunks_after_commit[commit_two]));

    // each frame with its own set, taken last before its first line
    for (int set = 0; set < PUT_OFF_SETS; set++) begin
      int position;
      int shown;
      position = first + set;
      shown = shown_gen[position];
      if (shown < 0)
        fail($sformatf("put-off chain: frame %0d was not shown", set));
      else if (shown != floor + set || shown_taken[position] != floor + set)
        fail($sformatf("put-off chain: frame %0d was decoded with weight set %0d of generation %0d, with generation %0d taken last, expected generation %0d (weight set %0d)",
                       set, gen_weight_set[shown], shown, shown_taken[position], floor + set, set % 3));
      else
        note($sformatf("put-off chain: frame %0d shown with set %0d, generation %0d", set, set, shown));
    end

    // frame 2 at the first vsync after its chunks, frame 3 in the next panel frame
    if (shown_gen[first + 2] >= 0 && shown_panel_frame[first + 2] != idle_starts + 1)
      fail($sformatf("put-off chain: frame 2 was shown %0d panel frames after the one in which its chunks were sent, expected 1",
                     shown_panel_frame[first + 2] - idle_starts));
    expect_consecutive(first, first + 1, "put-off chain");
    expect_consecutive(first + 2, first + 3, "put-off chain");
  endtask

  // Commit rules: a set written in two packets takes effect whole, a
  // CONFIG and a second COMMIT during a pending commit are dropped, a
  // timing change loads whole, and after a core restart no frame starts
  // before the COMMIT, whose set of other weights and rate control then
  // takes effect whole. The run ends with the put-off chain.
  task automatic test_commit();
    int shown;
    int readies;
    int switches;
    gap_per_mille = 10;
    start_chip(CONFIG_NORMAL);
    queue_frame(0);
    queue_frame(1);
    queue_frame(2);
    wait_row(1, 400.0);

    // half of a weight set written during frame 0, the rest with its COMMIT
    // during frame 1, then a CONFIG and a COMMIT while that commit is pending
    push(KIND_CONFIG, CONFIG_WEIGHTS_B, (3 << 8) | FILTER_BASE);
    wait_shown(1, 300.0);
    wait_row(1, 300.0);
    push(KIND_CONFIG, CONFIG_WEIGHTS_B, (3 << 8) | (FILTER_BASE + 3));
    push(KIND_COMMIT, 0, 0);
    push(KIND_CONFIG, CONFIG_WEIGHTS_A, (6 << 8) | FILTER_BASE);
    push(KIND_COMMIT, 0, 0);
    queue_frame(PICTURE_SEAMS);
    wait_shown(2, 300.0);
    if (gen_weight_set[last_gen_shown] != 0)
      fail("a frame used weights that were written but not committed");
    error_flag_allowed = 1'b1;

    // panel timing change in mid-frame, once the weights have been taken
    wait_row(2, 300.0);
    switches = timing_switches;
    push(KIND_CONFIG, CONFIG_TIMING_B, (8 << 8) | PANEL_BASE);
    push(KIND_COMMIT, 0, 0);
    queue_frame(3);
    queue_frame(4);
    queue_frame(0);
    wait_switch(switches, 500.0);
    wait_shown(frames_shown + 1, 300.0);
    if (configs_dropped == 0 || gen_weight_set[generation] != 2)
      fail("the bench did not send a CONFIG during a pending commit");
    expect_status(1, 1'b1, "a CONFIG during a pending commit");

    // core restart, then the configuration held back past a vsync
    wait_row(2, 300.0);
    readies = link_ready_count;
    push_front(KIND_RESTART, 1, DOMAIN_CORE);
    wait_link_ready(readies + 1, 20.0);
    frame_active_forbidden = 1'b1;
    queue_rows(PICTURE_RATE_B, 0, CREDITS - 1, 1'b1);
    wait_ns(2.0 * real'(timing_now.h_total) * PANEL_PERIOD_NS);
    shown = lines_shown;
    wait_ns(1.2 * real'(timing_now.v_total * timing_now.h_total) * PANEL_PERIOD_NS);
    if (lines_shown != shown)
      fail("the panel showed lines before the first COMMIT after a core restart");
    frame_active_forbidden = 1'b0;

    // The set has other weights and another rate-control set, and the
    // picture decodes right only under its own rate control.
    switches = timing_switches;
    push_front(KIND_COMMIT, 0, 0);
    push_front(KIND_CONFIG, CONFIG_RATE_B, (REGISTERS << 8) | 0);
    queue_rows(PICTURE_RATE_B, CREDITS, ROWS - 1, 1'b0);
    shown = frames_shown;
    wait_switch(switches, 500.0);
    wait_shown(shown + 1, 300.0);
    if (gen_weight_set[last_gen_shown] != 1 || sent_picture[show_position] != PICTURE_RATE_B)
      fail("the set sent after the core restart was not used whole");
    put_off_chain();
  endtask

  // A host pause that underflows the panel, and a panel restart in
  // mid-frame, each followed by a whole correct frame.
  task automatic test_underflow();
    int shown;
    int returns;
    int readies;
    int underflows_before;
    gap_per_mille = 10;
    start_chip(CONFIG_NORMAL);

    // pause after three rows of the first frame until the panel underflows
    underflows_before = underflows;
    queue_rows(1, 0, 2, 1'b1);
    push(KIND_HOLD_UNDERFLOW, 0, 400);
    queue_rows(1, 3, ROWS - 1, 1'b0);
    queue_frame(2);
    queue_frame(3);
    shown = frames_shown;
    wait_shown(shown + 1, 800.0);
    if (underflows == underflows_before)
      fail("the host pause did not underflow the panel");

    // panel restart in mid-frame, with the host carrying on
    wait_row(3, 300.0);
    readies = link_ready_count;
    push_front(KIND_RESTART, 0, DOMAIN_PANEL);
    wait_ns(2000.0);
    returns = credit_returns;
    shown = frames_shown;
    queue_frame(4);
    queue_frame(PICTURE_SEAMS);
    wait_shown(shown + 1, 500.0);
    if (link_ready_count != readies)
      fail("a panel restart sent link ready");
    if (credit_returns == returns)
      fail("no credits returned after a panel restart");
  endtask

  // Slices skewed by holding one slice's chunks after the frame start must
  // still show the frame whole, with exact pixels at the seams, and the
  // frame after it, whose 26 colours come from deep in the colour history,
  // must follow whole.
  task automatic test_skew();
    int shown;
    int position;
    gap_per_mille = 10;
    start_chip(CONFIG_NORMAL);
    queue_frame(0);
    wait_shown(1, 400.0);
    wait_queue_empty(200.0);

    // slice 2 starts 10 us after the others
    slice_hold_delay[2] = 10_000.0;
    slice_hold_frame[2] = frame_starts + 1;
    position = sent_count;
    queue_frame(PICTURE_SEAMS);
    shown = frames_shown;
    wait_shown(shown + 1, 400.0);
    if (show_position != position)
      fail($sformatf("the frame decoded with skewed slices was not shown (position %0d shown)", show_position));

    // next, a picture of 26 colours, taken from deep in the colour history
    queue_frame(PICTURE_HISTORY);
    wait_shown(shown + 2, 300.0);
    if (sent_picture[show_position] != PICTURE_HISTORY)
      fail("the colour history picture was not shown after the skewed frame");
  endtask

  // Wait for a number of panel vsync rises at the pins.
  task automatic wait_vsyncs(input int count, input real limit_us);
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    repeat (count) begin
      @(posedge panel_vsync or posedge finished);
      if (finished)
        return;
      if ($realtime > deadline) begin
        fail($sformatf("timeout waiting for %0d panel vsyncs", count));
        return;
      end
    end
  endtask

  // Wait until a row of the frame sent at a position is on the panel, or
  // that frame has been passed over.
  task automatic wait_position_row(input int position, input int row, input real limit_us);
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (!finished && !(show_position == position && show_state == SHOW_ACTIVE && show_row_now >= row)
           && show_position <= position) begin
      @(posedge clk_panel);
      if ($realtime > deadline) begin
        fail($sformatf("timeout waiting for row %0d of the frame at position %0d on the panel", row, position));
        return;
      end
    end
  endtask

  // Wait until the frame sent at a position has left the panel, whole or not.
  task automatic wait_position(input int position, input real limit_us);
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (!finished && !(show_position >= position && show_state != SHOW_ACTIVE)) begin
      @(posedge clk_panel);
      if ($realtime > deadline) begin
        fail($sformatf("timeout waiting for the frame at position %0d on the panel", position));
        return;
      end
    end
  endtask

  function automatic timing_t config_timing(input int config_set);
    timing_t timing;
    timing.h_sync = int'(config_mem[config_set * CONFIG_STRIDE + PANEL_BASE]);
    timing.h_back = int'(config_mem[config_set * CONFIG_STRIDE + PANEL_BASE + 1]);
    timing.h_active = int'(config_mem[config_set * CONFIG_STRIDE + PANEL_BASE + 2]);
    timing.h_total = int'(config_mem[config_set * CONFIG_STRIDE + PANEL_BASE + 3]);
    timing.v_sync = int'(config_mem[config_set * CONFIG_STRIDE + PANEL_BASE + 4]);
    timing.v_back = int'(config_mem[config_set * CONFIG_STRIDE + PANEL_BASE + 5]);
    timing.v_active = int'(config_mem[config_set * CONFIG_STRIDE + PANEL_BASE + 6]);
    timing.v_total = int'(config_mem[config_set * CONFIG_STRIDE + PANEL_BASE + 7]);
    return timing;
  endfunction

  function automatic real frame_ns(input timing_t timing);
    return real'(timing.h_total * timing.v_total) * PANEL_PERIOD_NS;
  endfunction

  // Bring-up with a chain of commits. Sets 0 to 4 are each written whole
  // on the short timing and differ only in their weights (0, 1, 2, 0, 1).
  // The chunks of all five frames follow set 0, and from the code 4 of set
  // 0 on the host sends the next set and its COMMIT in the host cycles
  // after each code 4, so a COMMIT is waiting at every vsync. Frame 0 must
  // show with set 0 from the vsync of the second panel restart, and frame
  // k with set k in the panel frame after frame k - 1.
  localparam int CHAIN_SETS = 5;

  task automatic push_chain_set(input int set);
    push_front(KIND_COMMIT, 0, 0);
    if (set % 3 == 1)
      push_front(KIND_CONFIG, CONFIG_WEIGHTS_A, (6 << 8) | FILTER_BASE);
    if (set % 3 == 2)
      push_front(KIND_CONFIG, CONFIG_WEIGHTS_B, (6 << 8) | FILTER_BASE);
    push_front(KIND_CONFIG, CONFIG_SHORT, (REGISTERS << 8) | 0);
  endtask

  task automatic commit_chain();
    int starts;
    int first;
    int floor;
    int taken;
    int commit_zero;
    real limit_us;
    starts = frame_starts;
    reset_chip(2.0 * RESET_NS);
    expect_panel_start(starts);
    commit_zero = commits_sent + 1;
    push(KIND_CONFIG, CONFIG_SHORT, (REGISTERS << 8) | 0);
    push(KIND_COMMIT, 0, 0);
    push(KIND_RESTART, 0, DOMAIN_PANEL);
    first = sent_count;
    floor = generation_floor;
    for (int set = 0; set < CHAIN_SETS; set++)
      queue_frame((set % 2 == 0) ? PICTURE_SHORT_A : PICTURE_SHORT_B);

    // the next set at each code 4, the first ahead of a second panel restart
    // The vsync of a panel restart comes about 0.3 us after it, so set 1
    // goes first, to be waiting at that vsync.
    limit_us = 3.0 * frame_ns(config_timing(CONFIG_SHORT)) / 1000.0;
    taken = commit_taken_count;
    for (int set = 1; set < CHAIN_SETS && !finished; set++) begin
      wait_taken(taken, limit_us);
      taken = commit_taken_count;
      if (set == 1)
        push_front(KIND_RESTART, 0, DOMAIN_PANEL);
      push_chain_set(set);
      note($sformatf("code 4 of chain set %0d, set %0d and its COMMIT sent", set - 1, set));
    end
    wait_position_row(first + CHAIN_SETS - 1, 0, real'(CHAIN_SETS + 2) * limit_us);

    // Set 0 keeps its place ahead of COMMIT 1 only with a chunk between them.
    if (commit_zero >= MAX_GENERATIONS || chunks_after_commit[commit_zero] == 0)
      fail("commit chain: no chunk was sent between COMMIT 0 and COMMIT 1");
    else
      note($sformatf("commit chain: %0d chunks sent between COMMIT 0 and COMMIT 1", chunks_after_commit[commit_zero]));

    // each frame with its own set, taken last before its first line
    for (int set = 0; set < CHAIN_SETS; set++) begin
      int position;
      position = first + set;
      if (shown_gen[position] < 0)
        fail($sformatf("commit chain: frame %0d was not shown", set));
      else if (gen_weight_set[shown_gen[position]] != set % 3 || shown_taken[position] != floor + set)
        fail($sformatf("commit chain: frame %0d was decoded with weight set %0d while %0d sets had been taken, expected set %0d (weight set %0d) taken last",
                       set, gen_weight_set[shown_gen[position]], shown_taken[position] - floor + 1, set, set % 3));
      else
        note($sformatf("commit chain: frame %0d shown with set %0d", set, set));
    end
    expect_consecutive(first, first + CHAIN_SETS - 1, "commit chain");
  endtask

  // A commit that changes the picture height and V_ACTIVE, from 3 rows to
  // 8 and back to 3, sent with its chunks behind a running frame, must
  // apply whole to the first frame decoded with it. Then the host stops
  // for 20,000 core cycles, several panel frames, and a COMMIT of new
  // weights must apply to the frame whose chunks follow it at once. After
  // two more idle panel frames another COMMIT must be answered with code 4
  // within two panel frames, before any chunk is sent. The run ends with
  // the timing chain.
  task automatic test_heights();
    int position;
    int taken;
    real deadline;
    gap_per_mille = 0;
    commit_chain();

    // rise from 3 rows to 8
    note("commit of 8 rows and V_ACTIVE 8 behind a frame of 3 rows");
    push(KIND_CONFIG, CONFIG_NORMAL, (REGISTERS << 8) | 0);
    push(KIND_COMMIT, 0, 0);
    position = sent_count;
    queue_frame(0);
    sent_gen_min[position] = generation + 1;
    wait_position_row(position, 0, 400.0);

    // fall from 8 rows to 3
    note("commit of 3 rows and V_ACTIVE 3 behind a frame of 8 rows");
    push(KIND_CONFIG, CONFIG_SHORT, (REGISTERS << 8) | 0);
    push(KIND_COMMIT, 0, 0);
    position = sent_count;
    queue_frame(PICTURE_SHORT_A);
    sent_gen_min[position] = generation + 1;
    wait_position(position, 600.0);
    note($sformatf("%0d frames shown, the frame at position %0d last", frames_shown, show_position));

    // pause, then new weights with the chunks right behind the COMMIT
    note("host pause of 20,000 core cycles");
    wait_ns(20_000.0 * period_ns);
    note("weight set 1 committed with the chunks of the next frame behind it");
    push(KIND_CONFIG, CONFIG_WEIGHTS_A, (6 << 8) | FILTER_BASE);
    push(KIND_COMMIT, 0, 0);
    position = sent_count;
    queue_frame(PICTURE_SHORT_B);
    sent_gen_min[position] = generation + 1;
    wait_position(position, 400.0);
    if (show_position == position && gen_weight_set[show_gen] != 1)
      fail($sformatf("the frame sent right behind the COMMIT of weight set 1 was rendered with weight set %0d",
                     gen_weight_set[show_gen]));

    // two idle panel frames, then a COMMIT with no chunk behind it
    wait_ns(2.0 * frame_ns(timing_now));
    note("weight set 2 committed with no chunk sent until code 4");
    taken = commit_taken_count;
    push(KIND_CONFIG, CONFIG_WEIGHTS_B, (6 << 8) | FILTER_BASE);
    push(KIND_COMMIT, 0, 0);
    deadline = $realtime + 2.0 * frame_ns(timing_now);
    while (!finished && commit_taken_count == taken && $realtime < deadline)
      @(posedge host_clk);
    if (commit_taken_count == taken)
      fail($sformatf("no code 4 within two panel frames (%0.1f us) of a COMMIT with no chunk behind it",
                     2.0 * frame_ns(timing_now) / 1000.0));
    else
      note("code 4 for weight set 2 before any chunk");
    position = sent_count;
    queue_frame(PICTURE_SHORT_A);
    sent_gen_min[position] = (commit_taken_count == taken) ? generation + 1 : generation;
    wait_position(position, 400.0);
    if (show_position == position && gen_weight_set[show_gen] != 2)
      fail($sformatf("the frame sent after the COMMIT of weight set 2 was rendered with weight set %0d",
                     gen_weight_set[show_gen]));
    timing_chain();
  endtask

  // Timing chain on the short timings. A set that changes the panel timing
  // goes out with no chunk behind it, and at its code 4 a set of weight
  // set 1 follows with its COMMIT and the chunks of the next frame. The
  // newer set must replace the first, so that frame shows with weight set
  // 1. From then on each set changes V_SYNC (1 and 2 in turn) and new
  // weights, and goes out with its COMMIT and its frame's chunks in the
  // host cycles after the code 4 of the set before. Each frame must show
  // with its own set, and two panel frames after the one before, because
  // each copy puts its frame off to the next vsync.
  localparam int TIMING_CHAIN_SETS = 2;
  localparam int V_SYNC_ADDRESS = 8'h6C;

  task automatic timing_chain();
    int position [TIMING_CHAIN_SETS + 1];
    int gen [TIMING_CHAIN_SETS + 1];
    int taken;
    real limit_us;

    // a put-off set with no chunk, then the set that replaces it
    note("timing chain: set of the second short timing committed with no chunk behind it");
    limit_us = 3.0 * frame_ns(config_timing(CONFIG_SHORT_B)) / 1000.0;
    taken = commit_taken_count;
    push(KIND_CONFIG, CONFIG_SHORT_B, (REGISTERS << 8) | 0);
    push(KIND_COMMIT, 0, 0);
    wait_taken(taken, limit_us);
    taken = commit_taken_count;
    push(KIND_CONFIG, CONFIG_SHORT_B, (REGISTERS << 8) | 0);
    push(KIND_CONFIG, CONFIG_WEIGHTS_A, (6 << 8) | FILTER_BASE);
    push(KIND_COMMIT, 0, 0);
    position[0] = sent_count;
    gen[0] = generation + 1;
    queue_frame(PICTURE_SHORT_B);
    sent_gen_min[position[0]] = gen[0];
    note("timing chain: code 4 seen, weight set 1 committed with the chunks of the next frame behind it");

    // each next set at the code 4 of the one before
    for (int set = 1; set <= TIMING_CHAIN_SETS && !finished; set++) begin
      int weight_set;
      int weights;
      wait_taken(taken, limit_us);
      taken = commit_taken_count;
      weight_set = (set + 1) % 3;
      weights = (weight_set == 0) ? CONFIG_SHORT : (weight_set == 1) ? CONFIG_WEIGHTS_A : CONFIG_WEIGHTS_B;
      push(KIND_CONFIG, (set % 2 == 1) ? CONFIG_SHORT : CONFIG_SHORT_B, (1 << 8) | V_SYNC_ADDRESS);
      push(KIND_CONFIG, weights, (6 << 8) | FILTER_BASE);
      push(KIND_COMMIT, 0, 0);
      position[set] = sent_count;
      gen[set] = generation + 1;
      queue_frame((set % 2 == 1) ? PICTURE_SHORT_A : PICTURE_SHORT_B);
      sent_gen_min[position[set]] = gen[set];
      note($sformatf("timing chain: code 4 of set %0d, set %0d with V_SYNC %0d and weight set %0d sent",
                     set - 1, set, (set % 2 == 1) ? 1 : 2, weight_set));
    end
    wait_position(position[TIMING_CHAIN_SETS], real'(2 * TIMING_CHAIN_SETS + 2) * limit_us / 3.0);

    // each frame with its own set, every second panel frame
    for (int set = 0; set <= TIMING_CHAIN_SETS; set++) begin
      int shown;
      shown = shown_gen[position[set]];
      if (shown < 0)
        fail($sformatf("timing chain: frame %0d was not shown", set));
      else if (shown != gen[set] || shown_taken[position[set]] != gen[set])
        fail($sformatf("timing chain: frame %0d was decoded with weight set %0d of generation %0d, with generation %0d taken last, expected generation %0d (weight set %0d)",
                       set, gen_weight_set[shown], shown, shown_taken[position[set]], gen[set], (set + 1) % 3));
      else
        note($sformatf("timing chain: frame %0d shown with its own set, generation %0d", set, gen[set]));
      if (set > 0 && shown >= 0 && shown_gen[position[set - 1]] >= 0) begin
        if (shown_panel_frame[position[set]] != shown_panel_frame[position[set - 1]] + 2
            || shown_rises[position[set]] != shown_rises[position[set - 1]] + 1)
          fail($sformatf("timing chain: frame %0d was shown %0d panel frames and %0d status[0] rises after the one before, expected 2 and 1",
                         set, shown_panel_frame[position[set]] - shown_panel_frame[position[set - 1]],
                         shown_rises[position[set]] - shown_rises[position[set - 1]]));
      end
    end
  endtask

  // Events at the end of a commit's copy. Each case starts from a core
  // restart, sends a whole set and the chunks of a frame, and times the
  // COMMIT so that the copy starts at a known panel vsync. A RESTART in
  // a running frame gives the latency from queueing it to status, and
  // each event is aimed from that and from the copy's end, 117 core
  // cycles after the vsync, or as measured once status[0] has risen there.
  int copy_end;
  int restart_latency;
  int error_latency;

  task automatic timed_commit(input int config_set, input int picture, output int vsync_edge);
    push(KIND_CONFIG, config_set, (REGISTERS << 8) | 0);
    if (picture >= 0)
      queue_frame(picture);
    wait_queue_empty(200.0);

    // keep the COMMIT out of the last line before a vsync
    while (!finished && (!synced || line_in_frame + 1 >= timing_in_use().v_total))
      @(posedge clk_panel);
    push(KIND_COMMIT, 0, 0);
    @(posedge panel_vsync);
    vsync_edge = core_edges;
  endtask

  task automatic queue_at(input int edge_count, input bit restart);
    while (!finished && core_edges < edge_count)
      @(posedge clk_core);
    if (restart)
      push_front(KIND_RESTART, 1, DOMAIN_CORE);
    else
      push_front(KIND_WORD, 0, 32'h5_1234);
  endtask

  // A RESTART or a link error that lands a cycle or two after status[0]
  // rises at the end of the copy. The error's latency is taken only from
  // events that land well clear of the rise, which a held status cannot
  // delay.
  localparam int NO_DELTA = -1000;

  task automatic status_after_copy(input bit restart, input int offset, output int delta);
    int vsync_edge;
    int queued;
    int readies;
    string what;
    readies = link_ready_count;
    timed_commit(CONFIG_SHORT, PICTURE_SHORT_A, vsync_edge);
    queue_at(vsync_edge + offset, restart);
    queued = core_edges;
    repeat (200) @(posedge clk_core);
    delta = NO_DELTA;
    if (status_rise_edge > vsync_edge) begin
      copy_end = status_rise_edge - vsync_edge;
      if (restart && status_fall_edge > status_rise_edge) begin
        delta = status_fall_edge - status_rise_edge;
      end else if (!restart && error_rise_edge > vsync_edge) begin
        delta = error_rise_edge - status_rise_edge;
        if (delta >= 6 || delta <= -4)
          error_latency = error_rise_edge - queued;
      end
    end
    what = restart ? "RESTART 1" : "a header of unknown type";
    note($sformatf("%s queued %0d core cycles after panel_vsync: status[0] rose %0d cycles after it, status changed again %0d cycles later",
                   what, offset, copy_end, delta));
    if (restart)
      wait_link_ready(readies + 1, 20.0);
    else
      restart_core_quietly();
  endtask

  // Events at the end of a commit's copy: a RESTART 1 and a link error
  // just after it, each against the status hold, and a RESTART 1 while
  // the copy writes the panel timing, after which the panel must run the
  // old or the new timing whole with no commit for three panel frames.
  task automatic test_copy();
    int delta;
    int offset;
    int vsync_edge;
    bit on_a;
    timing_t timing_a;
    timing_t timing_b;
    error_flag_allowed = 1'b1;
    gap_per_mille = 0;
    copy_end = 117;
    restart_latency = 11;
    start_chip(CONFIG_SHORT);
    queue_frame(PICTURE_SHORT_B);
    wait_shown(1, 400.0);

    // restart latency, from a RESTART 1 queued before the first active line of a frame
    queue_frame(PICTURE_SHORT_A);
    wait_queue_empty(200.0);
    wait_ns(3000.0);
    @(posedge panel_vsync);
    wait_ns(2000.0);
    if (status[0] === 1'b1) begin
      int queued;
      int readies;
      readies = link_ready_count;
      queue_at(core_edges + 1, 1'b1);
      queued = core_edges;
      wait_link_ready(readies + 1, 20.0);
      if (status_fall_edge > queued) begin
        restart_latency = status_fall_edge - queued;
        note($sformatf("status[0] fell %0d core cycles after a RESTART 1 was queued", restart_latency));
      end
    end else begin
      note("no frame decoding 2 us after panel_vsync, the restart latency is taken as 11 core cycles");
      restart_core_quietly();
    end

    // RESTART 1 aimed 2 cycles after the rise, a cycle later after one that stopped the copy
    offset = copy_end + 2 - restart_latency;
    for (int attempt = 0; attempt < 2 && !finished; attempt++) begin
      status_after_copy(1'b1, offset, delta);
      if (delta >= 1 && delta <= 3)
        break;
      offset = (delta == NO_DELTA) ? offset + 1 : copy_end + 2 - restart_latency;
    end

    // a link error aimed 2 cycles after the rise
    error_latency = restart_latency;
    for (int attempt = 0; attempt < 2 && !finished; attempt++) begin
      status_after_copy(1'b0, copy_end + 2 - error_latency, delta);
      if (delta >= 1 && delta <= 3)
        break;
    end

    // RESTART 1 while the copy writes 0x68 to 0x6F
    // The pins are judged here instead of by the monitor, which a mixed
    // timing would fail on every line until the run ends. Each commit
    // after the first goes out in the third panel frame after the restart,
    // so its copy starts as that frame ends and the pins are read.
    timing_a = config_timing(CONFIG_SHORT);
    timing_b = config_timing(CONFIG_SHORT_B);
    timing_free = 1'b1;
    on_a = 1'b1;
    timed_commit(CONFIG_SHORT_B, -1, vsync_edge);
    for (int point = 0; point < 2 && !finished; point++) begin
      int readies;
      readies = link_ready_count;
      offset = copy_end - 5 - 3 * point - restart_latency;
      queue_at(vsync_edge + offset, 1'b1);
      note($sformatf("RESTART 1 queued %0d core cycles after panel_vsync, aimed %0d cycles before the copy ends, with timing %s committed",
                     offset, 5 + 3 * point, on_a ? "B" : "A"));
      wait_link_ready(readies + 1, 20.0);
      wait_vsyncs(2, 3.0 * frame_ns(timing_b) / 1000.0);
      if (point == 0) begin
        wait_ns(2.0 * real'(timing_b.h_total) * PANEL_PERIOD_NS);
        on_a = (pin_h_total == timing_a.h_total);
        timed_commit(on_a ? CONFIG_SHORT_B : CONFIG_SHORT, -1, vsync_edge);
      end else begin
        wait_vsyncs(1, 1.5 * frame_ns(timing_b) / 1000.0);
      end
      wait_ns(200.0);
      if ((pin_h_sync == timing_a.h_sync && pin_h_total == timing_a.h_total && pin_v_sync == timing_a.v_sync && pin_v_total == timing_a.v_total)
          || (pin_h_sync == timing_b.h_sync && pin_h_total == timing_b.h_total && pin_v_sync == timing_b.v_sync && pin_v_total == timing_b.v_total))
        note($sformatf("panel on timing %s in the second and third frames after the restart", (pin_h_total == timing_a.h_total) ? "A" : "B"));
      else
        fail($sformatf("in the third frame after a core restart in the copy the panel runs H_SYNC %0d H_TOTAL %0d V_SYNC %0d V_TOTAL %0d, neither timing A (%0d %0d %0d %0d) nor B (%0d %0d %0d %0d)",
                       pin_h_sync, pin_h_total, pin_v_sync, pin_v_total, timing_a.h_sync, timing_a.h_total,
                       timing_a.v_sync, timing_a.v_total, timing_b.h_sync, timing_b.h_total, timing_b.v_sync, timing_b.v_total));
    end
  endtask

  // A frame of the full 1,536 rows at the workload's 427-clock line, which
  // the engines fill only if a 512-pixel line takes at most 1,024 core
  // cycles. A slower engine falls a fraction of a pixel behind each line,
  // which an 8-row frame never shows, so any underflow here fails. The pins
  // cannot name the lane that ran dry. The lane given is the one whose
  // engine read the chunk of that row last, from the credits. The credit
  // spacing over the middle of the frame gives the line, the engine's own
  // once an underflow has freed it from the panel. It follows the compressed
  // data rather than the pixels, so the rate buffer's drift over the window
  // moves it by up to about a cycle.
  int tall_frames_sent;

  task automatic test_full_height();
    string folder;
    int shown;
    int good;
    int underflows_before;
    int late_lane;
    real late_time;
    real panel_line;
    real engine_line [SLICES];
    real slowest;
    bit measured;
    string lines;
    if (!$value$plusargs("cases_full=%s", folder))
      folder = "build/full_height/case";
    load_full_height(folder);
    if (errors > 0)
      return;
    gap_per_mille = 0;
    record_credits = 1'b1;
    start_chip(CONFIG_TALL);
    note($sformatf("full height: %0d frame(s) of %0d rows, H_TOTAL %0d", tall_frames_sent, TALL_ROWS, h_total_workload));

    // feed the rows as credits allow, keeping the host queue short
    fork
      begin : feeder
        for (int frame = 0; frame < tall_frames_sent && !finished; frame++)
          for (int row = 0; row < TALL_ROWS && !finished; row++) begin
            while (host_queue.size() > 4 * SLICES && !finished)
              @(posedge host_clk);
            queue_rows(TALL_PICTURE, row, row, row == 0);
          end
      end
    join_none

    // judge every underflow once the first row is on the panel
    wait_row(0, 2.0 * TALL_FRAME_NS / 1000.0);
    disrupted = 1'b0;
    first_underflow_row = -1;
    underflows_before = underflows;
    shown = frames_shown;
    good = good_lines - 1;
    note("full height: row 0 shown");

    // report every 256 rows on the panel, with slice 0's credit spacing over its last 256 chunks
    fork
      begin : progress
        int last_row;
        int read;
        real spacing;
        last_row = -1;
        while (!finished) begin
          @(posedge panel_hsync);
          if (panel_row != last_row && panel_row % 256 == 255) begin
            read = credit_records[0];
            spacing = (read > 256) ? (credit_times[0][read - 1] - credit_times[0][read - 257]) / 256.0 / period_ns : 0.0;
            note($sformatf("full height: panel row %0d, %0d underflows, chunks read by slice: %0d %0d %0d, spacing %0.1f",
                           panel_row, underflows - underflows_before, credit_records[0] - CREDITS,
                           credit_records[1] - CREDITS, credit_records[SLICES - 1] - CREDITS, spacing));
          end
          last_row = panel_row;
        end
      end
    join_none

    // run until the last frame is decoded and off the panel
    wait_queue_empty(real'(tall_frames_sent) * TALL_FRAME_NS / 1000.0);
    while (status[0] === 1'b1 && !finished)
      @(posedge clk_core);
    while (show_state == SHOW_ACTIVE && !finished)
      @(posedge clk_panel);

    // line from the credit spacing over the middle half of each slice's first frame
    panel_line = real'(h_total_workload) * PANEL_PERIOD_NS / period_ns;
    measured = 1'b1;
    slowest = 0.0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (credit_records[slice] < CREDITS + TALL_ROWS) begin
        measured = 1'b0;
        engine_line[slice] = 0.0;
      end else begin
        engine_line[slice] = (credit_times[slice][CREDITS + 3 * TALL_ROWS / 4] - credit_times[slice][CREDITS + TALL_ROWS / 4])
                             / real'(TALL_ROWS / 2) / period_ns;
        if (engine_line[slice] > slowest)
          slowest = engine_line[slice];
      end
    end
    if (!measured)
      fail("full height: too few credits returned to time the engine line");

    // lane furthest behind at the first underflow
    late_lane = -1;
    late_time = 0.0;
    if (first_underflow_row >= 0)
      for (int slice = 0; slice < SLICES; slice++)
        if (credit_records[slice] > CREDITS + first_underflow_row
            && credit_times[slice][CREDITS + first_underflow_row] > late_time) begin
          late_time = credit_times[slice][CREDITS + first_underflow_row];
          late_lane = slice;
        end

    lines = $sformatf("full height: %0d of %0d frames shown whole, %0d of %0d lines whole and correct, %0d underflows",
                      frames_shown - shown, tall_frames_sent, good_lines - good, tall_frames_sent * TALL_ROWS,
                      underflows - underflows_before);
    if (first_underflow_row >= 0)
      lines = {lines, $sformatf(", the first at row %0d, lane %0d", first_underflow_row, late_lane)};
    note(lines);
    note($sformatf("full height: engine line %0.1f, %0.1f and %0.1f core cycles by credit spacing, panel line %0.1f",
                   engine_line[0], engine_line[1], engine_line[SLICES - 1], panel_line));
    $display("FULL_HEIGHT frames_shown=%0d frames=%0d good_lines=%0d lines=%0d underflows=%0d first_row=%0d first_lane=%0d engine_line=%0.1f panel_line=%0.1f",
             frames_shown - shown, tall_frames_sent, good_lines - good, tall_frames_sent * TALL_ROWS,
             underflows - underflows_before, first_underflow_row, late_lane, slowest, panel_line);
    if (frames_shown - shown != tall_frames_sent)
      fail($sformatf("full height: %0d of %0d frames shown whole", frames_shown - shown, tall_frames_sent));
  endtask

  // run control

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    note($sformatf("summary: %0d frames shown, %0d lines whole and correct, %0d underflows, %0d link ready, %0d commits taken, %0d frame starts timed, %0d status changes held, %0d words sent, %0d errors",
                   frames_shown, good_lines, underflows, link_ready_count, commit_taken_count, frame_start_checks,
                   status_changes - status_hold_errors, words_sent, errors));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  real watchdog_ns = 0.0;

  initial begin : watchdog
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail("watchdog: the run did not end");
    finish_run();
  end

  initial begin : main
    real period;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("period_ns=%f", period))
      period = 8.333;
    period_ns = period;
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0001_0DCD);
    if (random_state == 0)
      random_state = 1;
    h_total_workload = int'($ceil(2.0 * real'(SLICE_WIDTH) * period_ns / PANEL_PERIOD_NS));
    if ($value$plusargs("h_total=%d", h_total_workload))
      note($sformatf("H_TOTAL %0d from the command line", h_total_workload));
    if (!$value$plusargs("frames=%d", tall_frames_sent) || tall_frames_sent < 1)
      tall_frames_sent = 1;
    watchdog_ns = (test_name == "full_height") ? WATCHDOG_NS + real'(tall_frames_sent + 1) * TALL_FRAME_NS : WATCHDOG_NS;
    note($sformatf("test %s, seed %0d, core period %0.3f ns", test_name, seed, period_ns));
    load_cases();

    // power-on pulse
    // rst_n falls before the first clock edge, so that every asynchronous
    // reset sees an edge from any start state. In a simulation that starts
    // from zeros a reset synchronizer's output starts low and never falls,
    // so flops with a nonzero reset value behind it keep their zeros. The
    // first pulse lets every synchronizer rise once, so that the asserting
    // edge of the next rst_n reaches them. Nothing is judged until then.
    #0.5;
    rst_n = 1'b0;
    #(2.0 * RESET_NS);
    rst_n = 1'b1;
    #(5.0 * PANEL_PERIOD_NS);

    case (test_name)
      "workload": test_workload();
      "resets": test_resets();
      "restarts": test_restarts();
      "bist": test_bist();
      "malformed": test_malformed();
      "commit": test_commit();
      "underflow": test_underflow();
      "skew": test_skew();
      "heights": test_heights();
      "copy": test_copy();
      "full_height": test_full_height();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // settle, then report
    wait_ns(2000.0);
    if (frames_shown == 0)
      fail("no frame was shown");
    if (frame_start_checks == 0)
      fail("no frame start was timed against panel_vsync");
    if (status_changes == 0)
      fail("no change of status was checked for its hold");
    finish_run();
  end

endmodule
