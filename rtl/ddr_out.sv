// Panel DDR output stage

module ddr_out #(
  parameter int WIDTH = 40
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic [WIDTH-1:0] even,
  input  logic [WIDTH-1:0] odd,
  output logic [WIDTH-1:0] data_out,
  output logic             clk_out
);

  // launch both beats on the rising edge
  logic [WIDTH-1:0] even_launch;
  logic [WIDTH-1:0] odd_launch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_launch <= '0;
      odd_launch <= '0;
    end else begin
      even_launch <= even;
      odd_launch <= odd;
    end
  end

  // select by the clock next to the pads
  // The even beat is driven while the clock is high. In test mode the select
  // is held high, so that every bit changes only after the rising edge and
  // case analysis leaves no path from the falling edge to the pins.
  logic [WIDTH-1:0] data_select;

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sg13g2_or2_1 u_select (
      .A (clk),
      .B (test_mode),
      .X (data_select[i])
    );

    sg13g2_mux2_2 u_mux (
      .A0 (odd_launch[i]),
      .A1 (even_launch[i]),
      .S  (data_select[i]),
      .X  (data_out[i])
    );
  end

  // forward the clock
  // The forwarded clock passes through the same two cells as every data
  // select, with the test input tied low, so that it follows the clock in
  // every mode and only the pads' own edges differ from the data.
  logic clk_select;

  sg13g2_or2_1 u_clk_select (
    .A (clk),
    .B (1'b0),
    .X (clk_select)
  );

  sg13g2_mux2_2 u_clk_mux (
    .A0 (1'b0),
    .A1 (1'b1),
    .S  (clk_select),
    .X  (clk_out)
  );

endmodule
