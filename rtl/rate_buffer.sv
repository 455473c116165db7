// Rate buffer

module rate_buffer
  import hydrangea_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mem_rst_n,
  input  logic        scan_en,

  input  logic        chunk_start,
  output logic        slot_free,
  output logic        chunk_held,

  input  logic        write_valid,
  input  logic [63:0] write_data,
  output logic        write_ready,

  output logic        rb_valid,
  output logic [63:0] rb_data,
  input  logic        rb_ready,

  output logic        credit_return,

  input  bist_bus_t   bist,
  output logic        bist_fail
);

  localparam int SLOT_BITS = $clog2(CREDITS + 1);
  localparam int FILL_BITS = $clog2(RB_USED_WORDS + 1);
  localparam int WORD_BITS = $clog2(CHUNK_WORDS);
  localparam int PREFETCH = 2;

  // count chunk slots
  logic [SLOT_BITS-1:0] slots_used;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      slots_used <= '0;
    else
      slots_used <= slots_used + SLOT_BITS'(chunk_start) - SLOT_BITS'(credit_return);
  end

  assign slot_free = (slots_used != SLOT_BITS'(CREDITS));
  assign chunk_held = (slots_used != '0);

  // hold one write
  // The holding register is free again in the cycle in which its write is
  // presented, because the wrapper takes the data in the middle of that
  // cycle.
  logic        hold_valid;
  logic [63:0] hold_data;
  logic        hold_load;
  logic        hold_clk;
  logic        mem_req;
  logic        mem_we;
  logic [7:0]  mem_addr;
  logic        write_presented;

  assign write_presented = mem_req & mem_we;
  assign write_ready = ~hold_valid | write_presented;
  assign hold_load = write_valid & write_ready;

  clk_gate u_hold_clk_gate (
    .clk     (clk),
    .enable  (hold_load),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= write_data;
  end

  // choose the next access
  // The choice is registered, so the wrapper's request inputs come
  // straight from flops. An engine read wins a tie, and the write waits in
  // the holding register.
  logic [FILL_BITS-1:0] stored;
  logic [7:0]           write_address;
  logic [7:0]           read_address;
  logic [1:0]           prefetch_count;
  logic                 read_wait_1;
  logic                 read_wait_2;
  logic [2:0]           prefetch_reserved;
  logic                 read_presented;
  logic                 read_go;
  logic                 write_go;

  assign read_presented = mem_req & ~mem_we;
  assign prefetch_reserved = 3'(prefetch_count) + 3'(read_presented) + 3'(read_wait_1) + 3'(read_wait_2);
  assign read_go = (stored != '0) && (prefetch_reserved < 3'(PREFETCH));
  assign write_go = hold_valid & ~write_presented & ~read_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      mem_req <= 1'b0;
      mem_we <= 1'b0;
      mem_addr <= '0;
      stored <= '0;
      write_address <= '0;
      read_address <= '0;
      read_wait_1 <= 1'b0;
      read_wait_2 <= 1'b0;
    end else begin
      if (hold_load)
        hold_valid <= 1'b1;
      else if (write_presented)
        hold_valid <= 1'b0;
      mem_req <= read_go | write_go;
      mem_we <= write_go;
      mem_addr <= read_go ? read_address : write_address;
      stored <= stored + FILL_BITS'(write_go) - FILL_BITS'(read_go);
      if (write_go)
        write_address <= (write_address == 8'(RB_USED_WORDS - 1)) ? '0 : write_address + 8'd1;
      if (read_go)
        read_address <= (read_address == 8'(RB_USED_WORDS - 1)) ? '0 : read_address + 8'd1;
      read_wait_1 <= read_presented;
      read_wait_2 <= read_wait_1;
    end
  end

  // memory
  logic [63:0] read_data;

  sram_sp #(
    .WORDS (256),
    .BITS  (64)
  ) u_rb_mem (
    .clk       (clk),
    .rst_n     (mem_rst_n),
    .scan_en   (scan_en),
    .req       (mem_req),
    .we        (mem_we),
    .addr      (mem_addr),
    .wdata     (hold_data),
    .rdata     (read_data),
    .bist      (bist),
    .bist_fail (bist_fail)
  );

  // prefetch for the engine
  logic [63:0] prefetch_data_0;
  logic [63:0] prefetch_data_1;
  logic        prefetch_head;
  logic        prefetch_tail;
  logic        prefetch_push;
  logic        prefetch_pop;
  logic        prefetch_clk_0;
  logic        prefetch_clk_1;

  assign prefetch_push = read_wait_2;
  assign prefetch_pop = rb_valid & rb_ready;
  assign rb_valid = (prefetch_count != '0);
  assign rb_data = prefetch_head ? prefetch_data_1 : prefetch_data_0;

  clk_gate u_prefetch_clk_gate_0 (
    .clk     (clk),
    .enable  (prefetch_push & ~prefetch_tail),
    .scan_en (scan_en),
    .gclk    (prefetch_clk_0)
  );

  clk_gate u_prefetch_clk_gate_1 (
    .clk     (clk),
    .enable  (prefetch_push & prefetch_tail),
    .scan_en (scan_en),
    .gclk    (prefetch_clk_1)
  );

  always_ff @(posedge prefetch_clk_0) begin
    prefetch_data_0 <= read_data;
  end

  always_ff @(posedge prefetch_clk_1) begin
    prefetch_data_1 <= read_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_count <= '0;
      prefetch_head <= 1'b0;
      prefetch_tail <= 1'b0;
    end else begin
      prefetch_count <= prefetch_count + 2'(prefetch_push) - 2'(prefetch_pop);
      if (prefetch_push)
        prefetch_tail <= ~prefetch_tail;
      if (prefetch_pop)
        prefetch_head <= ~prefetch_head;
    end
  end

  // return a credit per chunk read
  logic [WORD_BITS-1:0] chunk_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_word <= '0;
      credit_return <= 1'b0;
    end else begin
      credit_return <= 1'b0;
      if (prefetch_pop) begin
        if (chunk_word == WORD_BITS'(CHUNK_WORDS - 1)) begin
          chunk_word <= '0;
          credit_return <= 1'b1;
        end else begin
          chunk_word <= chunk_word + 1'b1;
        end
      end
    end
  end

  // check occupancy
  logic [FILL_BITS:0] occupancy;

  assign occupancy = (FILL_BITS+1)'(stored) + (FILL_BITS+1)'(prefetch_reserved);

  assert property (@(posedge clk) disable iff (!rst_n) !(write_go && occupancy >= (FILL_BITS+1)'(RB_USED_WORDS)));
  assert property (@(posedge clk) disable iff (!rst_n) !(chunk_start && !slot_free));
  assert property (@(posedge clk) disable iff (!rst_n) !(prefetch_push && prefetch_count == 2'(PREFETCH)));

endmodule
