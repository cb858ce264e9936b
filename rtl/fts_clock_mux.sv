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
  logic       clk_out_n;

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

  always_ff @(posedge clk_eth) begin
    eth_clock_select_enable <= ~eth_select_effective & ~eth_clock_select_grant & ~eth_ack_seen & (&eth_clock_select_quiet);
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

  // acknowledge and enable load from the same grant in the same cycle, so a low acknowledge means a closed branch
  always_ff @(posedge clk_otn) begin
    otn_clock_select_ack <= otn_grant_seen;
    otn_clock_select_enable <= otn_grant_seen & otn_select_otn & otn_rst_n;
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

  // root
  // The branches meet in a NOR and an inverter rather than an OR. An OR3x4 falls 25 ps later than it rises (SLVT at
  // SS, 15 fF), which stretches every high phase of the core clock by as much. The pair is matched within 3 ps.
  NOR3x2_ASAP7_75t_R branch_nor (
    .A (eth_gated),
    .B (otn_gated),
    .C (scan_gated),
    .Y (clk_out_n)
  );

  INVx8_ASAP7_75t_R root_inverter (
    .A (clk_out_n),
    .Y (clk_out)
  );

endmodule
