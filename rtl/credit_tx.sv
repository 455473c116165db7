// Credit frame sender

module credit_tx (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       code_valid,
  input  logic [2:0] code,
  output logic       code_ready,

  output logic       host_credit,
  output logic       host_credit_clk
);

  // delay the clear
  // The reset clears the sender only after it has been low for four
  // cycles, so a frame already started is always finished, and lets it go
  // at once when it ends. The delay flops need no reset of their own, since
  // they sample the held reset. In test mode the reset stays high while
  // shifting, so the sender is never cleared then.
  logic [3:0] clear_delay;
  logic       sender_rst_n;

  always_ff @(posedge clk) begin
    clear_delay <= {clear_delay[2:0], rst_n};
  end

  assign sender_rst_n = rst_n | clear_delay[3];

  // shift out frames
  // Codes come from a FIFO side that takes the same reset, asserted on this
  // clock, so none is offered from the edge at which a reset starts.
  logic [3:0] frame_bits;
  logic [2:0] bits_left;
  logic       code_take;

  assign code_ready = (bits_left == 3'd0) || (bits_left == 3'd1);
  assign code_take = code_valid & code_ready;

  always_ff @(posedge clk or negedge sender_rst_n) begin
    if (!sender_rst_n) begin
      frame_bits <= '0;
      bits_left <= '0;
    end else begin
      case (bits_left)
        3'd2, 3'd3, 3'd4: begin
          frame_bits <= {frame_bits[2:0], 1'b0};
          bits_left <= bits_left - 3'd1;
        end
        default: begin
          if (code_take) begin
            frame_bits <= {1'b1, code};
            bits_left <= 3'd4;
          end else begin
            frame_bits <= '0;
            bits_left <= '0;
          end
        end
      endcase
    end
  end

  // The top frame bit drives the pad with no logic after it.
  assign host_credit = frame_bits[3];

  // forward the clock
  // A kit buffer marks the forwarding point, so the flow can place it and
  // the launch flop on one clock leaf next to the pads.
  sg13g2_buf_4 u_clock_forward (
    .A (clk),
    .X (host_credit_clk)
  );

endmodule
