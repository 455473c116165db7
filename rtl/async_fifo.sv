// Asynchronous FIFO with Gray-coded pointers

module async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_ready
);

  logic [WIDTH-1:0] storage [DEPTH];

  // write side
  logic [AW:0] wr_bin;
  logic [AW:0] wr_gray;
  logic [AW:0] rd_gray;
  logic [AW:0] rd_gray_sync;
  logic [AW:0] wr_bin_next;
  logic        wr_push;

  // A write side in reset takes no word, so a writer that leaves reset
  // first waits for it.
  assign wr_push = wr_valid & wr_ready;
  assign wr_bin_next = wr_bin + (AW+1)'(wr_push);
  assign wr_ready = wr_rst_n & (wr_gray != {~rd_gray_sync[AW:AW-1], rd_gray_sync[AW-2:0]});

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_push)
      storage[wr_bin[AW-1:0]] <= wr_data;
  end

  sync_2ff #(.WIDTH(AW+1)) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  // read side
  logic [AW:0] rd_bin;
  logic [AW:0] wr_gray_sync;
  logic [AW:0] rd_bin_next;
  logic        rd_pop;

  assign rd_valid = (rd_gray != wr_gray_sync);
  assign rd_pop = rd_valid & rd_ready;
  assign rd_bin_next = rd_bin + (AW+1)'(rd_pop);
  assign rd_data = storage[rd_bin[AW-1:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  sync_2ff #(.WIDTH(AW+1)) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

endmodule
