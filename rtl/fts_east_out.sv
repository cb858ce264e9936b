module fts_east_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   exit_valid,
  input  logic [263:0] exit_block,
  input  logic [23:0]  exit_client,
  output logic [3:0]   east_valid,
  output logic [263:0] east_block,
  output logic [23:0]  east_client
);

  // blocks and clients are forced to zero on lanes without a block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid <= '0;
      east_block <= '0;
      east_client <= '0;
    end else begin
      east_valid <= exit_valid;
      for (int lane = 0; lane < 4; lane++) begin
        east_block[66*lane +: 66] <= exit_valid[lane] ? exit_block[66*lane +: 66] : 66'd0;
        east_client[6*lane +: 6] <= exit_valid[lane] ? exit_client[6*lane +: 6] : 6'd0;
      end
    end
  end

endmodule
