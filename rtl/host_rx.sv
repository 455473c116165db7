// Host link receiver

module host_rx (
  input  logic        clk_host,
  input  logic        rst_host_n,
  input  logic        rst_link_n,

  input  logic        host_valid,
  input  logic [19:0] host_data,
  output logic        host_credit,
  output logic        host_credit_clk,

  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_core_link_n,

  output logic        word_valid,
  output logic [19:0] word_data,
  input  logic        word_ready,

  input  logic        code_valid,
  input  logic [2:0]  code,
  output logic        code_ready,

  output logic        link_error
);

  // capture at the pads
  logic        valid_capture;
  logic [19:0] data_capture;

  always_ff @(posedge clk_host or negedge rst_host_n) begin
    if (!rst_host_n)
      valid_capture <= 1'b0;
    else
      valid_capture <= host_valid;
  end

  always_ff @(posedge clk_host) begin
    data_capture <= host_data;
  end

  // open the link after the core reset
  logic link_up;

  always_ff @(posedge clk_host or negedge rst_link_n) begin
    if (!rst_link_n)
      link_up <= 1'b0;
    else
      link_up <= 1'b1;
  end

  // cross into the core domain
  logic fifo_ready;
  logic word_push;
  logic word_drop;

  assign word_push = valid_capture & link_up;
  assign word_drop = valid_capture & ~(link_up & fifo_ready);

  async_fifo #(
    .WIDTH (20),
    .DEPTH (16)
  ) u_word_fifo (
    .wr_clk   (clk_host),
    .wr_rst_n (rst_link_n),
    .wr_valid (word_push),
    .wr_data  (data_capture),
    .wr_ready (fifo_ready),
    .rd_clk   (clk_core),
    .rd_rst_n (rst_core_n),
    .rd_valid (word_valid),
    .rd_data  (word_data),
    .rd_ready (word_ready)
  );

  // flag dropped words
  // The flag is cleared in the first cycle of a core reset and then set by
  // any word dropped during it, so a core restart clears older link errors
  // and still reports the words that it dropped.
  logic link_was_up;
  logic link_error_host;

  always_ff @(posedge clk_host or negedge rst_host_n) begin
    if (!rst_host_n) begin
      link_was_up <= 1'b0;
      link_error_host <= 1'b0;
    end else begin
      link_was_up <= link_up;
      if (word_drop)
        link_error_host <= 1'b1;
      else if (link_was_up && !link_up)
        link_error_host <= 1'b0;
    end
  end

  sync_2ff u_link_error_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (link_error_host),
    .q     (link_error)
  );

  // bring credit codes to the host domain
  logic       frame_code_valid;
  logic [2:0] frame_code;
  logic       frame_code_ready;

  async_fifo #(
    .WIDTH (3),
    .DEPTH (4)
  ) u_code_fifo (
    .wr_clk   (clk_core),
    .wr_rst_n (rst_core_link_n),
    .wr_valid (code_valid),
    .wr_data  (code),
    .wr_ready (code_ready),
    .rd_clk   (clk_host),
    .rd_rst_n (rst_link_n),
    .rd_valid (frame_code_valid),
    .rd_data  (frame_code),
    .rd_ready (frame_code_ready)
  );

  // send credit frames
  credit_tx u_credit_tx (
    .clk             (clk_host),
    .rst_n           (rst_link_n),
    .code_valid      (frame_code_valid),
    .code            (frame_code),
    .code_ready      (frame_code_ready),
    .host_credit     (host_credit),
    .host_credit_clk (host_credit_clk)
  );

  // check the word FIFO
  // The demultiplexer drains faster than the link fills, so a full FIFO
  // means a stall in the core, not a fault of the host.
  assert property (@(posedge clk_host) disable iff (!rst_link_n) !(word_push && !fifo_ready));

endmodule
