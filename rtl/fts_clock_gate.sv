module fts_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The gate drives the mux's OR across the mux area, and an x1 gave 217 ps of slew there.
  ICGx4_ASAP7_75t_R gate (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
