`timescale 1ns / 1ps

module stonecrop_fts_tb;

  import fts_reference::*;
  import fts_stimulus::*;

  // clocks
  real  eth_period = 0.941;
  real  otn_period = 1.0;
  real  ring_period = 5.0;
  logic clk_eth = 0;
  logic clk_otn = 0;
  logic clk_ring = 0;
  logic clk_scan = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", eth_period));
  end

  // nominal ethernet period in units of 2^-16 ns
  real eth_cycle_units = 65536.0 / 1.0625;

  // stamp of a clock at its nominal rate, rounded once
  function automatic longint nominal_units(longint cycles, bit otn);
    return otn ? cycles * 65536 : (cycles * 1048576 + 8) / 17;
  endfunction

  always begin
    #(eth_period / 2.0);
    clk_eth = ~clk_eth;
  end

  always begin
    #(otn_period / 2.0);
    clk_otn = ~clk_otn;
  end

  always begin
    #(ring_period / 2.0);
    clk_ring = ~clk_ring;
  end

  // design
  logic         rst_core_n = 0;
  logic         rst_ring_n = 0;
  logic         west_valid = 0;
  logic         west_round_start = 0;
  logic [263:0] west_block = '0;
  logic [23:0]  west_slot = '0;
  logic [63:0]  west_stamp = '0;
  logic [3:0]   east_valid;
  logic [263:0] east_block;
  logic [23:0]  east_client;
  logic         ring_in_valid = 0;
  logic [48:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [48:0]  ring_out_data;
  logic         scan_mode = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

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
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // run state
  string        test_name = "workload";
  int           tests_left = 0;
  int           test_dwell = 2;
  fts_model     model;
  client_stream stream [64];
  int           failures = 0;
  int           east_checked = 0;
  int           ring_checked = 0;
  longint       cycle = 0;
  longint       compared_until = 0;
  longint       check_from = 1000000000;
  bit           otn_clock = 0;
  event         core_tick;

  function automatic void fail(string text);
    failures++;
    $display("BENCH ERROR at %0t, core cycle %0d: %s", $time, cycle, text);
  endfunction

  // traffic generator
  bit        traffic = 0;
  int        drive_row = -1;
  int        bench_select = 0;
  bit        window_open = 0;
  longint    window_sent = 0;
  bit        window_replied_known = 0;
  longint    window_replied = 0;
  bit        round_ambiguous = 0;
  int        moved_client = -1;
  int        moved_from = -1;
  int        moved_to = -1;
  bit [65:0] moved_block = '0;
  int        slot_error_budget = 0;
  bit        slot_error_every_lane = 0;
  int        junk_percent = 50;
  bit [63:0] stamp_value = 64'h0123_4000_0000_0000;
  int        rounds_driven = 0;
  longint    last_round_start = 0;
  int        start_lane_count [4] = '{0, 0, 0, 0};
  int        stamp_wraps = 0;
  bit        stamp_random = 0;
  bit        stamp_steady = 0;
  bit        stamp_nominal = 0;
  bit [55:0] nominal_origin = '0;
  longint    nominal_cycles = 0;
  int        pause_min = 0;
  int        pause_max = 0;
  int        pause_left = 0;
  int        pauses_at_max = 0;

  // In steered rounds client 0 fills three lanes of each row, and some of them get a wrong slot
  // field. That moves the row's other client down by as many east lanes.
  localparam int FILLER_CLIENT = 0;
  localparam int FILLER_LANES = 3;
  bit        steering = 0;
  bit        late_steering = 0;
  int        shift_drop [10] = '{10{0}};
  bit        late_client [64] = '{default: 0};

  // reset cases
  bit        refused_rows = 0;
  bit        refused_starts = 0;
  int        refused_row = 0;
  bit        east_quiet = 0;
  longint    east_quiet_from = 0;
  longint    east_quiet_until = -1;
  int        east_quiet_cycles = 0;
  longint    enable_reply_cycle = -1;
  longint    first_row_cycle = -1;
  int        east_resumed = 0;
  int        west_after_ring = 0;

  // The block is returned through an output argument, because Verilator 5.046 turns an if-else that
  // assigns one wide variable in both arms into a conditional expression and calls the function even
  // when its arm is not taken. As a return value it took a block from the moved client's stream in
  // every round in doubt.
  function automatic void slot_block(int client, output bit [65:0] block);
    octet_t bytes [8];
    if (client != UNASSIGNED) begin
      block = stream[client].next();
      return;
    end
    block = idle_block();
    if ($urandom_range(99) < junk_percent) begin
      for (int i = 0; i < 8; i++) begin
        bytes[i] = $urandom;
      end
      block = make_block(0, bytes);
    end
  endfunction

  function automatic void build_row(output bit valid, output bit round_start, output bit [263:0] block,
                                    output bit [23:0] slot);
    int dropped;
    valid = 0;
    round_start = 0;
    block = '0;
    slot = '0;

    // rows that the core must refuse: in and after a core reset, and while ENABLE is being set
    if (!traffic && refused_rows) begin
      refused_row = (refused_row + 1) % 10;
      valid = 1;
      round_start = refused_starts && refused_row == 0;
      for (int lane = 0; lane < 4; lane++) begin
        octet_t bytes [8];
        for (int i = 0; i < 8; i++) begin
          bytes[i] = $urandom;
        end
        block[66 * lane +: 66] = make_block(0, bytes);
        slot[6 * lane +: 6] = 4 * refused_row + lane;
      end
      return;
    end

    if (pause_left > 0) begin
      pause_left--;
      return;
    end

    // idle cycles between rounds, half of the time the longest that keeps a one-slot client in reach
    if (drive_row == 9 && traffic && (pause_max > 0 || steering)) begin
      pause_left = ($urandom_range(1) == 1) ? pause_max : $urandom_range(pause_max, pause_min);
      if (steering) begin
        steer_round();
      end
      if (pause_left == pause_max) begin
        pauses_at_max++;
      end
      if (pause_left > 0) begin
        pause_left--;
        drive_row = -1;
        return;
      end
    end
    if (drive_row == 9 || drive_row < 0) begin
      drive_row = traffic ? 0 : -1;
    end else begin
      drive_row++;
    end
    if (drive_row < 0) begin
      return;
    end
    valid = 1;
    round_start = drive_row == 0;
    dropped = 0;
    if (round_start) begin
      rounds_driven++;
      last_round_start = cycle;
      if (window_open && window_replied_known && cycle > window_replied) begin
        bench_select = 1 - bench_select;
        window_open = 0;
      end
      round_ambiguous = window_open && cycle > window_sent;
      if (round_ambiguous && moved_client >= 0) begin
        moved_block = stream[moved_client].next();
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      int s;
      int now_client;
      int other_client;
      bit [65:0] lane_block;
      s = 4 * drive_row + lane;
      now_client = model.calendar[bench_select][s];
      other_client = model.calendar[1 - bench_select][s];
      if (!round_ambiguous || now_client == other_client) begin
        slot_block(now_client, lane_block);
      end else if (moved_client >= 0 && (s == moved_from || s == moved_to)) begin
        lane_block = moved_block;
      end else begin
        lane_block = idle_block();
      end
      if (is_start(lane_block) && now_client != UNASSIGNED && stream[now_client].current_ptp) begin
        start_lane_count[lane]++;
      end
      block[66 * lane +: 66] = lane_block;
      slot[6 * lane +: 6] = s;
      if (slot_error_budget > 0 && is_idle(lane_block) && $urandom_range(7) == 0) begin
        slot[6 * lane +: 6] = (s + 1 + $urandom_range(20)) % 64;
        slot_error_budget--;
      end
      if (slot_error_every_lane) begin
        slot[6 * lane +: 6] = (s + 1 + $urandom_range(20)) % 64;
      end
      if (steering && now_client == FILLER_CLIENT && dropped < shift_drop[drive_row]) begin
        slot[6 * lane +: 6] = (s + 4) % 64;
        dropped++;
      end
    end
  endfunction

  // core cycle: sample the east pins, then drive the next west row
  task automatic core_edge();
    if (otn_clock) begin
      @(posedge clk_otn);
    end else begin
      @(posedge clk_eth);
    end
    #0.05;
  endtask

  initial begin : core_process
    bit         valid;
    bit         round_start;
    bit [263:0] block;
    bit [23:0]  slot;
    bit [55:0]  previous_stamp;
    model = new(32);
    for (int c = 0; c < 64; c++) begin
      stream[c] = new();
    end
    forever begin
      core_edge();
      cycle++;
      model.observed[cycle] = {4'(east_valid), 264'(east_block), 24'(east_client)};
      if (cycle >= check_from && $isunknown({east_valid, east_block, east_client})) begin
        fail($sformatf("east pins unknown in cycle %0d", cycle));
      end

      // from the second cycle of a core reset until the first row accepted after it leaves
      if (east_quiet && cycle >= east_quiet_from && (east_quiet_until < 0 || cycle < east_quiet_until)) begin
        east_quiet_cycles++;
        if (east_valid !== 4'b0) begin
          fail($sformatf("east_valid %b in cycle %0d, %0d cycles after the core reset and before any row taken after it can leave",
                         east_valid, cycle, cycle - east_quiet_from + 2));
        end
      end else if (east_quiet && east_quiet_until >= 0 && cycle >= east_quiet_until) begin
        east_quiet = 0;
        if (east_valid == 4'b0) begin
          fail($sformatf("first row taken after the core reset did not leave in cycle %0d", cycle));
        end
      end
      build_row(valid, round_start, block, slot);
      previous_stamp = stamp_value[55:0];
      stamp_value[55:0] = stamp_value[55:0] + (otn_clock ? OTN_UNITS : ETH_UNITS) + $urandom_range(255) - 128;
      if (stamp_steady) begin
        stamp_value[55:0] = previous_stamp + (otn_clock ? OTN_UNITS : ETH_UNITS);
      end
      if (stamp_random) begin
        stamp_value[55:0] = {$urandom, $urandom};
      end
      if (stamp_nominal) begin
        nominal_cycles++;
        stamp_value[55:0] = nominal_origin + 56'(nominal_units(nominal_cycles, otn_clock));
      end
      stamp_value[63:56] = $urandom;
      if (stamp_value[55:0] < previous_stamp) begin
        stamp_wraps++;
      end
      west_valid = valid;
      west_round_start = round_start;
      west_block = block;
      west_slot = slot;
      west_stamp = stamp_value;
      model.west_cycle(cycle, valid, round_start, block, slot, stamp_value);
      if (east_quiet && east_quiet_until < 0 && model.last_accept == cycle) begin
        first_row_cycle = cycle;
        east_quiet_until = cycle + latency(model.dwell);
      end
      model.process_ready(cycle);
      if (cycle % 256 == 0) begin
        compare_until(cycle - 200);
      end
      -> core_tick;
    end
  end

  // every frame on the east pins ends with a correct fcs or carries an error block, checked
  // without the model
  octet_t east_frame [64][$];
  bit     east_in_frame [64];
  bit     east_marked [64];
  int     frames_correct = 0;
  int     frames_marked = 0;
  int     frames_cut = 0;
  longint frames_reset [$];

  // event frames with the start block on east lane 3 and block B on lane 2 two cycles later
  longint east_start_cycle [64];
  int     east_start_lane [64];
  int     far_start_frames = 0;

  function automatic void count_far_start(longint at, int lane, int client);
    int tags;
    int position;
    bit event_message;
    if (east_frame[client].size() < 24 || east_marked[client]) begin
      return;
    end
    tags = 0;
    position = 12;
    while (tags < 3 && ({east_frame[client][position], east_frame[client][position + 1]} == 16'h8100 ||
                        {east_frame[client][position], east_frame[client][position + 1]} == 16'h88A8)) begin
      tags++;
      position += 4;
    end
    event_message = tags <= 2 && {east_frame[client][position], east_frame[client][position + 1]} == 16'h88F7 &&
                    east_frame[client][position + 2][3:0] <= 3;
    if (event_message && east_frame[client].size() == ((tags == 0) ? 32 : 40) &&
        east_start_lane[client] == 3 && lane == 2 && at - east_start_cycle[client] == 2) begin
      far_start_frames++;
    end
  endfunction

  // The event frames of one client are compared with the frames it sent. The field must have grown
  // by the residence within a tolerance, and the gap between blocks A and B is read at the east pins.
  // far gaps, longer than any that a move of six rows makes
  localparam int FAR_GAP = 20;

  int     watch_client = -1;
  longint watch_residence = 0;
  longint watch_tolerance = 0;
  int     watch_events = 0;
  int     watch_far = 0;
  longint watch_grown_least = 0;
  longint watch_grown_most = 0;
  longint east_block_at [64][$];
  int     east_block_lane [64][$];

  function automatic void watch_frame(int client);
    frame_spec spec;
    int first;
    longint gap;
    bit [63:0] field;
    longint grown;
    if (client != watch_client || stream[client].sent.size() == 0) begin
      return;
    end
    spec = stream[client].sent.pop_front();
    if (spec.ether_type != 'h88F7 || spec.message_type > 3 || spec.tags > 2 || spec.error_block > 0) begin
      return;
    end
    first = 22 + 4 * spec.tags;
    if (east_frame[client].size() < first + 8 || east_block_at[client].size() <= (first + 7) / 8) begin
      fail($sformatf("event frame of client %0d left with %0d bytes, sent with %0d", client,
                     east_frame[client].size(), spec.length));
      return;
    end
    field = '0;
    for (int i = 0; i < 8; i++) begin
      field = (field << 8) | 64'(east_frame[client][first + i]);
    end
    grown = longint'(field - spec.correction_field);
    gap = east_block_at[client][(first + 7) / 8] - east_block_at[client][first / 8];
    if (watch_events == 0 || grown < watch_grown_least) begin
      watch_grown_least = grown;
    end
    if (watch_events == 0 || grown > watch_grown_most) begin
      watch_grown_most = grown;
    end
    watch_events++;
    if (grown == 0) begin
      fail($sformatf("event frame of client %0d left unpatched, blocks A and B %0d cycles apart", client, gap));
    end else if (grown < watch_residence - watch_tolerance || grown > watch_residence + watch_tolerance) begin
      fail($sformatf("correctionField of client %0d grew by %0d, expected %0d within %0d (blocks A and B %0d cycles apart)",
                     client, grown, watch_residence, watch_tolerance, gap));
    end else if (gap > FAR_GAP) begin
      watch_far++;
    end
  endfunction

  function automatic void watch_start(int client, longint residence, longint tolerance);
    watch_client = client;
    watch_residence = residence;
    watch_tolerance = tolerance;
    watch_events = 0;
    watch_far = 0;
    stream[client].keep_sent = 1;
    stream[client].sent.delete();
  endfunction

  function automatic void frame_check(longint at, east_row_t row);
    for (int lane = 0; lane < 4; lane++) begin
      bit [65:0] block;
      int client;
      int count;
      if (!row.valid[lane]) begin
        continue;
      end
      block = row.block[66 * lane +: 66];
      client = row.client[6 * lane +: 6];
      count = terminate_bytes(block);
      if (east_in_frame[client] && (is_data(block) || is_error(block))) begin
        for (int i = 0; i < 8; i++) begin
          east_frame[client].push_back(is_data(block) ? block_byte(block, i) : 8'h00);
        end
        east_marked[client] |= is_error(block);
        east_block_at[client].push_back(at);
        east_block_lane[client].push_back(lane);
        count_far_start(at, lane, client);

        // frames of the late phase have no error block of their own, so one ends the frame in place of T
        if (!late_client[client] || !is_error(block)) begin
          continue;
        end
      end
      if (east_in_frame[client] && count >= 0) begin
        for (int i = 1; i <= count; i++) begin
          east_frame[client].push_back(block_byte(block, i));
        end
        frame_end(at, lane, client);
      end else if (east_in_frame[client] && east_marked[client]) begin
        late_frame(at, client, 1);
        frames_marked++;
      end else if (east_in_frame[client]) begin
        frames_cut++;
      end
      east_in_frame[client] = is_start(block);
      east_start_cycle[client] = at;
      east_start_lane[client] = lane;
      east_marked[client] = 0;
      east_frame[client].delete();
      east_block_at[client].delete();
      east_block_lane[client].delete();
    end
  endfunction

  function automatic void frame_end(longint at, int lane, int client);
    int length;
    bit [31:0] sent;
    bit [31:0] want;
    length = east_frame[client].size();
    watch_frame(client);
    writeback_frame(at, lane, client);
    late_frame(at, client, 0);
    if (east_marked[client]) begin
      frames_marked++;
      return;
    end
    if (length < 5) begin
      fail($sformatf("east cycle %0d lane %0d: frame of client %0d has %0d bytes", at, lane, client, length));
      return;
    end
    for (int i = 0; i < 4; i++) begin
      sent[8 * i +: 8] = east_frame[client][length - 4 + i];
    end
    want = crc32(east_frame[client], length - 4);
    if (sent != want) begin
      fail($sformatf("east cycle %0d lane %0d: frame of client %0d, %0d bytes, ends with FCS %h, its bytes give %h",
                     at, lane, client, length, sent, want));
    end else begin
      frames_correct++;
    end
  endfunction

  function automatic void compare_until(longint last);
    while (compared_until < last) begin
      compared_until++;
      if (compared_until >= check_from) begin
        begin
          int checked;
          checked = model.compare(compared_until);
          east_checked += checked;
          if (east_quiet_until >= 0 && compared_until >= east_quiet_until) begin
            east_resumed += checked;
          end
        end

        // rows leaving from the second cycle after a core reset were accepted after it
        if (frames_reset.size() > 0 && compared_until == frames_reset[0] + 2) begin
          void'(frames_reset.pop_front());
          for (int c = 0; c < 64; c++) begin
            frames_cut += east_in_frame[c];
            east_in_frame[c] = 0;
          end
        end
        if (model.observed.exists(compared_until)) begin
          frame_check(compared_until, model.observed[compared_until]);
        end
      end
      model.observed.delete(compared_until - 400);
      model.expected.delete(compared_until - 400);
    end
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) begin
      @(core_tick);
    end
  endtask

  // ring port
  typedef enum int {KIND_IDLE, KIND_PASS, KIND_ACCESS} kind_t;
  typedef enum int {EXPECT_MODEL, EXPECT_BUSY, EXPECT_BUSY_OR_MODEL, EXPECT_ANY} expect_t;

  typedef struct {
    int        id;
    kind_t     kind;
    expect_t   rule;
    bit [48:0] word;
    int        status;
    bit [31:0] value;
    bit        check_value;
    bit        unsure;
  } ring_record_t;

  ring_record_t ring_send [$];
  ring_record_t ring_flight [longint];
  ring_record_t ring_waiting [$];
  int           ring_status [int];
  bit [31:0]    ring_value [int];
  bit           ring_done [int];
  int           ring_next_id = 1;
  longint       ring_cycle = 0;
  bit           ring_watch = 0;
  int           ring_outstanding = 0;
  int           node_outstanding = 0;
  int           busy_seen = 0;
  int           busy_full = 0;
  longint       ring_done_at [int];
  bit           ring_repeat = 0;
  int           ring_empty_words = 0;

  function automatic bit [48:0] ring_word(int op, int hop, int address, bit [31:0] data, int status);
    return {2'(status), data, 9'(address), 4'(hop), 2'(op)};
  endfunction

  function automatic int ring_submit(int op, int address, bit [31:0] data, expect_t rule);
    ring_record_t record;
    record.id = ring_next_id++;
    record.kind = KIND_ACCESS;
    record.rule = rule;
    record.word = ring_word(op, 0, address, data, $urandom_range(3));
    record.status = -1;
    record.value = '0;
    record.check_value = 0;
    record.unsure = 0;
    ring_send.push_back(record);
    ring_outstanding++;
    return record.id;
  endfunction

  function automatic void ring_pass(int op, int hop, int address, bit [31:0] data);
    ring_record_t record;
    record.id = 0;
    record.kind = KIND_PASS;
    record.rule = EXPECT_MODEL;
    record.word = ring_word(op, hop, address, data, $urandom_range(3));
    ring_send.push_back(record);
  endfunction

  function automatic void ring_gap(int count);
    ring_record_t record;
    record.id = 0;
    record.kind = KIND_IDLE;
    record.rule = EXPECT_MODEL;
    record.word = '0;
    for (int i = 0; i < count; i++) begin
      ring_send.push_back(record);
    end
  endfunction

  function automatic void ring_accept(ring_record_t record);
    int status;
    bit [31:0] value;
    bit unsure;
    int op;
    int address;
    op = record.word[1:0];
    address = record.word[14:6];
    if (record.rule == EXPECT_ANY) begin
      record.status = -1;
      ring_waiting.push_back(record);
      return;
    end
    model.access(op, address, record.word[46:15], cycle, status, value, unsure);
    if (unsure) begin
      fail($sformatf("bench sequence leaves the outcome of address %h open", address));
    end
    record.status = status;
    record.value = value;
    record.check_value = op == OP_READ && status == STATUS_OK;
    if (address == ADDR_SWAP && op == OP_WRITE && record.word[15] && status == STATUS_OK) begin
      model.swap_sent = cycle - 8;
      window_open = 1;
      window_sent = cycle - 8;
      window_replied_known = 0;
    end
    ring_waiting.push_back(record);
  endfunction

  // an access that never got its reply is taken off the books, so later replies still match
  function automatic void ring_forget(int id);
    for (int i = 0; i < ring_waiting.size(); i++) begin
      if (ring_waiting[i].id == id) begin
        ring_waiting.delete(i);
        node_outstanding--;
        ring_outstanding--;
        return;
      end
    end
  endfunction

  function automatic void ring_finish(ring_record_t record, int status, bit [31:0] value);
    ring_status[record.id] = status;
    ring_value[record.id] = value;
    ring_done[record.id] = 1;
    ring_done_at[record.id] = ring_cycle;
    ring_outstanding--;
  endfunction

  bit ring_trace = 0;

  function automatic void ring_observe();
    bit consumed;
    bit [48:0] word;
    ring_record_t record;
    word = ring_out_data;
    consumed = 0;
    if (ring_trace) begin
      $display("ring %0d core %0d: in %0d %h out %0d %h outstanding %0d", ring_cycle, cycle, ring_in_valid, ring_in_data,
               ring_out_valid, ring_out_data, node_outstanding);
    end
    if (!ring_watch) begin
      return;
    end
    if ($isunknown(ring_out_valid) || (ring_out_valid && $isunknown(ring_out_data))) begin
      fail("ring output unknown");
      return;
    end
    if (ring_flight.exists(ring_cycle - 1)) begin
      record = ring_flight[ring_cycle - 1];
      ring_flight.delete(ring_cycle - 1);
      if (record.kind == KIND_PASS) begin
        bit [48:0] want;
        want = record.word;
        if (want[1:0] == OP_WRITE || want[1:0] == OP_READ) begin
          want[5:2] = want[5:2] - 1;
        end
        if (!ring_out_valid || word != want) begin
          fail($sformatf("ring word %h passed on as valid %0d %h, expected %h", record.word, ring_out_valid, word, want));
        end else begin
          ring_checked++;
        end
        consumed = 1;
      end else if (record.kind == KIND_ACCESS) begin
        if (ring_out_valid && word[1:0] == OP_REPLY && word[48:47] == STATUS_BUSY) begin
          consumed = 1;
          busy_seen++;
          if (word[14:6] != record.word[14:6] || word[3:2] != record.word[1:0]) begin
            fail($sformatf("BUSY answer %h does not carry address and op of access %h", word, record.word));
          end else if (record.rule == EXPECT_MODEL && node_outstanding < 4) begin
            fail($sformatf("access %h answered BUSY with %0d outstanding", record.word, node_outstanding));
          end else begin
            ring_checked++;
          end
          if (node_outstanding >= 4) begin
            busy_full++;
          end
          if (ring_repeat) begin
            ring_send.push_front(record);
          end else begin
            ring_finish(record, STATUS_BUSY, word[46:15]);
          end
        end else if (record.rule == EXPECT_BUSY) begin
          fail($sformatf("access %h not answered BUSY in the next word", record.word));
          ring_finish(record, -1, '0);
        end else if (node_outstanding >= 4 && !(ring_out_valid && word[1:0] == OP_REPLY)) begin
          fail($sformatf("access %h taken with four outstanding and no reply in its word", record.word));
          ring_finish(record, -1, '0);
        end else begin
          node_outstanding++;
          ring_accept(record);
        end
      end
    end
    if (!ring_out_valid || consumed) begin
      return;
    end
    if (word[1:0] != OP_REPLY) begin
      fail($sformatf("unexpected ring word %h", word));
      return;
    end
    if (ring_waiting.size() == 0) begin
      fail($sformatf("ring reply %h with no access outstanding", word));
      return;
    end
    record = ring_waiting.pop_front();
    node_outstanding--;
    if (word[14:6] != record.word[14:6] || word[3:2] != record.word[1:0]) begin
      fail($sformatf("reply %h out of order, expected one for access %h", word, record.word));
    end else if (record.status >= 0 && word[48:47] != record.status) begin
      fail($sformatf("reply %h to access %h has status %0d, expected %0d", word, record.word, word[48:47], record.status));
    end else if (record.check_value && word[46:15] != record.value) begin
      fail($sformatf("read of %h returned %h, expected %h", record.word[14:6], word[46:15], record.value));
    end else begin
      ring_checked++;
    end
    if (record.word[14:6] == ADDR_SWAP && record.word[1:0] == OP_WRITE && record.status == STATUS_OK && record.word[15]) begin
      window_replied_known = 1;
      window_replied = cycle;
      model.swap_replied_at(cycle);
    end
    ring_finish(record, word[48:47], word[46:15]);
  endfunction

  initial begin : ring_process
    ring_record_t record;
    forever begin
      @(posedge clk_ring);
      #0.1;
      ring_cycle++;
      ring_observe();
      if (ring_send.size() > 0) begin
        record = ring_send.pop_front();
        ring_in_valid = record.kind != KIND_IDLE;
        ring_in_data = record.word;
        if (record.kind != KIND_IDLE) begin
          ring_flight[ring_cycle] = record;
        end
      end else begin
        ring_in_valid = 0;
        ring_in_data = {$urandom, $urandom};
        ring_empty_words++;
      end
    end
  end

  // accesses that wait for their reply, at most four outstanding
  task automatic ring_access(int op, int address, bit [31:0] data, output int status, output bit [31:0] value);
    int id;
    int waited;
    while (ring_outstanding >= 4) begin
      @(posedge clk_ring);
    end
    id = ring_submit(op, address, data, EXPECT_MODEL);
    waited = 0;
    while (!ring_done.exists(id) && waited < 400) begin
      @(posedge clk_ring);
      waited++;
    end
    if (!ring_done.exists(id)) begin
      fail($sformatf("no reply to access of address %h", address));
      ring_forget(id);
      status = -1;
      value = '0;
      return;
    end
    status = ring_status[id];
    value = ring_value[id];
  endtask

  task automatic reg_write(int address, bit [31:0] data, int want = -1);
    int status;
    bit [31:0] value;
    ring_access(OP_WRITE, address, data, status, value);
    if (want >= 0 && status != want) begin
      fail($sformatf("write of %h to %h: status %0d, the run expects %0d", data, address, status, want));
    end
  endtask

  task automatic reg_read(int address, output bit [31:0] value);
    int status;
    ring_access(OP_READ, address, 0, status, value);
  endtask

  // writes in flight together, replies in order
  task automatic reg_write_many(int addresses [$], bit [31:0] values [$]);
    foreach (addresses[i]) begin
      while (ring_outstanding >= 4) begin
        @(posedge clk_ring);
      end
      void'(ring_submit(OP_WRITE, addresses[i], values[i], EXPECT_MODEL));
      ring_gap(1);
    end
    ring_wait_idle();
  endtask

  task automatic ring_wait_idle();
    int waited;
    waited = 0;
    while ((ring_outstanding > 0 || ring_send.size() > 0) && waited < 2000) begin
      @(posedge clk_ring);
      waited++;
    end
    if (ring_outstanding > 0) begin
      fail("ring accesses left without reply");
      while (ring_waiting.size() > 0) begin
        ring_forget(ring_waiting[0].id);
      end
      ring_outstanding = 0;
    end
  endtask

  // configuration steps
  task automatic set_calendar(int assignment [40]);
    int addresses [$];
    bit [31:0] values [$];
    int target;
    target = 1 - bench_select;
    for (int s = 0; s < 40; s++) begin
      if (model.calendar[target][s] != assignment[s]) begin
        addresses.push_back((target ? ADDR_CALENDAR_B : ADDR_CALENDAR_A) + s);
        values.push_back(assignment[s]);
      end
    end
    reg_write_many(addresses, values);
    for (int s = 0; s < 40; s++) begin
      if (model.calendar[target][s] != assignment[s]) begin
        fail($sformatf("calendar slot %0d not taken", s));
      end
    end
  endtask

  task automatic request_swap();
    reg_write(ADDR_SWAP, 1, STATUS_OK);
  endtask

  task automatic set_corrections(int table_select, int values [40]);
    int addresses [$];
    bit [31:0] data [$];
    for (int s = 0; s < 40; s++) begin
      if (model.correction[table_select][s] != values[s]) begin
        addresses.push_back((table_select ? ADDR_CORRECTION_OTN : ADDR_CORRECTION_ETH) + s);
        data.push_back(values[s]);
      end
    end
    reg_write_many(addresses, data);
  endtask

  task automatic start_traffic();
    reg_write(ADDR_CONTROL, {30'h0, model.mode, 1'b1}, STATUS_OK);
    traffic = 1;
  endtask

  // a graceful stop lets every client finish its frame first
  task automatic stop_traffic(bit graceful = 1);
    int waited;
    if (graceful) begin
      for (int c = 0; c < 64; c++) begin
        stream[c].quiet = 1;
      end
      waited = 0;
      for (int c = 0; c < 64; c++) begin
        while (!stream[c].between_frames() && waited < 20000) begin
          @(core_tick);
          waited++;
        end
      end
    end
    traffic = 0;
    while (drive_row >= 0 || pause_left > 0) begin
      @(core_tick);
    end
    for (int c = 0; c < 64; c++) begin
      stream[c].quiet = 0;
    end
  endtask

  task automatic disable_and_drain();
    stop_traffic();
    reg_write(ADDR_CONTROL, {30'h0, model.mode, 1'b0}, STATUS_OK);
    wait_cycles(150 + latency(model.dwell));
    model.process_all();
  endtask

  // the swap settles once both sides have read the first row of the new calendar
  task automatic settle();
    while (window_open) begin
      @(core_tick);
    end
    wait_cycles(latency(model.dwell) + 40);
    if (model.swap_open || model.select_write != bench_select) begin
      fail($sformatf("swap not taken where the bench drove it: model select %0d, bench select %0d, open %0d",
                     model.select_write, bench_select, model.swap_open));
    end
  endtask

  task automatic check_counters(int slot_errors_min = 0, int dropped_min = 0, int late_min = 0);
    bit [31:0] value;
    if (model.slot_errors < slot_errors_min || model.dropped_blocks < dropped_min || model.late_patches < late_min) begin
      fail($sformatf("run did not reach its counter cases: slot errors %0d, dropped %0d, late %0d",
                     model.slot_errors, model.dropped_blocks, model.late_patches));
    end
    reg_read(ADDR_SLOT_ERRORS, value);
    reg_read(ADDR_DROPPED_BLOCKS, value);
    reg_read(ADDR_LATE_PATCHES, value);
    reg_write(ADDR_SLOT_ERRORS, 0, STATUS_OK);
    reg_write(ADDR_DROPPED_BLOCKS, 0, STATUS_OK);
    reg_write(ADDR_LATE_PATCHES, 0, STATUS_OK);
    reg_read(ADDR_SLOT_ERRORS, value);
    reg_read(ADDR_DROPPED_BLOCKS, value);
    reg_read(ADDR_LATE_PATCHES, value);
  endtask

  // reset at the start, with every clock running, before anything is judged
  task automatic power_on();
    int status;
    bit [31:0] value;
    rst_core_n = 0;
    rst_ring_n = 0;
    repeat (6) @(posedge clk_ring);
    ring_watch = 1;
    repeat (14) @(posedge clk_ring);
    check_from = cycle + 1;
    compared_until = cycle;
    model.core_reset(cycle);
    #1.3;
    rst_core_n = 1;
    rst_ring_n = 1;
    model.reset_cycle = cycle + 3;
    repeat (8) @(posedge clk_ring);
    reg_read(ADDR_DWELL, value);
    reg_read(ADDR_CONTROL, value);
    wait_cycles(150);
    reg_read(ADDR_STATUS, value);
  endtask

  function automatic void calendar_fill(ref int assignment [40], input int value);
    for (int s = 0; s < 40; s++) begin
      assignment[s] = value;
    end
  endfunction

  // first configuration after reset: dwell, calendar and swap with traffic stopped
  task automatic configure(int dwell, int assignment [40], bit otn = 0);
    bit [31:0] value;
    reg_write(ADDR_DWELL, dwell, STATUS_OK);
    if (otn != model.mode) begin
      reg_write(ADDR_CONTROL, {30'h0, otn, 1'b0}, STATUS_OK);
      wait_cycles(60);
      otn_clock = otn;
    end
    set_calendar(assignment);
    request_swap();
    reg_read(ADDR_SWAP, value);
    if (value[0] != 1) begin
      fail("swap with traffic stopped is not pending");
    end
  endtask

  task automatic run_rounds(int count);
    int first;
    first = rounds_driven;
    while (rounds_driven < first + count) begin
      @(core_tick);
    end
  endtask

  // The moved client's next frame is an event message placed so that block A (aim 0), block B
  // (aim 1), block P (aim 2) or the terminate block T (aim 3) is the block driven on both slots in
  // the round that may take the swap. For P and T the terminate block carries fewer than four data
  // bytes, so the FCS spans both. The request leaves in row 1 of the round before, which makes the
  // next round the first one in doubt.
  task automatic aim_moved_frame(int client, int tags, int aim);
    frame_spec spec;
    int message;
    int length;
    int tail;
    int sent;
    int blocks;
    int emitted;
    message = $urandom_range(3);
    length = 80 + 8 * $urandom_range(4);
    tail = $urandom_range(3);
    spec = new(tags, 'h88F7, message, (aim < 2) ? length : length + tail);
    sent = stream[client].frames_sent;
    stream[client].plan.push_back(spec);
    while (stream[client].frames_sent == sent) begin
      @(core_tick);
    end
    blocks = stream[client].pending.size() + 1;
    emitted = (aim < 2) ? ((tags == 0) ? 3 : 4) + aim : spec.length / 8 + aim - 2;
    while (stream[client].pending.size() != blocks - emitted || drive_row != 1) begin
      @(core_tick);
    end
  endtask

  // a swap under traffic: the clients that change slots stay between frames while the
  // window is open, except one moved single-slot client whose block goes on both slots
  task automatic swap_under_traffic(int assignment [40], int moved = -1, int from_slot = -1, int to_slot = -1,
                                    int aim = -1, int aim_tags = 0);
    bit affected [64];
    int target;
    int waited;
    target = 1 - bench_select;
    set_calendar(assignment);
    for (int s = 0; s < 40; s++) begin
      if (model.calendar[0][s] != model.calendar[1][s]) begin
        affected[model.calendar[0][s]] = 1;
        affected[model.calendar[1][s]] = 1;
      end
    end
    for (int c = 0; c < 63; c++) begin
      if (affected[c] && c != moved) begin
        stream[c].quiet = 1;
      end
    end
    waited = 0;
    for (int c = 0; c < 63; c++) begin
      while (affected[c] && c != moved && !stream[c].between_frames() && waited < 5000) begin
        @(core_tick);
        waited++;
      end
    end
    moved_client = moved;
    moved_from = from_slot;
    moved_to = to_slot;
    if (moved >= 0 && aim >= 0) begin
      aim_moved_frame(moved, aim_tags, aim);
    end
    request_swap();
    settle();
    moved_client = -1;
    for (int c = 0; c < 63; c++) begin
      stream[c].quiet = 0;
    end
  endtask

  task automatic finish_run(int minimum_blocks, int minimum_ring);
    wait_cycles(300);
    model.process_all();
    compare_until(cycle - 2);
    if (model.errors > 0) begin
      failures += model.errors;
      model.errors = 0;
    end
    if (east_checked != model.expected_blocks) begin
      fail($sformatf("%0d east blocks checked against %0d expected", east_checked, model.expected_blocks));
    end
    if (east_checked < minimum_blocks) begin
      fail($sformatf("only %0d east blocks checked, the run needs %0d", east_checked, minimum_blocks));
    end
    if (ring_checked < minimum_ring) begin
      fail($sformatf("only %0d ring words checked, the run needs %0d", ring_checked, minimum_ring));
    end
    $display("run %s: %0d east blocks, %0d ring words, %0d patched frames, %0d fcs patches, %0d unpatched events, %0d late field, %0d late fcs, %0d swaps, %0d busy",
             test_name, east_checked, ring_checked, model.patched_frames, model.fcs_patches,
             model.unpatched_events, model.late_field, model.late_fcs, model.swaps_taken, busy_seen);
    $display("frames %s: %0d with a correct FCS, %0d marked by an error block, %0d cut short", test_name,
             frames_correct, frames_marked, frames_cut);
    if (frames_correct < 1) begin
      fail("no frame on the east pins ended with its FCS");
    end
    $display("latency %s: %0d east blocks compared, each 10D + 14 cycles after its west row; D = %0d at the end, %0d cycles",
             test_name, east_checked, model.dwell, latency(model.dwell));
    if (tests_left > 0) begin
      return;
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", failures);
    end
    $finish;
  endtask

  // watchdog
  initial begin
    #400us;
    $display("BENCH FAIL watchdog after 400 us in run %s", test_name);
    $finish;
  end

  // runs
  longint east_total = 0;
  longint east_total_at [longint];

  always @(core_tick) begin
    east_total += $countones(east_valid);
    east_total_at[cycle] = east_total;
  end

  function automatic void random_traffic(int start_percent, int ptp_percent);
    for (int c = 0; c < 64; c++) begin
      stream[c].random_percent = start_percent;
      stream[c].ptp_percent = ptp_percent;
    end
  endfunction

  function automatic void restart_streams();
    for (int c = 0; c < 64; c++) begin
      stream[c].pending.delete();
      stream[c].quiet = 0;
    end
  endfunction

  // the calendar value check reveals CLIENTS, which the bench does not override
  task automatic probe_clients();
    int id [41];
    int clients;
    clients = -1;
    for (int value = 20; value <= 40; value++) begin
      while (ring_outstanding >= 4) begin
        @(posedge clk_ring);
      end
      id[value] = ring_submit(OP_WRITE, ADDR_CALENDAR_B, value, EXPECT_ANY);
      ring_gap(1);
    end
    ring_wait_idle();
    for (int value = 20; value <= 40; value++) begin
      if (ring_status[id[value]] == STATUS_REFUSED && clients < 0) begin
        clients = value;
      end else if (ring_status[id[value]] == STATUS_OK && clients >= 0) begin
        fail($sformatf("calendar value %0d accepted above a refused %0d", value, clients));
      end
    end
    if (clients < 0) begin
      clients = 41;
    end
    if (clients < 20 || clients > 40) begin
      fail($sformatf("CLIENTS appears to be %0d, outside 20 to 40", clients));
      clients = 20;
    end
    model.clients = clients;
    model.calendar[1][0] = 0;
    reg_write(ADDR_CALENDAR_B, UNASSIGNED, STATUS_OK);
    $display("CLIENTS %0d", clients);
  endtask

  task automatic test_workload();
    int assignment [40];
    longint first;
    longint last;
    real percent;
    probe_clients();
    for (int s = 0; s < 40; s++) begin
      assignment[s] = s % model.clients;
    end
    random_traffic(40, 50);
    configure(3, assignment);
    start_traffic();
    run_rounds(4);
    first = last_round_start + latency(model.dwell);
    run_rounds(200);
    last = last_round_start + latency(model.dwell);
    disable_and_drain();
    if (!east_total_at.exists(first) || !east_total_at.exists(last)) begin
      fail("throughput window not recorded");
    end else begin
      percent = 100.0 * real'(east_total_at[last] - east_total_at[first]) / (4.0 * real'(last - first));
      $display("FIGURE throughput_pct %0.2f", percent);
      if (percent < 100.0) begin
        fail($sformatf("throughput %0.2f%% with all 40 slots assigned", percent));
      end
    end
    check_counters();
    $display("FIGURE cycles %0d", cycle);
    if (model.patched_frames < 50) begin
      fail("workload patched too few frames");
    end
    finish_run(7000, 60);
  endtask

  // event messages of every shape, runts, error blocks and a stamp wrap
  task automatic test_ptp();
    int assignment [40];
    int corrections [40];
    int clients [8] = '{1, 2, 3, 4, 5, 6, 7, 8};
    int next_client;
    frame_spec spec;
    calendar_fill(assignment, UNASSIGNED);
    assignment[0] = 1;
    assignment[5] = 2;
    assignment[10] = 3;
    assignment[11] = 3;
    assignment[19] = 4;
    assignment[20] = 5;
    assignment[24] = 5;
    assignment[27] = 6;
    assignment[30] = 7;
    assignment[31] = 7;
    assignment[32] = 7;
    assignment[33] = 7;
    assignment[38] = 8;
    for (int s = 0; s < 40; s++) begin
      corrections[s] = $urandom_range(200000) - 100000;
    end
    corrections[0] = 32'sh7FFF_FFFF;
    corrections[5] = 32'sh8000_0000;
    corrections[10] = 0;
    configure(test_dwell, assignment);
    set_corrections(0, corrections);

    // the stamp wraps about 2,500 cycles into the traffic
    stamp_value[55:0] = 56'hFF_FFFF_FFFF_FFFF - 56'(64'd1500 * 64'(ETH_UNITS));

    next_client = 0;
    for (int tags = 0; tags <= 3; tags++) begin
      for (int message = 0; message <= 4; message++) begin
        spec = new(tags, 'h88F7, (message == 4) ? 8 + tags : message, 64 + 8 * tags + message);
        stream[clients[next_client % 8]].plan.push_back(spec);
        next_client++;
      end
      spec = new(tags, 'h0800, 0, 70);
      stream[clients[next_client % 8]].plan.push_back(spec);
      next_client++;
    end
    for (int tags = 0; tags <= 2; tags++) begin
      for (int tail = 0; tail < 8; tail++) begin
        spec = new(tags, 'h88F7, tail % 4, 72 + tail);
        stream[clients[next_client % 8]].plan.push_back(spec);
        next_client++;
        spec = new(tags, 'h88F7, 1, 20 + 4 * tags + tail);
        stream[clients[next_client % 8]].plan.push_back(spec);
        next_client++;
      end
      for (int length = 30 + 4 * tags; length <= 42 + 4 * tags; length++) begin
        spec = new(tags, 'h88F7, 0, length);
        stream[clients[next_client % 8]].plan.push_back(spec);
        next_client++;
      end
      for (int error_at = 2; error_at <= 7; error_at++) begin
        spec = new(tags, 'h88F7, 2, 90);
        spec.error_block = error_at;
        stream[clients[next_client % 8]].plan.push_back(spec);
        next_client++;
      end
    end
    slot_error_budget = 12;
    junk_percent = 50;
    start_traffic();
    run_rounds(60);

    // correction change under traffic, on a client kept between frames
    stream[8].quiet = 1;
    while (!stream[8].between_frames()) begin
      @(core_tick);
    end
    run_rounds(2);
    model.correction_unsettled[38] = 1;
    reg_write(ADDR_CORRECTION_ETH + 38, 32'sd123456, STATUS_OK);
    run_rounds(1);
    model.correction_unsettled[38] = 0;
    stream[8].quiet = 0;
    for (int i = 0; i < 4; i++) begin
      spec = new(i % 3, 'h88F7, i, 80);
      stream[8].plan.push_back(spec);
    end

    for (int c = 0; c < 64; c++) begin
      while (stream[c].plan.size() > 0 || !stream[c].between_frames()) begin
        @(core_tick);
      end
    end
    random_traffic(30, 70);
    run_rounds(20);
    disable_and_drain();
    check_counters(1, 1, 0);
    if (model.patched_frames < 60 || model.fcs_patches < 50 || model.unpatched_events < 20 || model.runt_patches < 3) begin
      fail("ptp run did not reach its frame cases");
    end
    if (stamp_wraps < 1) begin
      fail("stamp did not wrap during the run");
    end
    finish_run(2000, 60);
  endtask

  // calendar swaps: clients added, removed and moved from slot 0 to slot 39
  task automatic test_swap();
    int first [40];
    int second [40];
    int third [40];
    int fourth [40];
    bit [31:0] value;
    for (int s = 0; s < 40; s++) begin
      first[s] = 2 + (s % 9);
    end
    first[0] = 1;
    first[39] = UNASSIGNED;
    first[36] = UNASSIGNED;
    second = first;
    second[1] = 12;
    second[2] = 12;
    second[36] = 13;
    third = second;
    third[0] = UNASSIGNED;
    third[39] = 1;
    random_traffic(40, 60);
    stream[1].random_percent = 100;
    stream[1].ptp_percent = 100;
    configure(test_dwell, first);
    start_traffic();
    run_rounds(12);

    // client 2 loses slots 1 and 2 to a new client 12, client 13 is added on a free slot
    swap_under_traffic(second);
    run_rounds(6);

    // client 1 moves from slot 0 to slot 39 and back, with block A or block B of an event frame
    // in the round that may take the swap, so that the pair is split by the 19-cycle gap
    for (int attempt = 0; attempt < 8; attempt++) begin
      swap_under_traffic(third, 1, 0, 39, attempt % 2, attempt % 3);
      run_rounds(1 + attempt % 3);
      swap_under_traffic(second, 1, 39, 0);
      run_rounds(2 + attempt % 4);
    end

    // At D = 1 the moves go on until B has been split from A and T from P. Only the east pins show
    // which round took a swap, so each pair is aimed at the first and the second round in doubt in turn.
    for (int attempt = 0; test_dwell == 1 && attempt < 16 && (model.late_field < 1 || model.late_fcs < 1); attempt++) begin
      swap_under_traffic(third, 1, 0, 39, (model.late_field < 1) ? attempt % 2 : 2 + attempt % 2, attempt % 3);
      run_rounds(1);
      swap_under_traffic(second, 1, 39, 0);
      run_rounds(2);
    end

    // calendar in use and a value out of range are refused
    reg_write(bench_select ? ADDR_CALENDAR_B + 7 : ADDR_CALENDAR_A + 7, 3, STATUS_REFUSED);
    reg_write((1 - bench_select) ? ADDR_CALENDAR_B + 7 : ADDR_CALENDAR_A + 7, 62, STATUS_REFUSED);

    // a second request while one is pending is refused, with traffic stopped
    stop_traffic();
    fourth = first;
    fourth[38] = UNASSIGNED;
    set_calendar(fourth);
    request_swap();
    reg_write(ADDR_SWAP, 1, STATUS_REFUSED);
    reg_read(ADDR_SWAP, value);
    restart_streams();
    wait_cycles(40);
    traffic = 1;
    settle();
    run_rounds(5);
    disable_and_drain();
    reg_read(ADDR_SWAP, value);
    $display("swap: %0d frames patched across a gap of 17 to 19 cycles, %0d late", model.long_gap_patched, model.late_patches);
    if (test_dwell == 1) begin
      check_counters(0, 1, 2);
      if (model.late_field < 1 || model.late_fcs < 1) begin
        fail($sformatf("late cases not reached: %0d frames with B late, %0d with T late", model.late_field, model.late_fcs));
      end
    end else begin
      check_counters(0, 1, 0);
      if (model.long_gap_patched < 1) begin
        fail("no frame patched across the 19-cycle gap of the move");
      end
    end
    if (model.swaps_taken < 19) begin
      fail($sformatf("only %0d swaps taken", model.swaps_taken));
    end
    finish_run(3000, 120);
  endtask

  // clients one, two and three rows apart, several lanes in a row, one client on all 40 slots, then
  // block B on lane 2 two rows after a start block on lane 3
  task automatic test_spacing();
    int assignment [40];
    calendar_fill(assignment, UNASSIGNED);
    assignment[0] = 1;
    assignment[4] = 1;
    assignment[1] = 2;
    assignment[9] = 2;
    assignment[2] = 3;
    assignment[14] = 3;
    assignment[5] = 4;
    assignment[6] = 4;
    assignment[7] = 4;
    assignment[16] = 5;
    assignment[17] = 5;
    assignment[18] = 5;
    assignment[19] = 5;
    assignment[20] = 6;
    assignment[25] = 6;
    assignment[30] = 6;
    assignment[35] = 6;
    assignment[23] = 7;
    assignment[36] = 7;
    assignment[3] = 8;
    assignment[39] = 8;
    random_traffic(60, 70);
    configure(test_dwell, assignment);
    start_traffic();
    run_rounds(80);
    disable_and_drain();

    // two blocks a row in every row, so that block B of a frame comes two rows after its start
    // block and takes the residence before it has been stored
    for (int row = 0; row < 10; row++) begin
      assignment[4 * row] = (row % 2 == 0) ? 1 : 3;
      assignment[4 * row + 1] = 1;
      assignment[4 * row + 2] = (row % 2 == 0) ? 2 : 1;
      assignment[4 * row + 3] = 2;
    end
    set_calendar(assignment);
    request_swap();
    restart_streams();
    for (int c = 1; c <= 3; c++) begin
      stream[c].random_percent = 100;
      stream[c].ptp_percent = 90;
    end
    address_alias_percent = 30;
    start_traffic();
    run_rounds(40);
    disable_and_drain();

    // one client on all 40 slots, so that every row is one group; an aliased address reveals a
    // group whose blocks are counted from the wrong start
    calendar_fill(assignment, 0);
    set_calendar(assignment);
    request_swap();
    restart_streams();
    stream[0].random_percent = 100;
    stream[0].ptp_percent = 50;
    address_alias_percent = 60;
    start_traffic();
    run_rounds(60);
    disable_and_drain();

    // Client 6 starts on the last lane of row 1 and has block B on lane 2 of row 3, client 9 the
    // same in rows 5 and 7 with tagged frames. B then takes the residence while the start block's
    // row is between LA2 and the store. Frames of 10 and 12 blocks keep each start on its slot.
    assignment = '{1, 2, 3, 4,
                   6, 1, 2, 3,
                   6, 7, 8, UNASSIGNED,
                   7, 6, 6, 6,
                   1, 2, 3, 4,
                   4, 9, 5, 8,
                   9, 1, 9, UNASSIGNED,
                   9, 9, 10, 9,
                   1, 2, 3, 4,
                   5, 7, 8, 10};
    set_calendar(assignment);
    request_swap();
    restart_streams();
    random_traffic(60, 70);
    address_alias_percent = 0;
    stream[6].random_percent = 0;
    stream[9].random_percent = 0;
    for (int i = 0; i < 12; i++) begin
      frame_spec spec;
      spec = new(0, 'h88F7, i % 4, 64 + $urandom_range(7));
      stream[6].plan.push_back(spec);
      spec = new(1 + i % 2, 'h88F7, (i + 1) % 4, 80 + $urandom_range(7));
      stream[9].plan.push_back(spec);
    end
    start_traffic();
    run_rounds(26);
    disable_and_drain();
    check_counters(0, 0, 0);
    $display("spacing: %0d event frames with the start block on lane 3 and block B on lane 2 two cycles later",
             far_start_frames);
    if (far_start_frames < 20) begin
      fail("too few event frames with block B on lane 2 two rows after a start block on lane 3");
    end
    if (start_lane_count[3] < 2) begin
      fail("no event frame started on lane 3");
    end
    $display("spacing: %0d, %0d and %0d patches one, two and three rows after the start; other frames with aliased addresses from lanes %0d %0d %0d %0d",
             model.start_gap_patches[1], model.start_gap_patches[2], model.start_gap_patches[3],
             model.alias_starts[0], model.alias_starts[1], model.alias_starts[2], model.alias_starts[3]);
    if (model.start_gap_patches[2] < 20 || model.start_gap_patches[1] < 10) begin
      fail("too few patches one and two rows after their start block");
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (model.alias_starts[lane] < 5) begin
        fail($sformatf("too few frames other than event messages with aliased addresses start on lane %0d", lane));
      end
    end
    finish_run(4000, 60);
  endtask

  // stop inside event frames, mode switch with traffic stopped, resume at the programmed latency
  task automatic test_stop_mode();
    int assignment [40];
    int corrections [40];
    frame_spec spec;
    bit [31:0] value;
    for (int s = 0; s < 40; s++) begin
      assignment[s] = (s < 2) ? s + 1 : 3 + (s % 6);
      corrections[s] = $urandom_range(60000) - 30000;
    end
    random_traffic(50, 60);
    configure(test_dwell, assignment);
    set_corrections(1, corrections);
    start_traffic();
    run_rounds(10);

    // client 1 stops after block A, client 2 between block B and the terminate
    reg_write(ADDR_CONTROL, 32'h3, STATUS_REFUSED);
    for (int c = 1; c < 64; c++) begin
      stream[c].quiet = 1;
    end
    for (int c = 1; c < 64; c++) begin
      while (!stream[c].between_frames()) begin
        @(core_tick);
      end
    end
    spec = new(1, 'h88F7, 1, 200);
    stream[2].pending.delete();
    stream[2].push(spec);
    run_rounds(3);
    spec = new(0, 'h88F7, 0, 200);
    stream[1].pending.delete();
    stream[1].push(spec);
    while (stream[1].pending.size() > 23) begin
      @(core_tick);
    end
    stop_traffic(0);
    if (stream[1].pending.size() != 23 || stream[2].pending.size() > 21 || stream[2].pending.size() < 1) begin
      fail("stop inside the frames missed its blocks");
    end
    void'(ring_submit(OP_WRITE, ADDR_CONTROL, 32'h0, EXPECT_MODEL));
    void'(ring_submit(OP_WRITE, ADDR_CONTROL, 32'h2, EXPECT_MODEL));
    ring_wait_idle();
    reg_read(ADDR_STATUS, value);
    wait_cycles(150 + latency(model.dwell));
    model.process_all();
    reg_read(ADDR_STATUS, value);

    // to OTN
    reg_write(ADDR_CONTROL, 32'h2, STATUS_OK);
    wait_cycles(40);
    otn_clock = 1;
    wait_cycles(40);
    reg_read(ADDR_CONTROL, value);
    restart_streams();
    for (int c = 1; c <= 2; c++) begin
      spec = new(c - 1, 'h88F7, c, 100);
      stream[c].push(spec);
    end
    start_traffic();
    run_rounds(40);
    disable_and_drain();

    // back to Ethernet
    reg_write(ADDR_CONTROL, 32'h0, STATUS_OK);
    wait_cycles(40);
    otn_clock = 0;
    wait_cycles(40);
    restart_streams();
    start_traffic();
    run_rounds(40);
    disable_and_drain();
    check_counters(0, 0, 0);
    if (model.patched_frames < 20) begin
      fail("stop and mode run patched too few frames");
    end
    finish_run(3000, 60);
  endtask

  // an access in every ring cycle of a reset, each answered BUSY in its own word, and in every fifth
  // cycle a word for another shim, which the node passes on also in reset
  int reset_accesses = 0;
  int reset_passed = 0;

  task automatic ring_flood(int count);
    reset_accesses = 0;
    reset_passed = 0;
    for (int i = 0; i < count; i++) begin
      if (i % 5 == 4) begin
        ring_pass($urandom_range(1), 1 + $urandom_range(14), $urandom_range(511), $urandom);
        reset_passed++;
      end else begin
        void'(ring_submit($urandom_range(1), $urandom_range(511), $urandom, EXPECT_BUSY));
        reset_accesses++;
      end
    end
  endtask

  // The pin rises just after the ring edge that takes the last word of the flood, and an access
  // follows in each of the next five ring cycles. The first must be answered BUSY, since neither
  // FIFO half can be out of reset in that cycle, and the fifth must be taken, four cycles after the
  // reset ends. Once one access is taken, every later one is taken too.
  task automatic release_sweep(string name, bit core, int addresses [5]);
    int id [5];
    int taken;
    int busy_before;
    busy_before = busy_seen;
    while (ring_send.size() > 0) begin
      @(posedge clk_ring);
    end
    #0.05;
    if (core) begin
      rst_core_n = 1;
      model.reset_cycle = cycle + 3;
    end else begin
      rst_ring_n = 1;
    end
    for (int k = 0; k < 5; k++) begin
      id[k] = ring_submit(OP_READ, addresses[k], 0, (k == 0) ? EXPECT_BUSY : ((k == 4) ? EXPECT_MODEL : EXPECT_BUSY_OR_MODEL));
    end

    // the core is not in reset, so the row of its first cycle after the ring reset is taken
    if (!core) begin
      @(core_tick);
      if (west_valid && model.last_accept == cycle) begin
        west_after_ring++;
      end else begin
        fail("no west row taken in the first core cycle after the ring reset");
      end
    end
    ring_wait_idle();

    taken = 0;
    for (int k = 0; k < 5; k++) begin
      if (!ring_done.exists(id[k])) begin
        continue;
      end
      if (ring_status[id[k]] != STATUS_BUSY && taken == 0) begin
        taken = k + 1;
      end else if (ring_status[id[k]] == STATUS_BUSY && taken > 0) begin
        fail($sformatf("%s reset: access in ring cycle %0d after the release answered BUSY, one in cycle %0d was taken",
                       name, k + 1, taken));
      end
    end
    if (taken == 0) begin
      fail($sformatf("%s reset: no access taken in the five ring cycles after the release", name));
    end
    if (busy_seen - busy_before != reset_accesses + taken - 1) begin
      fail($sformatf("%s reset: %0d BUSY answers for %0d accesses in reset and %0d after it", name,
                     busy_seen - busy_before, reset_accesses, taken - 1));
    end
    $display("resets: %s reset, %0d accesses in reset answered BUSY and %0d words passed; after the release ring cycles 1 to %0d answered BUSY, cycle %0d taken",
             name, reset_accesses, reset_passed, taken - 1, taken);
  endtask

  task automatic test_resets();
    int assignment [40];
    int id;
    bit [31:0] value;
    for (int s = 0; s < 40; s++) begin
      assignment[s] = 1 + (s % 7);
    end
    random_traffic(50, 60);
    configure(test_dwell, assignment);
    start_traffic();
    run_rounds(15);

    // core reset with two reads held in the node by a full ring
    for (int i = 0; i < 6; i++) begin
      ring_pass(OP_READ, 1 + i, 'h55, $urandom);
    end
    void'(ring_submit(OP_READ, ADDR_DWELL, 0, EXPECT_MODEL));
    ring_pass(OP_WRITE, 3, 'h12, $urandom);
    void'(ring_submit(OP_READ, ADDR_CONTROL, 0, EXPECT_MODEL));
    for (int i = 0; i < 40; i++) begin
      ring_pass(OP_WRITE, 1 + (i % 15), i, $urandom);
    end
    repeat (12) @(posedge clk_ring);
    @(core_tick);
    rst_core_n = 0;
    model.core_reset(cycle + 1);
    frames_reset.push_back(cycle + 1);
    east_quiet = 1;
    east_quiet_from = cycle + 3;
    east_quiet_until = -1;
    for (int i = 0; i < ring_waiting.size(); i++) begin
      ring_waiting[i].status = STATUS_RESET_ERROR;
      ring_waiting[i].check_value = 0;
    end
    if (ring_waiting.size() != 2) begin
      fail($sformatf("%0d accesses held at the core reset, expected 2", ring_waiting.size()));
    end

    // rows go on through the reset and after it, and none may be taken
    traffic = 0;
    drive_row = -1;
    pause_left = 0;
    refused_rows = 1;
    refused_starts = 1;
    restart_streams();
    bench_select = 0;
    window_open = 0;

    // the node sees the core reset within two ring cycles, so the words after those are accesses
    while (ring_send.size() > 2) begin
      void'(ring_send.pop_back());
    end
    ring_flood(25);
    release_sweep("core", 1, '{ADDR_CALENDAR_A + 1, ADDR_DWELL, ADDR_CONTROL, ADDR_CALENDAR_B + 2, ADDR_DWELL});
    wait_cycles(150);
    reg_read(ADDR_SLOT_ERRORS, value);
    reg_read(ADDR_DROPPED_BLOCKS, value);
    reg_read(ADDR_CONTROL, value);

    // Rows without a round start while ENABLE is written cannot be taken, whenever the write lands,
    // and row 0 follows in the core cycle after the reply is seen.
    configure(test_dwell, assignment);
    refused_starts = 0;
    wait_cycles(10);
    id = ring_submit(OP_WRITE, ADDR_CONTROL, {30'h0, model.mode, 1'b1}, EXPECT_MODEL);
    while (!ring_done.exists(id)) begin
      @(core_tick);
    end
    traffic = 1;
    refused_rows = 0;
    enable_reply_cycle = cycle;
    run_rounds(20);
    if (first_row_cycle != enable_reply_cycle + 1) begin
      fail($sformatf("first row after the core reset taken in cycle %0d, row 0 was driven in cycle %0d",
                     first_row_cycle, enable_reply_cycle + 1));
    end

    // ring reset alone in mid-traffic, with two reads held in the node by a full ring: the core keeps
    // its registers and traffic, and neither read gets a reply
    reg_read(ADDR_DROPPED_BLOCKS, value);
    ring_wait_idle();
    for (int i = 0; i < 4; i++) begin
      ring_pass(OP_READ, 1 + i, 'h66, $urandom);
    end
    void'(ring_submit(OP_READ, ADDR_CORRECTION_ETH + 1, 0, EXPECT_MODEL));
    ring_pass(OP_WRITE, 5, 'h13, $urandom);
    void'(ring_submit(OP_READ, ADDR_CORRECTION_ETH + 2, 0, EXPECT_MODEL));
    for (int i = 0; i < 30; i++) begin
      ring_pass(OP_WRITE, 1 + (i % 15), i, $urandom);
    end
    repeat (14) @(posedge clk_ring);
    #0.05;
    rst_ring_n = 0;
    while (ring_send.size() > 2) begin
      void'(ring_send.pop_back());
    end
    if (ring_waiting.size() != 2) begin
      fail($sformatf("%0d accesses held at the ring reset, expected 2", ring_waiting.size()));
    end
    while (ring_waiting.size() > 0) begin
      ring_forget(ring_waiting[0].id);
    end
    ring_flood(25);
    release_sweep("ring", 0, '{ADDR_CALENDAR_B + 1, ADDR_DWELL, ADDR_CONTROL, ADDR_CALENDAR_B + 5, ADDR_DWELL});
    run_rounds(10);
    disable_and_drain();
    check_counters(0, 0, 0);

    $display("resets: west rows refused from the core reset to cycle %0d, where the ENABLE reply was seen; row 0 taken in cycle %0d, left in cycle %0d",
             enable_reply_cycle, first_row_cycle, east_quiet_until);
    $display("resets: east pins quiet for %0d cycles from the second cycle of the core reset; %0d east blocks after it, each %0d cycles after its row; %0d west rows taken in the first core cycle after the ring reset",
             east_quiet_cycles, east_resumed, latency(test_dwell), west_after_ring);
    if (east_quiet_cycles < 200 || east_resumed < 1000 || west_after_ring < 1) begin
      fail("resets run did not reach its cases");
    end
    finish_run(1500, 80);
  endtask

  // dwell writes refused under traffic and before the drain, long runs at D = 10
  task automatic test_dwell_change();
    int assignment [40];
    bit [31:0] value;
    for (int s = 0; s < 40; s++) begin
      assignment[s] = (s * 7) % 19;
    end
    random_traffic(40, 60);
    configure(10, assignment);
    start_traffic();
    run_rounds(3);
    reg_write(ADDR_DWELL, 4, STATUS_REFUSED);
    run_rounds(30);
    reg_write(ADDR_DWELL, 5, STATUS_REFUSED);
    stop_traffic();
    reg_write(ADDR_DWELL, 6, STATUS_REFUSED);
    void'(ring_submit(OP_WRITE, ADDR_CONTROL, 32'h0, EXPECT_MODEL));
    void'(ring_submit(OP_WRITE, ADDR_DWELL, 32'h7, EXPECT_MODEL));
    ring_wait_idle();
    if (model.dwell != 10) begin
      fail("dwell write before the drain was not refused by the model");
    end
    wait_cycles(150 + latency(model.dwell));
    model.process_all();
    reg_write(ADDR_DWELL, 4, STATUS_OK);
    reg_read(ADDR_DWELL, value);
    start_traffic();
    run_rounds(20);
    disable_and_drain();
    reg_write(ADDR_DWELL, 10, STATUS_OK);
    start_traffic();
    run_rounds(16);
    disable_and_drain();
    check_counters(0, 0, 0);

    // both event counters past 65,535: every lane with a wrong slot field, then data blocks on
    // unassigned slots only
    calendar_fill(assignment, UNASSIGNED);
    set_calendar(assignment);
    request_swap();
    junk_percent = 100;
    slot_error_every_lane = 1;
    start_traffic();
    run_rounds(1700);
    slot_error_every_lane = 0;
    run_rounds(1700);
    disable_and_drain();
    reg_read(ADDR_SLOT_ERRORS, value);
    if (value != 'hFFFF) begin
      fail($sformatf("SLOT_ERRORS reads %0d after %0d slot errors", value, model.slot_errors));
    end
    reg_read(ADDR_DROPPED_BLOCKS, value);
    if (value != 'hFFFF) begin
      fail($sformatf("DROPPED_BLOCKS reads %0d after %0d dropped blocks", value, model.dropped_blocks));
    end
    check_counters(65536, 65536, 0);
    finish_run(4000, 40);
  endtask

  // ring FIFOs: four outstanding, a fifth BUSY, replies in order, words passed on
  task automatic ring_burst();
    int values [5];
    int spare;

    // The table of the other mode is written, because a start block that meets the write of its
    // own slot may take either value.
    spare = model.mode ? ADDR_CORRECTION_ETH : ADDR_CORRECTION_OTN;
    ring_wait_idle();
    for (int i = 0; i < 8; i++) begin
      void'(ring_submit(OP_READ, ADDR_CALENDAR_A + i * 5, 0, EXPECT_MODEL));
    end
    void'(ring_submit(OP_READ, ADDR_DWELL, 0, EXPECT_MODEL));
    void'(ring_submit(OP_WRITE, spare + 3, $urandom, EXPECT_MODEL));
    ring_wait_idle();
    for (int i = 0; i < 4; i++) begin
      void'(ring_submit(OP_WRITE, spare + 20 + i, $urandom, EXPECT_MODEL));
    end
    for (int i = 0; i < 6; i++) begin
      ring_pass(OP_READ, 1 + i, i, $urandom);
    end
    void'(ring_submit(OP_READ, spare + 21, 0, EXPECT_MODEL));
    ring_gap(2);
    ring_wait_idle();
    for (int i = 0; i < 4; i++) begin
      void'(ring_submit(OP_READ, spare + 20 + i, 0, EXPECT_MODEL));
      ring_gap(i);
    end
    ring_wait_idle();
    for (int hop = 1; hop < 16; hop++) begin
      ring_pass(hop % 2, hop, $urandom_range(511), $urandom);
    end
    ring_pass(OP_REPLY, 0, 'h40, $urandom);
    ring_pass(OP_PASS, 0, 'h41, $urandom);
    ring_pass(OP_PASS, 7, 'h42, $urandom);
    ring_gap(2);
    for (int i = 0; i < 24; i++) begin
      void'(ring_submit(OP_READ, ADDR_CALENDAR_A + i, 0, EXPECT_MODEL));
      ring_pass(OP_WRITE, 2, i, $urandom);
      while (ring_outstanding >= 4) begin
        @(posedge clk_ring);
      end
    end
    ring_wait_idle();
    reg_write(ADDR_STATUS + 4, 0, STATUS_REFUSED);
    reg_write('h03F, 0, STATUS_REFUSED);
    reg_write('h068, 0, STATUS_REFUSED);
    reg_write('h0A8, 0, STATUS_REFUSED);
    reg_write('h128, 0, STATUS_REFUSED);
    reg_write('h1A8, 0, STATUS_REFUSED);
    reg_write('h1FF, 0, STATUS_REFUSED);
  endtask

  // Eight reads with every ring word taken: an access answered BUSY goes out again in the next word,
  // and reads are added behind the eight whenever none waits, so the master never sends an empty word.
  task automatic saturated_reads(string name, int addresses [8], int bound);
    int id [8];
    int added;
    int answered;
    int busy_before;
    int empty_before;
    longint first_word;
    longint last_reply;
    ring_wait_idle();
    busy_before = busy_seen;
    @(posedge clk_ring);
    #0.05;
    ring_repeat = 1;
    for (int i = 0; i < 8; i++) begin
      id[i] = ring_submit(OP_READ, addresses[i], 0, EXPECT_MODEL);
    end
    first_word = ring_cycle + 1;
    empty_before = ring_empty_words;
    added = 0;
    answered = 0;
    while (answered < 8 && ring_cycle < first_word + 1000) begin
      @(posedge clk_ring);
      #0.05;
      if (ring_send.size() == 0) begin
        void'(ring_submit(OP_READ, addresses[added % 8], 0, EXPECT_MODEL));
        added++;
      end
      answered = 0;
      foreach (id[i]) begin
        answered += ring_done.exists(id[i]);
      end
    end
    if (ring_empty_words != empty_before) begin
      fail($sformatf("%s: the master sent %0d empty words", name, ring_empty_words - empty_before));
    end
    ring_repeat = 0;
    last_reply = first_word;
    foreach (id[i]) begin
      if (ring_done.exists(id[i]) && ring_done_at[id[i]] > last_reply) begin
        last_reply = ring_done_at[id[i]];
      end
      if (ring_done.exists(id[i]) && ring_status[id[i]] != STATUS_OK) begin
        fail($sformatf("%s: read %0d of address %h answered with status %0d", name, i, addresses[i], ring_status[id[i]]));
      end
    end
    if (answered < 8) begin
      fail($sformatf("%s: %0d of eight reads answered %0d ring cycles after the first word, with %0d BUSY answers",
                     name, answered, ring_cycle - first_word, busy_seen - busy_before));
    end else if (last_reply - first_word > bound) begin
      fail($sformatf("%s: the last of eight reads answered %0d ring cycles after the first word, over the bound of %0d",
                     name, last_reply - first_word, bound));
    end else begin
      $display("%s: eight reads answered OK, the last %0d ring cycles after the first word (bound %0d), %0d BUSY answers repeated, %0d reads added, no empty word",
               name, last_reply - first_word, bound, busy_seen - busy_before, added);
    end
    ring_wait_idle();
  endtask

  // A reply is ready about four ring cycles after its read's word. Reads 0 to 3 take the four
  // records, and read n takes the record of read n - 4 in the word in which that reply leaves, so
  // the eighth reply leaves about 12 ring cycles after the first word. The bound allows four times
  // that, and three times more with the core clock at 8 ns.
  localparam int SATURATED_BOUND = 48;

  task automatic test_ring();
    int assignment [40];
    int addresses [8];
    int write_addresses [$];
    bit [31:0] values [$];
    int busy_before;

    // eight reads back to back out of reset, with no traffic and no words for other shims
    for (int i = 0; i < 8; i++) begin
      addresses[i] = ADDR_CORRECTION_ETH + 4 * i;
      write_addresses.push_back(addresses[i]);
      values.push_back($urandom);
    end
    reg_write_many(write_addresses, values);
    saturated_reads("ring, no traffic", addresses, SATURATED_BOUND);

    for (int s = 0; s < 40; s++) begin
      assignment[s] = 1 + (s % 5);
    end
    random_traffic(40, 50);
    configure(2, assignment);
    start_traffic();
    ring_burst();
    for (int i = 0; i < 8; i++) begin
      addresses[i] = ADDR_CALENDAR_B + 5 * i;
    end
    saturated_reads("ring, traffic", addresses, SATURATED_BOUND);
    disable_and_drain();
    reg_write(ADDR_CONTROL, 32'h2, STATUS_OK);
    wait_cycles(40);
    otn_clock = 1;
    wait_cycles(40);
    start_traffic();
    ring_burst();
    disable_and_drain();

    // a core clock slower than the ring fills the four records, so the burst meets a fifth and
    // repeated reads meet four records with no reply ready
    otn_period = 8.0;
    wait_cycles(20);
    start_traffic();
    ring_burst();
    busy_before = busy_seen;
    saturated_reads("ring, slow core", addresses, 3 * SATURATED_BOUND);
    disable_and_drain();
    otn_period = 1.0;
    wait_cycles(20);
    check_counters(0, 0, 0);
    if (busy_full < 1) begin
      fail("no access met four outstanding");
    end
    if (busy_seen == busy_before) begin
      fail("no read of the saturated ring was answered BUSY and repeated");
    end
    finish_run(500, 150);
  endtask

  // table read-back as one burst, four accesses outstanding, with the ring full of words to pass
  // between them so that replies queue in the core
  task automatic read_back_tables();
    for (int table_select = 0; table_select < 2; table_select++) begin
      for (int s = 0; s < 40; s++) begin
        while (ring_outstanding >= 4) begin
          @(posedge clk_ring);
        end
        void'(ring_submit(OP_READ, (table_select ? ADDR_CORRECTION_OTN : ADDR_CORRECTION_ETH) + s, 0, EXPECT_MODEL));
        if (s % 8 == 7) begin
          for (int i = 0; i < 12; i++) begin
            ring_pass(OP_WRITE, 1 + (i % 15), i, $urandom);
          end
        end
      end
    end
    ring_wait_idle();
  endtask

  // a correction write under traffic on a quiet client, used by its next start blocks
  task automatic correction_under_traffic(int table_select, int client, int assignment [40]);
    frame_spec spec;
    stream[client].quiet = 1;
    while (!stream[client].between_frames()) begin
      @(core_tick);
    end
    run_rounds(2);
    for (int s = 0; s < 40; s++) begin
      if (assignment[s] == client) begin
        model.correction_unsettled[s] = 1;
      end
    end
    for (int s = 0; s < 40; s++) begin
      if (assignment[s] == client) begin
        reg_write((table_select ? ADDR_CORRECTION_OTN : ADDR_CORRECTION_ETH) + s, $urandom, STATUS_OK);
      end
    end
    run_rounds(1);
    model.correction_unsettled = '0;
    stream[client].quiet = 0;
    for (int i = 0; i < 3; i++) begin
      spec = new(i, 'h88F7, i, 70 + 8 * i);
      stream[client].plan.push_back(spec);
    end
  endtask

  // every client as the last lane of its group at every lane position, with random stamps and
  // corrections and with pauses between rounds that put write-backs on the leaving row
  // In the even chunks the clients above the group own one row only, so their group starts on
  // lanes 1 to 3 and its write-backs reach back a whole round.
  task automatic test_lanes();
    int assignment [40];
    int corrections [40];
    int client;
    int fill;
    bit first;
    probe_clients();
    stamp_random = 1;
    field_runs = 1;
    pause_max = reach(test_dwell) - 10;
    random_traffic(100, 90);
    first = 1;
    for (int position = 0; position < 4; position++) begin
      if (position == 2) begin
        reg_write(ADDR_CONTROL, 32'h2, STATUS_OK);
        wait_cycles(40);
        otn_clock = 1;
        wait_cycles(40);
      end
      if (position == 0 || position == 2) begin
        for (int s = 0; s < 40; s++) begin
          corrections[s] = $urandom;
        end
        set_corrections(position / 2, corrections);
        read_back_tables();
      end
      for (int chunk = 0; 10 * chunk < model.clients; chunk++) begin
        for (int row = 0; row < 10; row++) begin
          client = (10 * chunk + row) % model.clients;
          fill = (row % 2 == 0 && client + 1 < model.clients) ? client + 1 : UNASSIGNED;
          if (chunk % 2 == 0 && client + 10 < model.clients) begin
            fill = client + 10;
          end
          for (int lane = 0; lane < 4; lane++) begin
            assignment[4 * row + lane] = (lane <= position) ? client : fill;
          end
        end
        if (first) begin
          configure(test_dwell, assignment);
          first = 0;
        end else begin
          set_calendar(assignment);
          request_swap();
        end
        restart_streams();
        start_traffic();
        run_rounds(16 + 24 / (position + 1));
        if (chunk == 1) begin
          correction_under_traffic(position / 2, (10 * chunk + 3) % model.clients, assignment);
        end
        disable_and_drain();
      end
    end

    // groups of one-row clients starting on lanes 1 to 3 behind a mostly idle client 0, whose
    // idle blocks get slot errors so that the groups shift down a lane in some rounds
    stop_traffic();
    reg_write(ADDR_CONTROL, 32'h2, STATUS_OK);
    wait_cycles(150 + latency(model.dwell));
    model.process_all();
    client = 1;
    for (int row = 0; row < 10; row++) begin
      int shape [4];
      case (row % 5)
        0: shape = '{0, 1, 1, 1};
        1: shape = '{0, 1, 1, 2};
        2: shape = '{0, 1, 2, 2};
        3: shape = '{0, 0, 1, 2};
        default: shape = '{0, 1, 2, 3};
      endcase
      for (int lane = 0; lane < 4; lane++) begin
        assignment[4 * row + lane] = (shape[lane] == 0) ? 0 : ((client + shape[lane] - 1 < model.clients) ? client + shape[lane] - 1 : UNASSIGNED);
      end
      client += shape[3];
    end
    set_calendar(assignment);
    request_swap();

    // steady stamp and one correction, so the residence is latency times the cycle plus the correction
    corrections[0] = $urandom;
    for (int s = 1; s < 40; s++) begin
      corrections[s] = corrections[0];
    end
    set_corrections(1, corrections);
    stamp_random = 0;
    stamp_steady = 1;
    field_runs = 0;
    field_aim = 1;
    begin
      bit [55:0] difference;
      difference = 56'(64'(latency(model.dwell)) * 64'(OTN_UNITS)) + extend_correction(corrections[0]);
      field_target = {{8{difference[55]}}, difference};
    end
    restart_streams();
    stream[0].random_percent = 5;
    slot_error_budget = 100000;
    start_traffic();
    run_rounds(100);
    disable_and_drain();
    slot_error_budget = 0;
    check_counters(1, 1, 0);
    $display("lanes: %0d patches on a leaving row, %0d longest pauses", model.edge_patches, pauses_at_max);
    if (model.edge_patches < 10 || pauses_at_max < 20) begin
      fail($sformatf("only %0d patches on a leaving row after %0d longest pauses", model.edge_patches, pauses_at_max));
    end
    if (model.patched_frames < 200 || model.fcs_patches < 150) begin
      fail("lanes run patched too few frames");
    end
    finish_run(6000, 300);
  endtask

  // A one-slot client whose rounds come every 21 cycles at D = 2, so that blocks A and B of each
  // frame are 21 cycles apart. Then at D = 3 the ordinary pauses of 3 or 4 cycles, with the client
  // moved from slot 0 to rows 7 to 9 and back under traffic. Neither may lose a correction.
  task automatic test_gap();
    int assignment [40];
    int moved [40];
    int zeros [40];
    int targets [3] = '{28, 32, 39};
    int swaps_before;
    bit [31:0] value;
    frame_spec spec;

    // rounds 21 cycles apart
    calendar_fill(assignment, UNASSIGNED);
    assignment[0] = 5;
    calendar_fill(zeros, 0);
    random_traffic(0, 0);
    restart_streams();
    configure(2, assignment);
    set_corrections(0, zeros);
    watch_start(5, longint'(real'(latency(2)) * eth_cycle_units), 8192);
    for (int i = 0; i < 8; i++) begin
      spec = new(0, 'h88F7, 0, 64);
      stream[5].plan.push_back(spec);
    end
    pause_min = 11;
    pause_max = 11;
    start_traffic();
    while (stream[5].plan.size() > 0 || !stream[5].between_frames()) begin
      @(core_tick);
    end
    run_rounds(1);
    disable_and_drain();
    reg_read(ADDR_LATE_PATCHES, value);
    if (value != 0) begin
      fail($sformatf("LATE_PATCHES reads %0d at D = 2 with blocks A and B 21 cycles apart", value));
    end
    check_counters(0, 0, 0);
    $display("gap: D = 2, rounds 21 cycles apart, %0d Sync frames of client 5, %0d patched across a gap over 20 cycles, LATE_PATCHES %0d",
             watch_events, watch_far, value);
    if (watch_events != 8 || watch_far != 8) begin
      fail($sformatf("%0d of 8 Sync frames seen, %0d of them patched across a gap over 20 cycles", watch_events, watch_far));
    end

    // pauses of 3 or 4 cycles and moves of seven to nine rows
    for (int s = 0; s < 40; s++) begin
      assignment[s] = 6 + (s % 9);
    end
    assignment[0] = 5;
    foreach (targets[i]) begin
      assignment[targets[i]] = UNASSIGNED;
    end
    random_traffic(40, 60);
    stream[5].random_percent = 100;
    stream[5].ptp_percent = 100;
    restart_streams();
    configure(3, assignment);
    watch_start(5, longint'(real'(latency(3)) * eth_cycle_units), 8192);
    pause_min = 3;
    pause_max = 4;
    swaps_before = model.swaps_taken;
    start_traffic();
    run_rounds(6);
    for (int attempt = 0; attempt < 18; attempt++) begin
      moved = assignment;
      moved[0] = UNASSIGNED;
      moved[targets[attempt % 3]] = 5;
      swap_under_traffic(moved, 5, 0, targets[attempt % 3], attempt % 2, (attempt / 2) % 3);
      run_rounds(1 + attempt % 2);
      swap_under_traffic(assignment, 5, targets[attempt % 3], 0);
      run_rounds(2);
    end
    disable_and_drain();
    pause_min = 0;
    pause_max = 0;
    reg_read(ADDR_LATE_PATCHES, value);
    if (value != 0) begin
      fail($sformatf("LATE_PATCHES reads %0d at D = 3 with moves of seven to nine rows", value));
    end
    check_counters(0, 0, 0);
    $display("gap: D = 3, pauses of 3 or 4 cycles, %0d swaps, %0d event frames of client 5, %0d patched across a gap over 20 cycles, LATE_PATCHES %0d",
             model.swaps_taken - swaps_before, watch_events, watch_far, value);
    if (watch_far < 5) begin
      fail($sformatf("only %0d event frames patched across a gap over 20 cycles at D = 3", watch_far));
    end
    if (model.swaps_taken - swaps_before < 36) begin
      fail($sformatf("only %0d swaps taken", model.swaps_taken - swaps_before));
    end
    watch_client = -1;
    finish_run(2000, 100);
  endtask

  // write-back cells, seen and planned
  bit [47:0] writeback_set [27][4][4];
  bit [47:0] writeback_clear [27][4][4];
  bit [47:0] planned_set [27][4][4];
  bit [47:0] planned_clear [27][4][4];
  bit        writeback_client [64] = '{default: 0};
  int        field_writebacks = 0;
  int        fcs_writebacks = 0;

  // steered layout
  bit [26:0] steered_gaps = '0;
  int        steered_client [10];
  bit        residence_negative [64];
  int        previous_row [64];
  int        previous_lane [64];

  function automatic void writeback_seen(longint gap, int earlier, int later, bit [47:0] mask);
    if (gap < 1 || gap > 26) begin
      return;
    end
    writeback_set[gap][earlier][later] |= mask;
    writeback_clear[gap][earlier][later] |= ~mask;
    planned_set[gap][earlier][later] |= mask;
    planned_clear[gap][earlier][later] |= ~mask;
  endfunction

  // write-backs of a steered frame
  function automatic void writeback_frame(longint at, int lane, int client);
    frame_spec spec;
    int first;
    int earlier;
    int later;
    int full;
    bit [47:0] mask;
    if (!writeback_client[client] || stream[client].sent.size() == 0) begin
      return;
    end
    spec = stream[client].sent.pop_front();
    full = spec.length / 8;
    if (east_frame[client].size() != spec.length || east_block_at[client].size() != full) begin
      fail($sformatf("event frame of client %0d left with %0d bytes in %0d data blocks, sent with %0d bytes",
                     client, east_frame[client].size(), east_block_at[client].size(), spec.length));
      return;
    end

    // block B into block A
    first = 22 + 4 * spec.tags;
    earlier = first / 8;
    later = earlier + 1;
    mask = '0;
    for (int n = first; n < 8 * later; n++) begin
      mask[8 * (n % 8 - 2) +: 8] = east_frame[client][n] ^ spec.correction_field[8 * (7 - n + first) +: 8];
    end
    writeback_seen(east_block_at[client][later] - east_block_at[client][earlier], east_block_lane[client][earlier],
                   east_block_lane[client][later], mask);
    field_writebacks++;

    // terminate block into block P
    if (spec.length % 8 < 4) begin
      mask = '0;
      for (int n = spec.length - 4; n < 8 * full; n++) begin
        mask[8 * (n % 8 - 2) +: 8] = east_frame[client][n] ^ spec.fcs[8 * (n - spec.length + 4) +: 8];
      end
      writeback_seen(at - east_block_at[client][full - 1], east_block_lane[client][full - 1], lane, mask);
      fcs_writebacks++;
    end
  endfunction

  // A field whose bits below bit run are ones (zeros for a negative residence) and whose bit run is
  // not carries exactly to bit run, above the 33 bits that a residence reaches.
  function automatic void field_bounds(frame_spec spec, bit negative, output bit [47:0] set, output bit [47:0] clear);
    int run;
    int index;
    set = '0;
    clear = '0;
    if (spec.tags != 1) begin
      clear[31:0] = '1;
    end
    run = 0;
    while (run < 64 && spec.correction_field[run] != negative) begin
      run++;
    end
    if (run < 33) begin
      return;
    end
    for (int f = 32; f < 64; f++) begin
      if (spec.tags == 1) begin
        index = 8 * (7 - f / 8) + f % 8;
      end else if (f >= 48) begin
        index = 8 * (11 - f / 8) + f % 8;
      end else begin
        continue;
      end
      if (f <= run) begin
        set[index] = 1;
      end else begin
        clear[index] = 1;
      end
    end
  endfunction

  // doubled gain of a write-back
  function automatic int writeback_gain(bit fcs, int gap, int earlier, int later, bit [47:0] set, bit [47:0] clear);
    int gained;
    if (gap < 1 || gap > 26) begin
      return 0;
    end
    gained = $countones(set & ~planned_set[gap][earlier][later]) + $countones(clear & ~planned_clear[gap][earlier][later]);
    return fcs ? gained : 2 * gained;
  endfunction

  // argmax with random ties
  function automatic bit better(int value, ref int best, ref int ties);
    if (value > best) begin
      best = value;
      ties = 1;
      return 1;
    end
    if (value == best) begin
      ties++;
      return $urandom_range(ties - 1) == 0;
    end
    return 0;
  endfunction

  // frame carrying to bit run
  function automatic frame_spec carry_frame(int tags, int run, bit negative);
    frame_spec spec;
    bit [63:0] low;
    spec = new(tags, 'h88F7, $urandom_range(3), (($urandom_range(3) == 0) ? 72 : 64) + $urandom_range(3));
    low = (run == 64) ? '1 : (64'd1 << run) - 1;
    spec.correction_field = negative ? spec.correction_field & ~low : spec.correction_field | low;
    if (run < 64) begin
      spec.correction_field[run] = negative;
    end
    return spec;
  endfunction

  // A cell needs three frames for every mask bit set and clear: one tag with the carry through bit
  // 63, no or two tags with the same, and no or two tags with the carry ending below bit 48. The
  // kind most cells lack is the likeliest, and one frame in four carries to a random height.
  function automatic frame_spec steered_frame(bit negative);
    int lack [3];
    int pick;
    lack = '{0, 0, 0};
    for (int gap = 1; gap <= 26; gap++) begin
      if (!steered_gaps[gap]) begin
        continue;
      end
      for (int earlier = 0; earlier < 4; earlier++) begin
        for (int later = 0; later < 4; later++) begin
          lack[0] += planned_set[gap][earlier][later][31:0] != '1;
          lack[1] += planned_set[gap][earlier][later][47:32] != '1;
          lack[2] += planned_clear[gap][earlier][later] != '1;
        end
      end
    end
    if (lack[0] + lack[1] + lack[2] == 0 || $urandom_range(3) == 0) begin
      return carry_frame($urandom_range(2), $urandom_range(64, 33), negative);
    end
    pick = $urandom_range(lack[0] + lack[1] + lack[2] - 1);
    if (pick < lack[0]) begin
      return carry_frame(1, $urandom_range(64, 63), negative);
    end
    if (pick < lack[0] + lack[1]) begin
      return carry_frame(2 * $urandom_range(1), $urandom_range(64, 63), negative);
    end
    return carry_frame(2 * $urandom_range(1), $urandom_range(47, 33), negative);
  endfunction

  // Before each steered round, a block B or T gets the pause and east lane that add most to its
  // cell, and a block A or P the lane with most left to add at the gaps its successor can have.
  function automatic void steer_round();
    int role [10];
    bit [47:0] set [10];
    bit [47:0] clear [10];
    int earlier_row [10];
    int lane_of [10];
    int in_round [64];
    int last_in_round [64];
    int best;
    int ties;
    int lane_best;
    int lane_ties;
    int total;
    int gap;
    int lane;

    // roles: 1 B, 2 T, 3 A, 4 P
    for (int row = 0; row < 10; row++) begin
      in_round[steered_client[row]] = 0;
      last_in_round[steered_client[row]] = -1;
    end
    for (int row = 0; row < 10; row++) begin
      int client;
      int index;
      int tail;
      frame_spec spec;
      client = steered_client[row];
      role[row] = 0;
      earlier_row[row] = last_in_round[client];
      last_in_round[client] = row;
      if (stream[client].plan.size() == 0) begin
        stream[client].plan.push_back(steered_frame(residence_negative[client]));
      end
      index = stream[client].next_index();
      if (index < 0) begin
        continue;
      end
      spec = stream[client].current;
      index += in_round[client];
      if (index > spec.length / 8 + 1) begin
        continue;
      end
      in_round[client]++;
      tail = spec.length % 8;
      if (index == ((spec.tags == 0) ? 4 : 5) || index == ((spec.tags == 0) ? 3 : 4)) begin
        role[row] = (index == ((spec.tags == 0) ? 4 : 5)) ? 1 : 3;
        field_bounds(spec, residence_negative[client], set[row], clear[row]);
      end else if (tail < 4 && (index == spec.length / 8 + 1 || index == spec.length / 8)) begin
        role[row] = (index == spec.length / 8 + 1) ? 2 : 4;
        set[row] = {48{1'b1}} << (16 + 8 * tail);
        clear[row] = set[row];
      end
    end
    if (late_steering) begin
      steer_late(role);
      return;
    end

    // pause choice
    best = -1;
    ties = 0;
    for (int pause = pause_min; pause <= pause_max; pause++) begin
      total = 0;
      for (int row = 0; row < 10; row++) begin
        int client;
        client = steered_client[row];
        if ((role[row] == 1 || role[row] == 2) && earlier_row[row] < 0) begin
          lane_best = 0;
          for (int later = 0; later <= FILLER_LANES; later++) begin
            lane_best = max_value(lane_best, writeback_gain(role[row] == 2, 10 + pause + row - previous_row[client],
                                                            previous_lane[client], later, set[row], clear[row]));
          end
          total += lane_best;
        end
      end
      if (better(total, best, ties)) begin
        pause_left = pause;
      end
    end

    // lane choices
    for (int row = 0; row < 10; row++) begin
      int client;
      int next_row;
      int earlier_lane;
      client = steered_client[row];
      lane = $urandom_range(FILLER_LANES);
      lane_best = -1;
      lane_ties = 0;
      gap = (earlier_row[row] < 0) ? 10 + pause_left + row - previous_row[client] : row - earlier_row[row];
      earlier_lane = (earlier_row[row] < 0) ? previous_lane[client] : lane_of[earlier_row[row]];
      next_row = -1;
      for (int later_row = 9; later_row > row; later_row--) begin
        if (steered_client[later_row] == client) begin
          next_row = later_row;
        end
      end
      for (int candidate = 0; candidate <= FILLER_LANES && role[row] != 0; candidate++) begin
        total = 0;
        if (role[row] == 1 || role[row] == 2) begin
          total = writeback_gain(role[row] == 2, gap, earlier_lane, candidate, set[row], clear[row]);
        end else if (next_row >= 0) begin
          for (int later = 0; later < 4; later++) begin
            total += writeback_gain(role[row] == 4, next_row - row, candidate, later, set[row], clear[row]);
          end
        end else begin
          for (int pause = pause_min; pause <= pause_max; pause++) begin
            for (int later = 0; later < 4; later++) begin
              total += writeback_gain(role[row] == 4, 10 + pause + first_row(client) - row, candidate, later, set[row], clear[row]);
            end
          end
        end
        if (better(total, lane_best, lane_ties)) begin
          lane = candidate;
        end
      end
      if (role[row] == 1) begin
        planned_set[gap][earlier_lane][lane] |= set[row];
        planned_clear[gap][earlier_lane][lane] |= clear[row];
      end
      lane_of[row] = lane;
      shift_drop[row] = FILLER_LANES - lane;
    end
    for (int row = 0; row < 10; row++) begin
      previous_row[steered_client[row]] = row;
      previous_lane[steered_client[row]] = lane_of[row];
    end
  endfunction

  function automatic int max_value(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int first_row(int client);
    for (int row = 0; row < 10; row++) begin
      if (steered_client[row] == client) begin
        return row;
      end
    end
    return 0;
  endfunction

  // cells lacking a mask bit
  function automatic int cells_lacking(bit planned, bit [26:0] gaps);
    int count;
    count = 0;
    for (int gap = 1; gap <= 26; gap++) begin
      if (!gaps[gap]) begin
        continue;
      end
      for (int earlier = 0; earlier < 4; earlier++) begin
        for (int later = 0; later < 4; later++) begin
          if (planned && (planned_set[gap][earlier][later] & planned_clear[gap][earlier][later]) != '1) begin
            count++;
          end else if (!planned && (writeback_set[gap][earlier][later] & writeback_clear[gap][earlier][later]) != '1) begin
            count++;
          end
        end
      end
    end
    return count;
  endfunction

  // gaps at and beyond the reach, as cells of split (A and B, P and T), gap and earlier east lane
  localparam int ROW_INDICES = 26;
  int late_gaps [5];
  bit late_planned [2][5][4];
  bit late_seen [2][5][4];
  bit field_beyond [64];
  int late_frames = 0;
  int late_unmodified = 0;
  int late_error_ended = 0;
  int late_patched = 0;

  function automatic int late_gap_index(longint gap);
    foreach (late_gaps[g]) begin
      if (late_gaps[g] == gap) begin
        return g;
      end
    end
    return -1;
  endfunction

  function automatic int late_cells_lacking(bit planned);
    int count;
    count = 0;
    foreach (late_seen[split, g, lane]) begin
      count += planned ? !late_planned[split][g][lane] : !late_seen[split][g][lane];
    end
    return count;
  endfunction

  // The clients have one slot each, so a block follows the client's previous one by ten cycles and
  // the pause. Blocks B, and blocks T of frames whose B was within the reach, get the pause that
  // fills most cells, or the usual pause of three cycles when none would. Blocks A and P get the
  // east lane with most cells left.
  function automatic void steer_late(int role [10]);
    int client;
    int split;
    int best;
    int ties;
    int total;
    int g;
    int lane;

    // pause choice
    pause_left = 3;
    best = 0;
    ties = 0;
    foreach (late_gaps[candidate]) begin
      total = 0;
      for (int row = 0; row < 10; row++) begin
        client = steered_client[row];
        if (role[row] == 1 || (role[row] == 2 && !field_beyond[client])) begin
          total += !late_planned[role[row] - 1][candidate][previous_lane[client]];
        end
      end
      if (total > 0 && better(total, best, ties)) begin
        pause_left = late_gaps[candidate] - 10;
      end
    end
    g = late_gap_index(10 + pause_left);
    for (int row = 0; row < 10; row++) begin
      client = steered_client[row];
      if (role[row] == 1) begin
        field_beyond[client] = 10 + pause_left > reach(test_dwell);
      end
      if (g >= 0 && (role[row] == 1 || (role[row] == 2 && !field_beyond[client]))) begin
        late_planned[role[row] - 1][g][previous_lane[client]] = 1;
      end
    end

    // lane choices
    for (int row = 0; row < 10; row++) begin
      client = steered_client[row];
      lane = $urandom_range(FILLER_LANES);
      if (role[row] == 3 || role[row] == 4) begin
        split = role[row] - 3;
        best = -1;
        ties = 0;
        for (int candidate = 0; candidate <= FILLER_LANES; candidate++) begin
          total = 0;
          foreach (late_gaps[gap]) begin
            total += !late_planned[split][gap][candidate];
          end
          if (better(total, best, ties)) begin
            lane = candidate;
          end
        end
      end
      shift_drop[row] = FILLER_LANES - lane;
      previous_row[client] = row;
      previous_lane[client] = lane;
    end
  endfunction

  // A frame whose block B came beyond the reach leaves unmodified with its original FCS. Otherwise
  // it is patched, and its terminate block T is replaced by an error block when it came beyond the
  // reach of block P.
  function automatic void late_frame(longint at, int client, bit replaced);
    frame_spec spec;
    int first;
    int full;
    int g;
    longint field_gap;
    longint fcs_gap;
    bit [63:0] field;
    bit [31:0] fcs;
    bit fcs_beyond;
    if (!late_client[client] || stream[client].sent.size() == 0) begin
      return;
    end
    spec = stream[client].sent.pop_front();
    full = spec.length / 8;
    if (east_block_at[client].size() != full + replaced ||
        (!replaced && east_frame[client].size() != spec.length)) begin
      fail($sformatf("frame of client %0d left with %0d bytes in %0d data blocks, sent with %0d bytes",
                     client, east_frame[client].size(), east_block_at[client].size(), spec.length));
      return;
    end
    first = 22 + 4 * spec.tags;
    field_gap = east_block_at[client][first / 8 + 1] - east_block_at[client][first / 8];
    fcs_gap = at - east_block_at[client][full - 1];
    fcs_beyond = spec.length % 8 < 4 && fcs_gap > reach(test_dwell);
    field = '0;
    for (int i = 0; i < 8; i++) begin
      field = (field << 8) | 64'(east_frame[client][first + i]);
    end
    fcs = '0;
    for (int i = 0; i < 4 && !replaced; i++) begin
      fcs[8 * i +: 8] = east_frame[client][spec.length - 4 + i];
    end

    // outcome
    if (field_gap > reach(test_dwell)) begin
      late_frames++;
      late_unmodified++;
      if (replaced || field != spec.correction_field || fcs != spec.fcs) begin
        fail($sformatf("frame of client %0d with blocks A and B %0d cycles apart left modified: field %h, sent %h, FCS %h, sent %h, terminate replaced %0d",
                       client, field_gap, field, spec.correction_field, fcs, spec.fcs, replaced));
      end
    end else if (field == spec.correction_field) begin
      fail($sformatf("frame of client %0d with blocks A and B %0d cycles apart left unpatched", client, field_gap));
    end else if (fcs_beyond) begin
      late_frames++;
      late_error_ended++;
      if (!replaced) begin
        fail($sformatf("frame of client %0d with blocks P and T %0d cycles apart ended with its terminate block, not an error block",
                       client, fcs_gap));
      end
    end else begin
      late_patched++;
      if (replaced) begin
        fail($sformatf("frame of client %0d with blocks P and T %0d cycles apart ended with an error block", client, fcs_gap));
      end
    end

    // cells
    g = late_gap_index(field_gap);
    if (g >= 0) begin
      late_seen[0][g][east_block_lane[client][first / 8]] = 1;
    end
    g = late_gap_index(fcs_gap);
    if (g >= 0 && field_gap <= reach(test_dwell) && spec.length % 8 < 4) begin
      late_seen[1][g][east_block_lane[client][full - 1]] = 1;
    end
  endfunction

  // correction of one residence sign
  function automatic int signed_correction(bit negative, longint elapsed);
    int value;
    value = $urandom;
    while ((longint'(value) + elapsed < 0) != negative || (longint'(value) + elapsed > -(64'sd1 << 20) &&
                                                            longint'(value) + elapsed < (64'sd1 << 20))) begin
      value = $urandom;
    end
    return value;
  endfunction

  localparam int STEERED_ROUNDS_MAX = 2000;

  // one steered layout
  task automatic steer_phase(int clients [10], bit [26:0] gaps, int pause_limit, output int rounds);
    int assignment [40];
    int corrections [40];
    longint elapsed;
    elapsed = longint'(latency(test_dwell)) * (model.mode ? OTN_UNITS : ETH_UNITS);
    foreach (clients[row]) begin
      residence_negative[clients[row]] = $urandom_range(1);
    end
    for (int row = 0; row < 10; row++) begin
      for (int lane = 0; lane < 4; lane++) begin
        assignment[4 * row + lane] = (lane == row % 4) ? clients[row] : FILLER_CLIENT;
        corrections[4 * row + lane] = $urandom;
      end
      corrections[4 * row + row % 4] = signed_correction(residence_negative[clients[row]], elapsed);
      steered_client[row] = clients[row];
      shift_drop[row] = 0;
      previous_row[clients[row]] = row;
      previous_lane[clients[row]] = FILLER_LANES;
      writeback_client[clients[row]] = !late_steering;
      late_client[clients[row]] = late_steering;
      stream[clients[row]].keep_sent = 1;
      stream[clients[row]].sent.delete();
      stream[clients[row]].plan.delete();
    end
    restart_streams();
    configure(test_dwell, assignment);
    set_corrections(model.mode, corrections);
    steered_gaps = gaps;
    pause_min = 0;
    pause_max = pause_limit;
    steering = 1;
    rounds = 0;
    start_traffic();
    while ((late_steering ? late_cells_lacking(1) : cells_lacking(1, gaps)) > 0 && rounds < STEERED_ROUNDS_MAX) begin
      run_rounds(1);
      rounds++;
    end
    disable_and_drain();
    compare_until(cycle - 2);
    steering = 0;
    pause_max = 0;
    for (int row = 0; row < 10; row++) begin
      stream[clients[row]].plan.delete();
    end
  endtask

  // Write-backs into an earlier row at every gap within the reach, from every later east lane into
  // every earlier one. One-slot clients with pauses make the gaps from 10 cycles to the reach, and
  // clients on two rows 1 to 9 rows apart, without pauses, the shorter gaps. A last phase makes gaps
  // at and past the reach, which must leave late.
  task automatic test_reach();
    int rounds [4];
    longint first_cycle;
    int lacking;
    bit [26:0] gaps;
    bit [31:0] value;
    foreach (writeback_set[gap, earlier, later]) begin
      writeback_set[gap][earlier][later] = '0;
      writeback_clear[gap][earlier][later] = '0;
      planned_set[gap][earlier][later] = '0;
      planned_clear[gap][earlier][later] = '0;
    end
    random_traffic(0, 0);
    field_runs = 0;
    field_aim = 0;
    stamp_random = 0;
    stamp_steady = 0;
    first_cycle = cycle;

    // one-slot clients
    gaps = '0;
    for (int gap = 10; gap <= reach(test_dwell); gap++) begin
      gaps[gap] = 1;
    end
    steer_phase('{1, 2, 3, 4, 5, 6, 7, 8, 9, 10}, gaps, reach(test_dwell) - 10, rounds[0]);

    // two-row clients 9, 7, 5, 3 and 1 rows apart, then 8, 6, 4, 2 and 5
    steer_phase('{5, 4, 3, 2, 1, 1, 2, 3, 4, 5}, 27'b1010101010, 0, rounds[1]);
    steer_phase('{1, 2, 3, 4, 5, 4, 3, 2, 1, 5}, 27'b0101010100, 0, rounds[2]);
    for (int c = 1; c <= 10; c++) begin
      writeback_client[c] = 0;
      stream[c].keep_sent = 0;
    end

    gaps = '0;
    for (int gap = 1; gap <= reach(test_dwell); gap++) begin
      gaps[gap] = 1;
    end
    lacking = cells_lacking(0, gaps);
    reg_read(ADDR_LATE_PATCHES, value);
    $display("reach: D = %0d, %0d, %0d and %0d steered rounds in %0d cycles, %0d field and %0d FCS write-backs into an earlier row, %0d of %0d cells of gap 1 to %0d, earlier lane and later lane lack a mask bit set or clear, LATE_PATCHES %0d",
             test_dwell, rounds[0], rounds[1], rounds[2], cycle - first_cycle, field_writebacks, fcs_writebacks, lacking,
             16 * reach(test_dwell), reach(test_dwell), value);
    for (int gap = 1; gap <= reach(test_dwell) && lacking > 0; gap++) begin
      for (int earlier = 0; earlier < 4; earlier++) begin
        for (int later = 0; later < 4; later++) begin
          if ((writeback_set[gap][earlier][later] & writeback_clear[gap][earlier][later]) != '1) begin
            fail($sformatf("write-backs over %0d cycles from east lane %0d into east lane %0d: mask bits set %h, clear %h",
                           gap, later, earlier, writeback_set[gap][earlier][later], writeback_clear[gap][earlier][later]));
          end
        end
      end
    end
    if (value != 0) begin
      fail($sformatf("LATE_PATCHES reads %0d with every gap within the reach", value));
    end
    check_counters(1, 0, 0);

    // One-slot clients at gaps of the reach, one and two cycles beyond it, 40 cycles and twice the
    // 26 row indices, where the row of B has the index of the row of A. Every gap is met from every
    // earlier east lane by a block B and by the terminate block of a patched frame.
    late_gaps[0] = reach(test_dwell);
    late_gaps[1] = reach(test_dwell) + 1;
    late_gaps[2] = reach(test_dwell) + 2;
    late_gaps[3] = 40;
    late_gaps[4] = 2 * ROW_INDICES;
    foreach (late_seen[split, g, lane]) begin
      late_planned[split][g][lane] = 0;
      late_seen[split][g][lane] = 0;
    end
    first_cycle = cycle;
    late_steering = 1;
    steer_phase('{1, 2, 3, 4, 5, 6, 7, 8, 9, 10}, '0, 0, rounds[3]);
    late_steering = 0;
    for (int c = 1; c <= 10; c++) begin
      if (stream[c].sent.size() > 0) begin
        fail($sformatf("%0d frames of client %0d not seen on the east pins", stream[c].sent.size(), c));
      end
      late_client[c] = 0;
      stream[c].keep_sent = 0;
    end
    reg_read(ADDR_LATE_PATCHES, value);
    $display("reach: D = %0d, %0d rounds at gaps %0d, %0d, %0d, %0d and %0d in %0d cycles, %0d frames patched, %0d left unmodified, %0d ended by an error block, %0d of 40 cells lacking, LATE_PATCHES %0d",
             test_dwell, rounds[3], late_gaps[0], late_gaps[1], late_gaps[2], late_gaps[3], late_gaps[4], cycle - first_cycle,
             late_patched, late_unmodified, late_error_ended, late_cells_lacking(0), value);
    foreach (late_seen[split, g, lane]) begin
      if (!late_seen[split][g][lane] && split == 0) begin
        fail($sformatf("no block B %0d cycles after block A on east lane %0d", late_gaps[g], lane));
      end else if (!late_seen[split][g][lane]) begin
        fail($sformatf("no terminate block %0d cycles after block P on east lane %0d", late_gaps[g], lane));
      end
    end
    if (value != late_frames) begin
      fail($sformatf("LATE_PATCHES reads %0d after %0d frames left late", value, late_frames));
    end
    check_counters(1, 0, 1);
    finish_run(4000, 40);
  endtask

  // Sync frames of a one-slot client with the stamp at the nominal rate, so that the field grows by
  // 10D + 14 nominal periods
  task automatic test_residence();
    int assignment [40];
    int zeros [40];
    longint expected;
    frame_spec spec;
    calendar_fill(assignment, UNASSIGNED);
    assignment[0] = 1;
    calendar_fill(zeros, 0);
    random_traffic(0, 0);
    restart_streams();
    configure(test_dwell, assignment);
    set_corrections(0, zeros);

    // The figure comes from the period alone, so that a constant shared by the block and the
    // model cannot pass.
    expected = longint'(real'(latency(test_dwell)) * eth_cycle_units);
    watch_start(1, expected, 1);
    nominal_origin = stamp_value[55:0];
    nominal_cycles = 0;
    stamp_nominal = 1;
    for (int i = 0; i < 4; i++) begin
      spec = new(0, 'h88F7, 0, 64);
      stream[1].plan.push_back(spec);
    end
    start_traffic();
    while (stream[1].plan.size() > 0 || !stream[1].between_frames()) begin
      @(core_tick);
    end
    run_rounds(1);
    disable_and_drain();
    stamp_nominal = 0;
    check_counters(0, 0, 0);
    $display("residence: D = %0d, %0d Sync frames, correctionField grew by %0d to %0d units against %0d, %0d cycles of %0.3f units",
             test_dwell, watch_events, watch_grown_least, watch_grown_most, expected, latency(test_dwell), eth_cycle_units);
    if (watch_events < 4) begin
      fail($sformatf("only %0d Sync frames compared", watch_events));
    end
    watch_client = -1;
    finish_run(40, 10);
  endtask

  // A run may name several tests, each going on from where the one before left the block, because
  // sign-off takes at most twelve runs.
  function automatic void split_names(string text, ref string names [$]);
    int from;
    from = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        names.push_back(text.substr(from, i - 1));
        from = i + 1;
      end
    end
  endfunction

  initial begin : run
    string names [$];
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("dwell=%d", test_dwell));
    ring_trace = $test$plusargs("ring_trace");
    split_names(test_name, names);
    wait (model != null);
    power_on();
    foreach (names[i]) begin
      test_name = names[i];
      tests_left = names.size() - 1 - i;
      case (test_name)
        "workload": test_workload();
        "ptp": test_ptp();
        "swap": test_swap();
        "spacing": test_spacing();
        "stop_mode": test_stop_mode();
        "resets": test_resets();
        "dwell": test_dwell_change();
        "ring": test_ring();
        "lanes": test_lanes();
        "gap": test_gap();
        "residence": test_residence();
        "reach": test_reach();
        default: begin
          fail($sformatf("unknown run %s", test_name));
          tests_left = 0;
          finish_run(1, 1);
        end
      endcase
    end
  end

endmodule
