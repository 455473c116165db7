// Packet demultiplexer

module pkt_demux
  import hydrangea_pkg::*;
  import config_defaults_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              word_valid,
  input  logic [19:0]       word_data,
  output logic              word_ready,

  output logic [SLICES-1:0] chunk_start,
  input  logic [SLICES-1:0] slot_free,
  input  logic [SLICES-1:0] chunk_held,
  output logic [SLICES-1:0] write_valid,
  output logic [63:0]       write_data,
  input  logic [SLICES-1:0] write_ready,
  input  logic [SLICES-1:0] credit_return,

  output logic              code_valid,
  output logic [2:0]        code,
  input  logic              code_ready,

  output logic              cfg_valid,
  output logic [7:0]        cfg_addr,
  output logic [15:0]       cfg_data,
  input  logic              vsync,
  input  logic [SLICES-1:0] frame_done,
  output logic              frame_start,
  output logic              frame_active,

  output logic              packet_error,
  output logic              restart_core,
  output logic              restart_panel
);

  localparam int SLICE_BITS = $clog2(SLICES);
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  typedef enum logic [1:0] {
    PARSE_HEADER,
    PARSE_CHUNK,
    PARSE_CONFIG
  } parse_state_t;

  // accept words
  logic                  out_valid;
  logic [SLICE_BITS-1:0] out_slice;
  logic                  out_accept;
  logic                  take;

  assign out_accept = out_valid & write_ready[out_slice];
  assign word_ready = ~out_valid | out_accept;
  assign take = word_valid & word_ready;

  // split the header
  logic [3:0] header_type;
  logic [7:0] header_count;
  logic [7:0] header_target;
  logic       header_slice_ok;
  logic       header_range_ok;

  assign header_type = word_data[19:16];
  assign header_count = word_data[15:8];
  assign header_target = word_data[7:0];
  assign header_slice_ok = (header_count == '0) && (header_target < 8'(SLICES));
  assign header_range_ok = (header_count != '0) && ({1'b0, header_target} + {1'b0, header_count} <= 9'(CFG_REGS));

  // freeze the shadow set
  logic commit_pending;
  logic commit_taken;
  logic commit_taken_due;
  logic frozen;
  logic commit_request;

  assign frozen = commit_pending | commit_taken_due;

  // parse packets
  parse_state_t          state;
  logic [7:0]            remaining;
  logic                  keep;
  logic [SLICE_BITS-1:0] slice;
  logic [6:0]            config_address;
  logic                  header_take;

  assign header_take = take & (state == PARSE_HEADER);
  assign commit_request = header_take & (header_type == PKT_COMMIT) & ~frozen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= PARSE_HEADER;
      remaining <= '0;
      keep <= 1'b0;
      slice <= '0;
      config_address <= '0;
      chunk_start <= '0;
      packet_error <= 1'b0;
      restart_core <= 1'b0;
      restart_panel <= 1'b0;
    end else begin
      chunk_start <= '0;
      packet_error <= 1'b0;
      restart_core <= 1'b0;
      restart_panel <= 1'b0;
      if (take) begin
        case (state)
          PARSE_HEADER: begin
            case (header_type)
              PKT_NOP: begin
              end
              PKT_CHUNK: begin
                if (!header_slice_ok) begin
                  packet_error <= 1'b1;
                end else begin
                  state <= PARSE_CHUNK;
                  remaining <= 8'(CHUNK_LINK_WORDS - 1);
                  slice <= header_target[SLICE_BITS-1:0];
                  keep <= slot_free[header_target[SLICE_BITS-1:0]];
                  chunk_start[header_target[SLICE_BITS-1:0]] <= slot_free[header_target[SLICE_BITS-1:0]];
                  packet_error <= ~slot_free[header_target[SLICE_BITS-1:0]];
                end
              end
              PKT_CONFIG: begin
                if (!header_range_ok) begin
                  packet_error <= 1'b1;
                end else begin
                  state <= PARSE_CONFIG;
                  remaining <= header_count - 8'd1;
                  config_address <= header_target[6:0];
                  keep <= ~frozen;
                  packet_error <= frozen;
                end
              end
              PKT_COMMIT: begin
              end
              PKT_RESTART: begin
                restart_core <= header_target[0] && (header_target[7:2] == '0);
                restart_panel <= header_target[1] && (header_target[7:2] == '0);
                packet_error <= (header_target[1:0] == '0) || (header_target[7:2] != '0);
              end
              default: begin
                packet_error <= 1'b1;
              end
            endcase
          end
          PARSE_CHUNK: begin
            remaining <= remaining - 8'd1;
            if (remaining == '0)
              state <= PARSE_HEADER;
          end
          default: begin
            remaining <= remaining - 8'd1;
            config_address <= config_address + 7'd1;
            if (remaining == '0)
              state <= PARSE_HEADER;
          end
        endcase
      end
    end
  end

  // pack chunk bits into 64-bit words
  // Chunk words fill the accumulator a nibble at a time, so its fill is
  // kept in nibbles. The padding after the last chunk bit is dropped.
  logic [63:0] pack_acc;
  logic [3:0]  pack_fill;
  logic [83:0] pack_window;
  logic [4:0]  pack_total;
  logic        pack_full;
  logic        pack_take;
  logic        pack_last;

  assign pack_window = {pack_acc, 20'd0} | (84'(word_data) << (7'd64 - {1'b0, pack_fill, 2'b00}));
  assign pack_total = {1'b0, pack_fill} + 5'd5;
  assign pack_full = pack_total[4];
  assign pack_take = take & (state == PARSE_CHUNK) & keep;
  assign pack_last = (remaining == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_acc <= '0;
      pack_fill <= '0;
    end else if (pack_take) begin
      if (pack_last) begin
        pack_acc <= '0;
        pack_fill <= '0;
      end else if (pack_full) begin
        pack_acc <= {pack_window[19:0], 44'd0};
        pack_fill <= pack_total[3:0];
      end else begin
        pack_acc <= pack_window[83:20];
        pack_fill <= pack_total[3:0];
      end
    end
  end

  // hold the finished word
  logic word_done;
  logic out_clk;

  assign word_done = pack_take & pack_full;

  clk_gate u_out_clk_gate (
    .clk     (clk),
    .enable  (word_done),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    write_data <= pack_window[83:20];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_slice <= '0;
    end else if (word_done) begin
      out_valid <= 1'b1;
      out_slice <= slice;
    end else if (out_accept) begin
      out_valid <= 1'b0;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_write_valid
    assign write_valid[s] = out_valid & (out_slice == SLICE_BITS'(s));
  end

  // shadow registers
  // Each register has its own clock gate, which replaces a load mux on
  // every bit. The gate also opens during reset, so that the reset value
  // is loaded even when reset is entered without an edge. Bits above a
  // register's width are not kept.
  logic [15:0] shadow [CFG_REGS];
  logic        shadow_write;

  assign shadow_write = take & (state == PARSE_CONFIG) & keep;

  for (genvar r = 0; r < CFG_REGS; r++) begin : g_shadow
    localparam int WIDTH = cfg_width(r);
    localparam logic [15:0] RESET = cfg_reset(r);

    if (WIDTH > 0) begin : g_stored
      logic             enable;
      logic             register_clk;
      logic [WIDTH-1:0] value;

      assign enable = (shadow_write & (config_address == 7'(r))) | ~rst_n;

      clk_gate u_clk_gate (
        .clk     (clk),
        .enable  (enable),
        .scan_en (scan_en),
        .gclk    (register_clk)
      );

      always_ff @(posedge register_clk or negedge rst_n) begin
        if (!rst_n)
          value <= RESET[WIDTH-1:0];
        else
          value <= word_data[WIDTH-1:0];
      end

      assign shadow[r] = 16'(value);
    end else begin : g_unused
      assign shadow[r] = '0;
    end
  end

  // note a panel timing change since the last copy
  // Only a write whose low 11 bits, the bits that the panel uses, differ
  // from the register's value counts, so a host that rewrites its whole
  // set every frame keeps the frame rate. The flag is set by reset as
  // well, because the shadow then holds the reset timing while the panel
  // keeps the timing it runs.
  logic [7:0] timing_differs;

  for (genvar i = 0; i < 8; i++) begin : g_timing_compare
    localparam int ADDRESS = int'(CFG_PANEL_BASE) + i;

    assign timing_differs[i] = (config_address == 7'(ADDRESS)) && (word_data[10:0] != shadow[ADDRESS][10:0]);
  end

  logic timing_changed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      timing_changed <= 1'b1;
    else if (shadow_write && timing_differs != '0)
      timing_changed <= 1'b1;
    else if (commit_taken)
      timing_changed <= 1'b0;
  end

  // sequence frames
  logic       copy_valid;
  logic [6:0] copy_address;

  frame_ctrl u_frame_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .commit_request (commit_request),
    .commit_pending (commit_pending),
    .commit_taken   (commit_taken),
    .timing_changed (timing_changed),
    .vsync          (vsync),
    .frame_done     (frame_done),
    .chunk_held     (|chunk_held),
    .chunk_taken    (|chunk_start),
    .copy_valid     (copy_valid),
    .copy_address   (copy_address),
    .frame_start    (frame_start),
    .frame_active   (frame_active)
  );

  // drive the configuration bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cfg_addr <= '0;
      cfg_data <= '0;
    end else begin
      cfg_valid <= copy_valid;
      if (copy_valid) begin
        cfg_addr <= {1'b0, copy_address};
        cfg_data <= shadow[copy_address];
      end
    end
  end

  // queue credit codes
  // After reset link ready goes first, then the full credits of every
  // slice, because the host voids its credits when link ready arrives.
  logic                   link_ready_due;
  logic [CREDIT_BITS-1:0] credits_due [SLICES];
  logic [SLICES-1:0]      credit_waiting;
  logic [SLICE_BITS-1:0]  credit_slice;
  logic                   code_push;

  for (genvar s = 0; s < SLICES; s++) begin : g_credit_waiting
    assign credit_waiting[s] = (credits_due[s] != '0);
  end

  always_comb begin
    credit_slice = '0;
    for (int s = SLICES - 1; s >= 0; s--) begin
      if (credit_waiting[s])
        credit_slice = SLICE_BITS'(s);
    end
  end

  assign code_valid = link_ready_due | commit_taken_due | (|credit_waiting);
  assign code_push = code_valid & code_ready;

  always_comb begin
    if (link_ready_due)
      code = CREDIT_LINK_READY;
    else if (commit_taken_due)
      code = CREDIT_COMMIT_TAKEN;
    else
      code = 3'(credit_slice);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_ready_due <= 1'b1;
      commit_taken_due <= 1'b0;
    end else begin
      if (code_push)
        link_ready_due <= 1'b0;
      if (commit_taken)
        commit_taken_due <= 1'b1;
      else if (code_push && !link_ready_due)
        commit_taken_due <= 1'b0;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_credits_due
    logic credit_sent;

    assign credit_sent = code_push & ~link_ready_due & ~commit_taken_due & (credit_slice == SLICE_BITS'(s));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        credits_due[s] <= CREDIT_BITS'(CREDITS);
      else
        credits_due[s] <= credits_due[s] + CREDIT_BITS'(credit_return[s]) - CREDIT_BITS'(credit_sent);
    end
  end

  // check the packing and the queue
  assert property (@(posedge clk) disable iff (!rst_n) !(pack_take && pack_last && !pack_full));
  assert property (@(posedge clk) disable iff (!rst_n) !(commit_taken && commit_taken_due));
  assert property (@(posedge clk) disable iff (!rst_n) !(word_done && out_valid && !out_accept));

endmodule
