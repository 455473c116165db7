// Reset X check bench

`timescale 1ns/100fs

module xcheck_tb #(
  parameter real RESET_NS = 100.0,
  parameter real SETTLE_NS = 1000.0,
  parameter real END_NS = 20000.0,
  parameter real STEP_NS = 1.0
);

  logic        clk_core = 1'b0;
  logic        host_clk = 1'b0;
  logic        clk_panel = 1'b0;
  logic        rst_n = 1'b0;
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
    .host_valid      (1'b0),
    .host_data       (20'd0),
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
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .bist_start      (1'b0),
    .status          (status)
  );

  always #4.1665 clk_core = ~clk_core;
  always #5.0 host_clk = ~host_clk;
  always #10.0 clk_panel = ~clk_panel;

  localparam int OUTPUTS = 8;
  string names [OUTPUTS] = '{"host_credit", "host_credit_clk", "panel_clk", "panel_de", "panel_hsync",
                             "panel_vsync", "status[0]", "status[1]"};
  logic [OUTPUTS-1:0] outputs;
  assign outputs = {status[1], status[0], panel_vsync, panel_hsync, panel_de, panel_clk, host_credit_clk,
                    host_credit};

  int   samples;
  int   unknown [OUTPUTS];
  int   high [OUTPUTS];
  real  first [OUTPUTS];
  int   bad;
  real  next_report;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown[i] = 0;
      high[i] = 0;
      first[i] = -1.0;
    end
    samples = 0;

    // hold reset for its minimum, then release it
    #(RESET_NS) rst_n = 1'b1;
    $display("rst_n released at %0t, sampling every %0.1f ns from %0.0f ns to %0.0f ns", $realtime, STEP_NS,
      RESET_NS + SETTLE_NS, END_NS);

    // sample 0.1 ps off the 0.5 ps grid that every clock edge and cell
    // delay falls on, so that no sample meets a transition
    #(SETTLE_NS + STEP_NS / 2 + 0.0001);
    next_report = 2000.0;
    while ($realtime < END_NS) begin
      samples++;
      for (int i = 0; i < OUTPUTS; i++)
        if ($isunknown(outputs[i])) begin
          if (unknown[i] == 0) begin
            first[i] = $realtime;
            $display("  %s is %b at %0t", names[i], outputs[i], $realtime);
          end
          unknown[i]++;
        end else if (outputs[i]) begin
          high[i]++;
        end
      if ($realtime >= next_report) begin
        bad = 0;
        for (int i = 0; i < OUTPUTS; i++) bad += unknown[i];
        $display("At %0t: %0d samples, %0d unknown", $realtime, samples, bad);
        $fflush;
        next_report += 2000.0;
      end
      #(STEP_NS);
    end

    // show how often each output was high, so that a quiet output is seen
    for (int i = 0; i < OUTPUTS; i++)
      $display("  %-15s high in %0d, unknown in %0d of %0d samples", names[i], high[i], unknown[i], samples);

    bad = 0;
    for (int i = 0; i < OUTPUTS; i++)
      if (unknown[i] != 0) begin
        $display("  %s first unknown at %0.1f ns", names[i], first[i]);
        bad++;
      end
    if (bad == 0 && samples > 0) begin
      $display("XCHECK PASS: %0d outputs known in all %0d samples", OUTPUTS, samples);
      $finish;
    end else begin
      $display("XCHECK FAIL: %0d of %0d outputs unknown", bad, OUTPUTS);
      $fatal(1, "X check failed");
    end
  end

endmodule
