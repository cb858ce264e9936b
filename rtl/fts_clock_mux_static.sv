module fts_clock_mux_static (
  input  logic clk_ring,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  logic ring_gated;
  logic scan_gated;

  fts_clock_gate ring_branch (
    .clk         (clk_ring),
    .enable      (~scan_mode),
    .test_enable (1'b0),
    .gated_clk   (ring_gated)
  );

  fts_clock_gate scan_branch (
    .clk         (clk_scan),
    .enable      (scan_mode),
    .test_enable (1'b0),
    .gated_clk   (scan_gated)
  );

  assign clk_out = ring_gated | scan_gated;

endmodule
