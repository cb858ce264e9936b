`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_BITS = 8192;
  localparam int EXTRA_BITS = 128;

  logic         clk_eth;
  logic         clk_otn;
  logic         clk_ring;
  logic         clk_scan;
  logic         rst_core_n;
  logic         rst_ring_n;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;
  wire  [3:0]   east_valid;
  wire  [263:0] east_block;
  wire  [23:0]  east_client;
  wire          ring_out_valid;
  wire  [48:0]  ring_out_data;

  stonecrop_fts dut (
    .clk_eth          (clk_eth),
    .clk_otn          (clk_otn),
    .rst_core_n       (rst_core_n),
    .west_valid       (1'b0),
    .west_round_start (1'b0),
    .west_block       (264'd0),
    .west_slot        (24'd0),
    .west_stamp       (64'd0),
    .east_valid       (east_valid),
    .east_block       (east_block),
    .east_client      (east_client),
    .clk_ring         (clk_ring),
    .rst_ring_n       (rst_ring_n),
    .ring_in_valid    (1'b0),
    .ring_in_data     (49'd0),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .clk_scan         (clk_scan),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // shift mode: only the scan clock runs
  initial begin
    clk_eth = 1'b0;
    clk_otn = 1'b0;
    clk_ring = 1'b0;
    clk_scan = 1'b0;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
  end

  always #5 clk_scan = ~clk_scan;

  int          length [CHAINS];
  int          parity [CHAINS];
  logic [31:0] state [CHAINS];
  logic [MAX_BITS-1:0] pattern [CHAINS];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  int          ones [CHAINS];
  int          zeros [CHAINS];

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  initial begin
    string table_path;
    int    file;
    int    seed;
    int    longest;
    int    total;
    int    failures;
    logic  expected;

    if (!$value$plusargs("chains=%s", table_path)) begin
      $display("SCAN FAIL: no +chains=FILE given");
      $fatal(1);
    end
    file = $fopen(table_path, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot read %0s", table_path);
      $fatal(1);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d", length[chain], parity[chain]) != 2 || length[chain] < 1) begin
        $display("SCAN FAIL: chain %0d missing from %0s", chain, table_path);
        $fatal(1);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    $fclose(file);
    total = longest + EXTRA_BITS;
    if (total > MAX_BITS) begin
      $display("SCAN FAIL: %0d bits exceed the pattern store of %0d", total, MAX_BITS);
      $fatal(1);
    end

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E3779B9 * (seed + 1) + 32'h7F4A7C15 * (chain + 1);
      compared[chain] = 0;
      mismatches[chain] = 0;
      ones[chain] = 0;
      zeros[chain] = 0;
    end
    $display("shifting %0d bits into %0d chains, seed %0d", total, CHAINS, seed);

    // bit n goes in before rising edge n and leaves after edge n + length - 1
    for (int n = 0; n < total; n++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = xorshift(state[chain]);
        pattern[chain][n] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      @(posedge clk_scan);
      @(negedge clk_scan);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (n >= length[chain] - 1) begin
          expected = pattern[chain][n - length[chain] + 1] ^ parity[chain][0];
          compared[chain]++;
          if (pattern[chain][n - length[chain] + 1]) begin
            ones[chain]++;
          end else begin
            zeros[chain]++;
          end
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("chain %0d: shift %0d scan_out %b, expected %b", chain, n, scan_out[chain], expected);
            end
          end
        end
      end
    end

    // each stage held every compared bit on its way out, so both values passed every stage
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d length %5d parity %0d compared %4d ones %4d zeros %4d mismatches %0d", chain,
               length[chain], parity[chain], compared[chain], ones[chain], zeros[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < 65 || ones[chain] == 0 || zeros[chain] == 0) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $display("SCAN FAIL: %0d chains", failures);
      $fatal(1);
    end
    $display("SCAN PASS");
    $finish(0);
  end

endmodule
