module fts_sync_reset #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_n
);

  logic [STAGES-1:0] chain;

  // the pin is sampled like data, so assertion also takes STAGES cycles and the pin reset must be wider than that
  always_ff @(posedge clk) begin
    chain <= {chain[STAGES-2:0], rst_n_async};
  end

  // held inactive during shift
  assign rst_n = chain[STAGES-1] | scan_mode;

endmodule
