`timescale 1ps/1fs
module fts_clock_mux_tb;

  localparam realtime ETH_HALF = 470.5;
  localparam realtime OTN_HALF = 500.0;
  localparam realtime MIN_PULSE = 470.5;

  logic clk_eth = 1'b0;
  logic clk_otn = 1'b0;
  logic clk_scan = 1'b0;
  logic scan_mode = 1'b0;
  logic rst_n_async = 1'b0;
  logic select_async = 1'b0;
  logic use_async = 1'b0;
  wire  clk_out;
  wire  select_otn;

  // core side: reset synchronizer and MODE flop on the muxed clock
  logic core_rst_n;
  logic mode = 1'bx;
  logic mode_toggle = 1'b0;

  fts_clock_mux dut (
    .clk_eth     (clk_eth),
    .clk_otn     (clk_otn),
    .clk_scan    (clk_scan),
    .scan_mode   (scan_mode),
    .rst_n_async (rst_n_async),
    .select_otn  (select_otn),
    .clk_out     (clk_out)
  );

  fts_sync_reset core_reset (
    .clk         (clk_out),
    .rst_n_async (rst_n_async),
    .scan_mode   (scan_mode),
    .rst_n       (core_rst_n)
  );

  always @(posedge clk_out) begin
    if (!core_rst_n)
      mode <= 1'b0;
    else if (mode_toggle)
      mode <= ~mode;
  end

  assign select_otn = use_async ? select_async : mode;

  integer seed;
  integer state;
  realtime eth_phase;
  realtime otn_phase;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    state = seed;
    eth_phase = ($urandom(state) % 941);
    otn_phase = ($urandom % 1000);
    eth_phase = eth_phase + ($urandom % 100) / 100.0;
    otn_phase = otn_phase + ($urandom % 100) / 100.0;
    $display("seed %0d eth phase %0.2f ps otn phase %0.2f ps", seed, eth_phase, otn_phase);
  end

  initial begin
    #(eth_phase);
    forever #(ETH_HALF) clk_eth = ~clk_eth;
  end

  initial begin
    #(otn_phase);
    forever #(OTN_HALF) clk_otn = ~clk_otn;
  end

  always #5000 clk_scan = ~clk_scan;

  // pulse checker
  realtime last_edge = -1.0;
  realtime width;
  realtime min_high = 1.0e9;
  realtime min_low = 1.0e9;
  logic    checking = 1'b0;
  integer  errors = 0;
  integer  edges = 0;
  integer  x_events = 0;

  always @(clk_out) begin
    if (checking) begin
      if (clk_out !== 1'b0 && clk_out !== 1'b1) begin
        x_events = x_events + 1;
        errors = errors + 1;
        if (x_events < 5) $display("ERROR %0t clk_out is %b", $realtime, clk_out);
      end else begin
        if (last_edge >= 0.0) begin
          width = $realtime - last_edge;
          if (clk_out === 1'b0 && width < min_high) min_high = width;
          if (clk_out === 1'b1 && width < min_low) min_low = width;
          if (width < MIN_PULSE - 0.001) begin
            errors = errors + 1;
            if (errors < 10) $display("ERROR %0t %s pulse of %0.3f ps", $realtime, clk_out ? "low" : "high", width);
          end
        end
        last_edge = $realtime;
        edges = edges + 1;
      end
    end
  end

  // source of the core clock, from the period between rising edges
  // only clean 0 to 1 edges count, so an unknown gated clock has no period
  realtime last_rise = -1.0;
  realtime period = 0.0;
  logic    previous_out = 1'bx;
  always @(clk_out) begin
    if (clk_out === 1'b1 && previous_out === 1'b0) begin
      if (last_rise >= 0.0) period = $realtime - last_rise;
      last_rise = $realtime;
    end else if (clk_out !== 1'b0 && clk_out !== 1'b1) begin
      last_rise = -1.0;
      period = 0.0;
    end
    previous_out = clk_out;
  end

  // longest core clock stop of the register-driven switches, by direction
  realtime stop_to_otn = 0.0;
  realtime stop_to_eth = 0.0;
  realtime gap;
  realtime last_fall = 0.0;
  logic    measuring = 1'b0;
  always @(negedge clk_out) last_fall = $realtime;
  always @(posedge clk_out) begin
    gap = $realtime - last_fall;
    if (measuring && gap > 1500.0) begin
      if (mode === 1'b1 && gap > stop_to_otn) stop_to_otn = gap;
      if (mode === 1'b0 && gap > stop_to_eth) stop_to_eth = gap;
    end
  end

  task automatic expect_source(input string name, input realtime expected);
    realtime start;
    start = $realtime;
    repeat (3) @(posedge clk_out);
    if (period < expected - 0.01 || period > expected + 0.01) begin
      errors = errors + 1;
      $display("ERROR %0t expected %s period %0.1f ps, saw %0.1f ps", $realtime, name, expected, period);
    end
  endtask

  // every flop of the mux known
  task automatic expect_known(input string where);
    logic [23:0] flops;
    flops = {dut.eth_clock_select_reset.chain, dut.eth_clock_select_sync.chain, dut.eth_clock_select_ack_sync.chain,
             dut.eth_clock_select_grant, dut.eth_clock_select_quiet, dut.eth_clock_select_enable,
             dut.otn_clock_select_reset.chain, dut.otn_clock_select_sync.chain, dut.otn_clock_select_grant_sync.chain,
             dut.otn_clock_select_ack, dut.otn_clock_select_enable};
    if ($isunknown(flops)) begin
      errors = errors + 1;
      $display("ERROR %0t unknown flop in the mux %s: %b", $realtime, where, flops);
    end
  endtask

  // cycles of clk_eth from reset assertion to the first core clock edge
  task automatic reset_pulse(input string where);
    integer cycles;
    cycles = 0;
    @(posedge clk_eth);
    rst_n_async = 1'b0;
    fork
      begin : count_eth
        forever begin
          @(posedge clk_eth);
          cycles = cycles + 1;
        end
      end
      begin
        // the core clock was possibly running before, so wait for an eth-period run of edges
        repeat (2) @(posedge clk_out);
        while (period < 940.99 || period > 941.01) @(posedge clk_out);
      end
      begin
        #200000;
        errors = errors + 1;
        $display("ERROR %0t no core clock in reset %s", $realtime, where);
      end
    join_any
    disable fork;
    $display("%0t reset %s: core clock from clk_eth %0d eth cycles after reset assertion", $realtime, where, cycles);
    if (cycles > 24) begin
      errors = errors + 1;
      $display("ERROR reset %s took %0d cycles", where, cycles);
    end
    #100000;
    expect_known(where);
    if (mode !== 1'b0) begin
      errors = errors + 1;
      $display("ERROR mode not reset");
    end
    rst_n_async = 1'b1;
    #20000;
  endtask

  // power-up: every flop unknown, both clocks running, reset low
  initial begin
    wait (period > 940.99 && period < 941.01);
    $display("power-up: core clock from clk_eth after %0.1f eth cycles", ($realtime - eth_phase) / 941.0);
  end

  initial begin
    #400000000;
    $display("FAIL timeout, errors %0d", errors);
    $finish;
  end

  integer switch;
  integer wait_cycles;
  integer async_switches = 0;
  integer core_switches = 0;
  realtime pulse;

  initial begin
    #1;
    // power-up reset, with every flop unknown
    #200000;
    checking = 1'b1;
    rst_n_async = 1'b1;
    expect_known("at power-up");
    #20000;
    expect_source("eth", 941.0);

    // MODE toggled by the core, including back-to-back writes
    measuring = 1'b1;
    for (switch = 0; switch < 400; switch++) begin
      wait_cycles = (switch % 4 == 0) ? 1 + ($urandom % 3) : 1 + ($urandom % 40);
      @(posedge clk_out);
      mode_toggle <= 1'b1;
      @(posedge clk_out);
      mode_toggle <= 1'b0;
      core_switches = core_switches + 1;
      repeat (wait_cycles) @(posedge clk_out);
      if (wait_cycles > 24) expect_source(mode ? "otn" : "eth", mode ? 1000.0 : 941.0);
    end

    measuring = 1'b0;
    $display("longest core clock stop: %0.1f ns switching to otn, %0.1f ns switching to eth", stop_to_otn / 1000.0, stop_to_eth / 1000.0);
    // reset in OTN mode and in the middle of a switch
    if (mode !== 1'b1) begin
      @(posedge clk_out);
      mode_toggle <= 1'b1;
      @(posedge clk_out);
      mode_toggle <= 1'b0;
      repeat (40) @(posedge clk_out);
    end
    expect_source("otn", 1000.0);
    reset_pulse("in otn mode");
    for (switch = 0; switch < 20; switch++) begin
      @(posedge clk_out);
      mode_toggle <= 1'b1;
      @(posedge clk_out);
      mode_toggle <= 1'b0;
      repeat ($urandom % 6) @(posedge clk_out);
      reset_pulse("during a switch");
    end

    // select driven at random times and for random widths, faster than any register write
    use_async = 1'b1;
    for (switch = 0; switch < 2000; switch++) begin
      pulse = 100.0 + ($urandom % 40000) + ($urandom % 1000) / 1000.0;
      if (switch % 3 == 0) pulse = 50.0 + ($urandom % 3000);
      #(pulse);
      select_async = ~select_async;
      async_switches = async_switches + 1;
    end
    select_async = 1'b1;
    #100000;
    expect_source("otn", 1000.0);
    select_async = 1'b0;
    #100000;
    expect_source("eth", 941.0);
    use_async = 1'b0;

    // scan_mode is static, so its own edges are not checked for pulse width
    checking = 1'b0;
    scan_mode = 1'b1;
    #50000;
    expect_source("scan", 10000.0);
    scan_mode = 1'b0;
    #50000;
    expect_source("eth", 941.0);

    $display("core switches %0d, asynchronous select changes %0d, clk_out edges %0d", core_switches, async_switches, edges);
    $display("shortest high pulse %0.3f ps, shortest low pulse %0.3f ps", min_high, min_low);
    if (errors == 0)
      $display("PASS seed %0d", seed);
    else
      $display("FAIL seed %0d errors %0d", seed, errors);
    $finish;
  end

endmodule
