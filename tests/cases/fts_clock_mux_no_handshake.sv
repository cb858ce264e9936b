// A bad input for the core clock mux bench (make clock-mux-sim-bad): the mux of rtl/fts_clock_mux.sv without the
// handshake between its clock domains, so that one gate can open before the other has closed. The bench must fail it.

module fts_clock_mux (
  input  logic clk_eth,
  input  logic clk_otn,
  input  logic clk_scan,
  input  logic scan_mode,
  input  logic rst_n_async,
  input  logic select_otn,
  output logic clk_out
);

  // every flop here runs on a raw line clock and carries clock_select in its
  // name, which keeps it off the scan chains

  logic       eth_rst_n;
  logic       eth_select_otn;
  logic       eth_select_effective;
  logic       eth_ack_seen;
  logic       eth_clock_select_grant;
  logic [7:0] eth_clock_select_quiet;
  logic       eth_clock_select_enable;
  logic       otn_rst_n;
  logic       otn_select_otn;
  logic       otn_grant_seen;
  logic       otn_clock_select_ack;
  logic       otn_clock_select_enable;
  logic       eth_gated;
  logic       otn_gated;
  logic       scan_gated;

  // ethernet side
  fts_sync_reset eth_clock_select_reset (
    .clk         (clk_eth),
    .rst_n_async (rst_n_async),
    .scan_mode   (scan_mode),
    .rst_n       (eth_rst_n)
  );

  fts_sync_bit eth_clock_select_sync (
    .clk (clk_eth),
    .d   (select_otn),
    .q   (eth_select_otn)
  );

  fts_sync_bit eth_clock_select_ack_sync (
    .clk (clk_eth),
    .d   (otn_clock_select_ack),
    .q   (eth_ack_seen)
  );

  // MODE is unknown until the core has been reset on this clock, so it is ignored in reset
  assign eth_select_effective = eth_select_otn & eth_rst_n;

  // the grant to the otn side is a four-phase handshake with its acknowledge.
  // It rises only with the ethernet branch closed and falls only once the otn
  // side has acknowledged, so a stale acknowledge cannot open both branches.
  always_ff @(posedge clk_eth) begin
    if (!eth_rst_n) begin
      eth_clock_select_grant <= 1'b0;
    end else if (eth_clock_select_grant) begin
      eth_clock_select_grant <= eth_select_otn | ~eth_ack_seen;
    end else begin
      eth_clock_select_grant <= eth_select_otn & ~eth_clock_select_enable & ~eth_ack_seen;
    end
  end

  // a reset drops the grant without waiting for the acknowledge. The branch
  // then waits eight cycles with grant and acknowledge low, longer than a
  // grant takes to come back as an acknowledge, before it opens.
  always_ff @(posedge clk_eth) begin
    eth_clock_select_quiet <= {eth_clock_select_quiet[6:0], 1'b1} & {8{~eth_clock_select_grant & ~eth_ack_seen}};
  end

  // the ethernet branch follows its own synchronized select without waiting for the otn branch to close
  always_ff @(posedge clk_eth) begin
    eth_clock_select_enable <= ~eth_select_effective;
  end

  // otn side
  fts_sync_reset otn_clock_select_reset (
    .clk         (clk_otn),
    .rst_n_async (rst_n_async),
    .scan_mode   (scan_mode),
    .rst_n       (otn_rst_n)
  );

  fts_sync_bit otn_clock_select_sync (
    .clk (clk_otn),
    .d   (select_otn),
    .q   (otn_select_otn)
  );

  fts_sync_bit otn_clock_select_grant_sync (
    .clk (clk_otn),
    .d   (eth_clock_select_grant),
    .q   (otn_grant_seen)
  );

  // the otn branch follows its own synchronized select without waiting for the ethernet branch to close
  always_ff @(posedge clk_otn) begin
    otn_clock_select_ack <= otn_grant_seen;
    otn_clock_select_enable <= otn_select_otn & otn_rst_n;
  end

  // branches
  fts_clock_gate eth_branch (
    .clk         (clk_eth),
    .enable      (eth_clock_select_enable & ~scan_mode),
    .test_enable (1'b0),
    .gated_clk   (eth_gated)
  );

  fts_clock_gate otn_branch (
    .clk         (clk_otn),
    .enable      (otn_clock_select_enable & ~scan_mode),
    .test_enable (1'b0),
    .gated_clk   (otn_gated)
  );

  fts_clock_gate scan_branch (
    .clk         (clk_scan),
    .enable      (scan_mode),
    .test_enable (1'b0),
    .gated_clk   (scan_gated)
  );

  assign clk_out = eth_gated | otn_gated | scan_gated;

endmodule
