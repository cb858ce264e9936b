`timescale 1ps/1fs
`ifndef CORE_CLOCK
`define CORE_CLOCK dut.clk_core
`endif

module mode_switch_tb;

  localparam realtime ETH_PERIOD = 1.0e6 / 1062.5;
  localparam realtime OTN_PERIOD = 1000.0;
  localparam realtime RING_PERIOD = 5000.0;
  localparam realtime MIN_PULSE = ETH_PERIOD / 2.0;
  localparam int CLIENT = 7;
  localparam int UNASSIGNED = 63;

  localparam int OP_WRITE = 0;
  localparam int OP_READ = 1;
  localparam int OP_REPLY = 2;
  localparam int STATUS_OK = 0;
  localparam int STATUS_REFUSED = 2;
  localparam int ADDR_CONTROL = 'h000;
  localparam int ADDR_DWELL = 'h001;
  localparam int ADDR_SWAP = 'h002;
  localparam int ADDR_STATUS = 'h003;
  localparam int ADDR_SLOT_ERRORS = 'h004;
  localparam int ADDR_DROPPED_BLOCKS = 'h005;
  localparam int ADDR_LATE_PATCHES = 'h006;
  localparam int ADDR_CALENDAR_A = 'h040;
  localparam int ADDR_CALENDAR_B = 'h080;

  // run settings
  integer  seed = 1;
  integer  rounds = 12;
  integer  dwell_first = 1;
  integer  dwell_second = 4;
  integer  latency_error = 0;
  integer  error_lines = 20;
  realtime clock_latency = 0.0;
  realtime eth_phase;
  realtime otn_phase;
  realtime ring_phase;

  // xorshift, so that a seed gives the same run in every simulator
  logic [31:0] random_state = 32'd1;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("dwell_first=%d", dwell_first));
    void'($value$plusargs("dwell_second=%d", dwell_second));
    void'($value$plusargs("latency_error=%d", latency_error));
    void'($value$plusargs("error_lines=%d", error_lines));
    void'($value$plusargs("clock_latency=%f", clock_latency));
    random_state = 32'h9E37_79B9 ^ 32'(seed);
    repeat (8) void'(random32());
    eth_phase = (random32() % 94100) / 100.0;
    otn_phase = (random32() % 100000) / 100.0;
    ring_phase = (random32() % 500000) / 100.0;
    $display("seed %0d: clk_eth phase %0.2f ps, clk_otn phase %0.2f ps, clk_ring phase %0.2f ps, clock latency %0.1f ps",
             seed, eth_phase, otn_phase, ring_phase, clock_latency);
  end

  // clocks
  logic clk_eth = 1'b0;
  logic clk_otn = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_scan = 1'b0;

  initial begin
    #1;
    #(eth_phase);
    forever #(ETH_PERIOD / 2.0) clk_eth = ~clk_eth;
  end

  initial begin
    #1;
    #(otn_phase);
    forever #(OTN_PERIOD / 2.0) clk_otn = ~clk_otn;
  end

  initial begin
    #1;
    #(ring_phase);
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  // design
  logic         rst_core_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic         west_valid = 1'b0;
  logic         west_round_start = 1'b0;
  logic [263:0] west_block = '0;
  logic [23:0]  west_slot = '0;
  logic [63:0]  west_stamp = '0;
  wire  [3:0]   east_valid;
  wire  [263:0] east_block;
  wire  [23:0]  east_client;
  logic         ring_in_valid = 1'b0;
  logic [48:0]  ring_in_data = '0;
  wire          ring_out_valid;
  wire  [48:0]  ring_out_data;
  wire  [15:0]  scan_out;

  stonecrop_fts dut (
    .clk_eth          (clk_eth),
    .clk_otn          (clk_otn),
    .rst_core_n       (rst_core_n),
    .west_valid       (west_valid),
    .west_round_start (west_round_start),
    .west_block       (west_block),
    .west_slot        (west_slot),
    .west_stamp       (west_stamp),
    .east_valid       (east_valid),
    .east_block       (east_block),
    .east_client      (east_client),
    .clk_ring         (clk_ring),
    .rst_ring_n       (rst_ring_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .clk_scan         (clk_scan),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (16'b0),
    .scan_out         (scan_out)
  );

  integer errors = 0;

`ifdef SDF_ANNOTATE
  string sdf_file;

  // the grouped netlist is annotated one group at a time, each from its own file in the +sdf folder
  initial begin
    if (!$value$plusargs("sdf=%s", sdf_file))
      $fatal(1, "a netlist run needs +sdf=FILE");
`ifdef SDF_GROUPS
    `SDF_GROUPS(sdf_file)
`else
    $sdf_annotate(sdf_file, dut);
`endif
    $display("SDF annotated from %s", sdf_file);
    $fflush();
  end
`endif

  // a pulse under the floor repeats every cycle, so those are printed apart from the other errors and only the first
  // few of them
  integer short_pulses = 0;
  integer other_errors = 0;

  task automatic fail(input string text);
    errors = errors + 1;
    other_errors = other_errors + 1;
    if (other_errors <= error_lines) $display("ERROR %0t: %s", $realtime, text);
  endtask

  // the verdicts at the end are printed whatever came before
  task automatic fail_final(input string text);
    errors = errors + 1;
    $display("ERROR %0t: %s", $realtime, text);
  endtask

  task automatic fail_pulse(input string text);
    errors = errors + 1;
    short_pulses = short_pulses + 1;
    if (short_pulses <= 10) $display("ERROR %0t: %s", $realtime, text);
  endtask

  // core clock at the mux output
  wire     core_clock = `CORE_CLOCK;
  logic    pulse_checking = 1'b0;
  realtime last_edge = -1.0;
  realtime width;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  integer  core_edges = 0;
  realtime last_rise = -1.0;
  realtime core_period = 0.0;
  realtime last_fall = 0.0;
  realtime stop = 0.0;
  realtime longest_stop = 0.0;
  integer  stops = 0;

  // shortest pulses by segment: steady ethernet, the switch to otn, steady otn, the switch back, steady ethernet
  localparam int SEGMENTS = 5;
  string   segment_name [SEGMENTS] = '{"steady eth", "switch to otn", "steady otn", "switch to eth", "steady eth again"};
  integer  segment = 0;
  string   level_name [2] = '{"high", "low"};
  realtime segment_high [SEGMENTS] = '{1.0e9, 1.0e9, 1.0e9, 1.0e9, 1.0e9};
  realtime segment_low [SEGMENTS] = '{1.0e9, 1.0e9, 1.0e9, 1.0e9, 1.0e9};

  // delay from each line clock pin to the mux output, read in steady running
  realtime eth_rise_at = 0.0;
  realtime eth_fall_at = 0.0;
  realtime otn_rise_at = 0.0;
  realtime otn_fall_at = 0.0;
  realtime eth_rise_delay = -1.0;
  realtime eth_fall_delay = -1.0;
  realtime otn_rise_delay = -1.0;
  realtime otn_fall_delay = -1.0;

`ifdef SDF_ANNOTATE
  // waveform of the clocks around each switch, with +vcd=FILE
  string vcd_file;

  initial begin
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      $dumpfile(vcd_file);
      $dumpvars(0, core_clock, clk_eth, clk_otn);
      $dumpoff;
      forever begin
        @(segment);
        if (segment % 2 == 1) $dumpon;
        else $dumpoff;
      end
    end
  end
`endif

  always @(posedge clk_eth) eth_rise_at = $realtime;
  always @(negedge clk_eth) eth_fall_at = $realtime;
  always @(posedge clk_otn) otn_rise_at = $realtime;
  always @(negedge clk_otn) otn_fall_at = $realtime;

  always @(core_clock) begin
    if (pulse_checking) begin
      if (core_clock !== 1'b0 && core_clock !== 1'b1) begin
        fail($sformatf("core clock is %b", core_clock));
      end else begin
        if (last_edge >= 0.0) begin
          width = $realtime - last_edge;
          if (core_clock === 1'b0 && width < shortest_high) shortest_high = width;
          if (core_clock === 1'b1 && width < shortest_low) shortest_low = width;
          if (core_clock === 1'b0 && width < segment_high[segment]) segment_high[segment] = width;
          if (core_clock === 1'b1 && width < segment_low[segment]) segment_low[segment] = width;
          if (width < MIN_PULSE - 0.001) begin
            if (core_clock === 1'b0) fail_pulse($sformatf("core clock high pulse of %0.3f ps", width));
            else fail_pulse($sformatf("core clock low pulse of %0.3f ps", width));
          end
          // the waveform around each switch, one line for each pulse
          if (segment % 2 == 1)
            $display("pulse %s: %s from %0.3f ns to %0.3f ns, %0.3f ps", segment_name[segment],
                     level_name[core_clock], last_edge / 1000.0, $realtime / 1000.0, width);
        end
        if (segment % 2 == 0) begin
          if (segment == 2 && core_clock === 1'b1) otn_rise_delay = $realtime - otn_rise_at;
          if (segment == 2 && core_clock === 1'b0) otn_fall_delay = $realtime - otn_fall_at;
          if (segment != 2 && core_clock === 1'b1) eth_rise_delay = $realtime - eth_rise_at;
          if (segment != 2 && core_clock === 1'b0) eth_fall_delay = $realtime - eth_fall_at;
        end
        last_edge = $realtime;
        core_edges = core_edges + 1;
      end
    end
  end

  always @(posedge core_clock) begin
    if (last_rise >= 0.0) core_period = $realtime - last_rise;
    last_rise = $realtime;
    stop = $realtime - last_fall;
    if (pulse_checking && stop > 1500.0) begin
      stops = stops + 1;
      if (stop > longest_stop) longest_stop = stop;
      $display("%0t: core clock stopped low for %0.1f ns", $realtime, stop / 1000.0);
      $fflush();
    end
  end

  always @(negedge core_clock) last_fall = $realtime;

  // waits until the mux output runs at the expected period for four rising edges in a row
  task automatic expect_source(input string name, input realtime period);
    integer matched;
    integer edges;
    matched = 0;
    edges = 0;
    while (matched < 4 && edges < 400) begin
      @(posedge core_clock);
      edges = edges + 1;
      if (core_period > period - 0.01 && core_period < period + 0.01)
        matched = matched + 1;
      else
        matched = 0;
    end
    if (matched < 4)
      fail($sformatf("core clock not from %s: period %0.2f ps", name, core_period));
  endtask

  // line side: the west row of a cycle is driven after the cycle's edge, the east pins are sampled before the next
  logic        line_otn = 1'b0;
  longint      cycle = 0;
  realtime     line_period = ETH_PERIOD;
  logic        sending = 1'b0;
  integer      row = -1;
  integer      latency = 24;
  logic        east_checking = 1'b0;
  longint      last_expected = 0;
  integer      blocks_checked = 0;
  integer      rows_checked = 0;
  integer      rows_sent = 0;
  integer      quiet_checked = 0;
  logic [63:0] stamp = 64'h0000_1234_5000_0000;

  // rows due on the east pins, by cycle modulo 256
  longint       expected_cycle [256];
  logic [3:0]   expected_valid [256];
  logic [263:0] expected_block [256];
  logic [23:0]  expected_client [256];
  integer       expected_rows = 0;

  initial begin
    for (int entry = 0; entry < 256; entry++) expected_cycle[entry] = -1;
  end

  logic [39:0] client_slot = 40'h80_4108_204F;

  // client stream of frames: start, eight to twelve data blocks, a terminate, up to two idles
  integer stream_state = 0;
  integer stream_count = 0;
  integer stream_index = 0;

  function automatic logic [65:0] control_block(input logic [7:0] block_type, input logic [55:0] rest);
    return {rest, block_type, 2'b10};
  endfunction

  function automatic logic [65:0] idle_block();
    return control_block(8'h1E, 56'd0);
  endfunction

  function automatic logic [65:0] next_block();
    logic [63:0] payload;
    logic [63:0] terminate_types;
    integer      k;
    terminate_types = 64'hFF_E1_D2_CC_B4_AA_99_87;
    payload = {random32(), random32()};
    case (stream_state)
      0: begin
        stream_state = 1;
        stream_count = 8 + (random32() % 5);
        stream_index = 0;
        return control_block(8'h78, 56'hD5_5555_5555_5555);
      end
      1: begin
        stream_index = stream_index + 1;
        if (stream_index == stream_count) stream_state = 2;
        // EtherType 0x0800 in frame bytes 12 and 13, so no frame is a PTP event message
        if (stream_index == 2) payload[47:32] = 16'h0008;
        return {payload, 2'b01};
      end
      2: begin
        k = random32() % 8;
        stream_state = 3;
        stream_count = random32() % 3;
        payload = payload & ((64'd1 << (8 * k + 8)) - 64'd1);
        payload[7:0] = terminate_types[8 * k +: 8];
        return {payload, 2'b10};
      end
      default: begin
        if (stream_count == 0) begin
          stream_state = 0;
          return next_block();
        end
        stream_count = stream_count - 1;
        return idle_block();
      end
    endcase
  endfunction

  // one client, so every row leaves sorted by slot and packed from lane 0
  task automatic drive_row();
    logic [263:0] block;
    logic [23:0]  slot;
    logic [3:0]   valid_out;
    logic [263:0] block_out;
    logic [23:0]  client_out;
    logic [65:0]  lane_block;
    integer       out_lane;
    block = '0;
    slot = '0;
    valid_out = '0;
    block_out = '0;
    client_out = '0;
    out_lane = 0;
    if (row == 9 || row < 0) row = sending ? 0 : -1;
    else row = row + 1;
    if (row >= 0) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (client_slot[4 * row + lane]) begin
          lane_block = next_block();
          valid_out[out_lane] = 1'b1;
          block_out[66 * out_lane +: 66] = lane_block;
          client_out[6 * out_lane +: 6] = 6'(CLIENT);
          out_lane = out_lane + 1;
        end else begin
          lane_block = idle_block();
        end
        block[66 * lane +: 66] = lane_block;
        slot[6 * lane +: 6] = 6'(4 * row + lane);
      end
      if (expected_cycle[(cycle + latency) % 256] >= 0) fail("expected rows overrun");
      expected_cycle[(cycle + latency) % 256] = cycle + latency;
      expected_valid[(cycle + latency) % 256] = valid_out;
      expected_block[(cycle + latency) % 256] = block_out;
      expected_client[(cycle + latency) % 256] = client_out;
      expected_rows = expected_rows + 1;
      last_expected = cycle + latency;
      rows_sent = rows_sent + 1;
    end
    stamp[55:0] = stamp[55:0] + (line_otn ? 56'd65536 : 56'd61682);
    west_valid = row >= 0;
    west_round_start = row == 0;
    west_block = block;
    west_slot = slot;
    west_stamp = stamp;
  endtask

  task automatic sample_east(input longint sample_cycle, input realtime delay);
    integer entry;
    #(delay);
    if (!east_checking) return;
    entry = sample_cycle % 256;
    if (expected_cycle[entry] == sample_cycle) begin
      if (east_valid !== expected_valid[entry] || east_block !== expected_block[entry]
          || east_client !== expected_client[entry]) begin
        fail($sformatf("cycle %0d: east valid %b client %h, expected valid %b client %h; blocks %s", sample_cycle,
                       east_valid, east_client, expected_valid[entry], expected_client[entry],
                       east_block === expected_block[entry] ? "match" : "differ"));
      end else begin
        rows_checked = rows_checked + 1;
        for (int lane = 0; lane < 4; lane++) blocks_checked = blocks_checked + int'(east_valid[lane]);
      end
      expected_cycle[entry] = -1;
      expected_rows = expected_rows - 1;
    end else if (east_valid !== 4'b0 || east_block !== '0 || east_client !== '0) begin
      fail($sformatf("cycle %0d: east valid %b where nothing is due", sample_cycle, east_valid));
    end else begin
      quiet_checked = quiet_checked + 1;
    end
  endtask

  initial begin : line_side
    realtime period;
    forever begin
      if (line_otn) @(posedge clk_otn);
      else @(posedge clk_eth);
      period = line_otn ? OTN_PERIOD : ETH_PERIOD;
      cycle = cycle + 1;
      fork
        sample_east(cycle, clock_latency + period - 60.0);
      join_none
      #(clock_latency + 100.0);
      drive_row();
    end
  end

  // ring port: one access at a time, replies sampled late in the ring cycle
  logic [48:0] reply_word;
  logic        reply_seen = 1'b0;
  integer      ring_checked = 0;
  logic        ring_watch = 1'b0;

  task automatic sample_ring(input realtime delay);
    #(delay);
    if (!ring_watch) return;
    if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
      fail("ring_out_valid unknown");
    end else if (ring_out_valid) begin
      if (reply_seen) fail("second ring word before the first was taken");
      reply_word = ring_out_data;
      reply_seen = 1'b1;
    end
  endtask

  initial begin : ring_sampler
    forever begin
      @(posedge clk_ring);
      fork
        sample_ring(clock_latency + RING_PERIOD - 1000.0);
      join_none
    end
  end

  task automatic ring_access(input integer op, input integer address, input logic [31:0] data,
                             input integer status, input logic check_data, input logic [31:0] expected,
                             output logic [31:0] value);
    integer waited;
    @(posedge clk_ring);
    #(clock_latency + 1000.0);
    reply_seen = 1'b0;
    ring_in_valid = 1'b1;
    ring_in_data = {2'b00, data, 9'(address), 4'd0, 2'(op)};
    @(posedge clk_ring);
    #(clock_latency + 1000.0);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    waited = 0;
    while (!reply_seen && waited < 400) begin
      @(posedge clk_ring);
      waited = waited + 1;
    end
    value = reply_word[46:15];
    if (!reply_seen) begin
      fail($sformatf("no reply to op %0d at address %h", op, address));
    end else begin
      reply_seen = 1'b0;
      ring_checked = ring_checked + 1;
      if (reply_word[1:0] !== 2'(OP_REPLY) || reply_word[5:2] !== 4'(op) || reply_word[14:6] !== 9'(address))
        fail($sformatf("reply word %h does not name op %0d at address %h", reply_word, op, address));
      if (reply_word[48:47] !== 2'(status))
        fail($sformatf("op %0d at address %h: status %0d, expected %0d", op, address, reply_word[48:47], status));
      if (check_data && value !== expected)
        fail($sformatf("read of address %h gave %h, expected %h", address, value, expected));
    end
  endtask

  task automatic ring_write(input integer address, input logic [31:0] data, input integer status);
    logic [31:0] value;
    ring_access(OP_WRITE, address, data, status, 1'b0, 32'd0, value);
  endtask

  task automatic ring_read(input integer address, input logic [31:0] expected);
    logic [31:0] value;
    ring_access(OP_READ, address, 32'd0, STATUS_OK, 1'b1, expected, value);
  endtask

  task automatic wait_drained();
    logic [31:0] value;
    integer polls;
    polls = 0;
    value = 32'd0;
    while (value[0] !== 1'b1 && polls < 50) begin
      ring_access(OP_READ, ADDR_STATUS, 32'd0, STATUS_OK, 1'b0, 32'd0, value);
      polls = polls + 1;
    end
    if (value[0] !== 1'b1) fail("release side never drained");
  endtask

  // traffic of one phase: whole rounds, then every row leaves before the next step
  integer phase_blocks [3];

  task automatic run_traffic(input integer phase, input integer mode, input integer dwell);
    integer blocks_before;
    longint mode_write_cycle;
    blocks_before = blocks_checked;
    latency = 10 * dwell + 14 + latency_error;
    @(posedge clk_ring);
    sending = 1'b1;
    repeat (rounds * 10 - 5) @(posedge core_clock);

    // refused while traffic runs
    ring_write(ADDR_DWELL, 32'(dwell == 1 ? 2 : 1), STATUS_REFUSED);
    ring_write(ADDR_CONTROL, {30'd0, ~1'(mode), 1'b1}, STATUS_REFUSED);
    while (row != 9) @(posedge core_clock);
    sending = 1'b0;
    while (row != -1) @(posedge core_clock);

    // stop, and a mode change before the release side has drained
    ring_write(ADDR_CONTROL, {30'd0, 1'(mode), 1'b0}, STATUS_OK);
    mode_write_cycle = cycle;
    if (mode_write_cycle < last_expected - latency + 90)
      ring_write(ADDR_CONTROL, {30'd0, ~1'(mode), 1'b0}, STATUS_REFUSED);
    else
      fail("mode change before the drain was sent too late to be refused");
    while (cycle <= last_expected + 2) @(posedge clk_ring);
    if (expected_rows != 0) fail($sformatf("%0d rows never checked", expected_rows));
    phase_blocks[phase] = blocks_checked - blocks_before;
    $display("%0t: phase %0d, %s mode, D = %0d, latency %0d cycles: %0d blocks checked", $realtime, phase,
             mode ? "otn" : "eth", dwell, latency, phase_blocks[phase]);
    $fflush();
  endtask

  task automatic switch_mode(input integer mode);
    logic [31:0] value;
    wait_drained();
    segment = segment + 1;
    ring_write(ADDR_CONTROL, {30'd0, 1'(mode), 1'b0}, STATUS_OK);
    line_otn = 1'(mode);
    expect_source(mode ? "clk_otn" : "clk_eth", mode ? OTN_PERIOD : ETH_PERIOD);
    segment = segment + 1;
    ring_read(ADDR_CONTROL, {30'd0, 1'(mode), 1'b0});
  endtask

  task automatic set_dwell(input integer dwell);
    ring_write(ADDR_DWELL, 32'(dwell), STATUS_OK);
    ring_read(ADDR_DWELL, 32'(dwell));
  endtask

  task automatic enable(input integer mode);
    ring_write(ADDR_CONTROL, {30'd0, 1'(mode), 1'b1}, STATUS_OK);
  endtask

  initial begin : watchdog
    #(5.0e7);
    $display("MODE-SWITCH FAIL timeout at %0t, errors %0d", $realtime, errors);
    $fatal(1, "timeout");
  end

  initial begin : steps
    realtime started;
    started = 0.0;
    #1;

    // both resets with every clock running
    #300000;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    @(posedge core_clock);
    pulse_checking = 1'b1;
    repeat (4) @(posedge clk_ring);
    east_checking = 1'b1;
    repeat (16) @(posedge clk_ring);
    ring_watch = 1'b1;
    expect_source("clk_eth", ETH_PERIOD);

    // configuration: calendar B, which is not in use, then a swap taken by the first accepted row 0
    ring_read(ADDR_CONTROL, 32'd0);
    ring_read(ADDR_DWELL, 32'd1);
    ring_write(ADDR_CALENDAR_A, CLIENT, STATUS_REFUSED);
    for (int slot = 0; slot < 40; slot++) begin
      if (client_slot[slot]) ring_write(ADDR_CALENDAR_B + slot, CLIENT, STATUS_OK);
    end
    ring_read(ADDR_CALENDAR_B + 1, CLIENT);
    ring_read(ADDR_CALENDAR_B + 4, UNASSIGNED);
    ring_write(ADDR_SWAP, 32'd1, STATUS_OK);
    ring_read(ADDR_SWAP, 32'd1);
    wait_drained();
    set_dwell(dwell_first);
    enable(0);

    // ethernet, then otn, then ethernet again
    run_traffic(0, 0, dwell_first);
    ring_read(ADDR_SWAP, 32'd6);
    switch_mode(1);
    set_dwell(dwell_second);
    enable(1);
    run_traffic(1, 1, dwell_second);
    switch_mode(0);
    set_dwell(dwell_first);
    enable(0);
    run_traffic(2, 0, dwell_first);

    // counters stay clear
    ring_read(ADDR_SLOT_ERRORS, 32'd0);
    ring_read(ADDR_DROPPED_BLOCKS, 32'd0);
    ring_read(ADDR_LATE_PATCHES, 32'd0);
    repeat (20) @(posedge core_clock);

    $display("rows sent %0d, rows checked %0d, blocks checked %0d (%0d, %0d, %0d by phase), quiet cycles checked %0d",
             rows_sent, rows_checked, blocks_checked, phase_blocks[0], phase_blocks[1], phase_blocks[2], quiet_checked);
    $display("ring replies checked %0d, core clock edges %0d, stops %0d, longest %0.1f ns",
             ring_checked, core_edges, stops, longest_stop / 1000.0);
    $display("shortest high pulse %0.3f ps, shortest low pulse %0.3f ps", shortest_high, shortest_low);
    for (int index = 0; index < SEGMENTS; index++)
      $display("%s: shortest high %0.3f ps, shortest low %0.3f ps", segment_name[index], segment_high[index],
               segment_low[index]);
    $display("clk_eth to core clock: rise %0.3f ps, fall %0.3f ps; clk_otn to core clock: rise %0.3f ps, fall %0.3f ps",
             eth_rise_delay, eth_fall_delay, otn_rise_delay, otn_fall_delay);
    if (short_pulses > 0) $display("%0d pulses under %0.3f ps", short_pulses, MIN_PULSE);
`ifdef SDF_ANNOTATE
    // a netlist without its delays has the mux output switch with the pins
    if (eth_rise_delay < 1.0 || eth_fall_delay < 1.0 || otn_rise_delay < 1.0 || otn_fall_delay < 1.0)
      fail_final("the core clock follows a line clock pin without delay, so the SDF delays are missing");
`endif
    if (stops < 2) fail_final($sformatf("%0d core clock stops seen, expected one for each switch", stops));
    if (phase_blocks[0] == 0 || phase_blocks[1] == 0 || phase_blocks[2] == 0 || rows_checked != rows_sent)
      fail_final("a phase checked no blocks, or a row sent was never seen");
    if (errors == 0) begin
      $display("MODE-SWITCH PASS");
      $finish;
    end else begin
      $display("MODE-SWITCH FAIL, %0d errors", errors);
      $fatal(1, "mode switch failed");
    end
  end

endmodule
