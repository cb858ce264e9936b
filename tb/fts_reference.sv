package fts_reference;

  typedef bit [7:0] octet_t;

  typedef struct packed {
    bit [3:0]   valid;
    bit [263:0] block;
    bit [23:0]  client;
  } east_row_t;

  typedef struct {
    longint     arrival;
    int         row;
    bit         round_start;
    bit [263:0] block;
    bit [3:0]   lane_ok;
    int         correction [4];
    bit         mode;
    int         dwell;
  } west_row_t;

  localparam int UNASSIGNED = 63;
  // stamp advance of one nominal cycle, for the stimulus
  localparam longint ETH_UNITS = 61681;
  localparam longint OTN_UNITS = 65536;
  localparam bit [55:0] STAMP_MASK = {56{1'b1}};

  localparam int ADDR_CONTROL = 'h000;
  localparam int ADDR_DWELL = 'h001;
  localparam int ADDR_SWAP = 'h002;
  localparam int ADDR_STATUS = 'h003;
  localparam int ADDR_SLOT_ERRORS = 'h004;
  localparam int ADDR_DROPPED_BLOCKS = 'h005;
  localparam int ADDR_LATE_PATCHES = 'h006;
  localparam int ADDR_CALENDAR_A = 'h040;
  localparam int ADDR_CALENDAR_B = 'h080;
  localparam int ADDR_CORRECTION_ETH = 'h100;
  localparam int ADDR_CORRECTION_OTN = 'h180;

  localparam int OP_WRITE = 0;
  localparam int OP_READ = 1;
  localparam int OP_REPLY = 2;
  localparam int OP_PASS = 3;

  localparam int STATUS_OK = 0;
  localparam int STATUS_BUSY = 1;
  localparam int STATUS_REFUSED = 2;
  localparam int STATUS_RESET_ERROR = 3;

  function automatic int latency(int dwell);
    return 10 * dwell + 14;
  endfunction

  // cycles between the two blocks of one patch within which the earlier one is still in the line
  function automatic int reach(int dwell);
    return (dwell == 1) ? 16 : 26;
  endfunction

  // cycles from the pin cycle of the stamp that the residence uses to the east pin
  function automatic int residence_interval(int dwell);
    return (dwell == 1) ? 20 : 30;
  endfunction

  // that interval at the nominal period of the mode in units of 2^-16 ns, rounded to nearest:
  // 1 / 1.0625 GHz is 16/17 ns
  function automatic longint interval_units(int cycles, bit otn);
    return otn ? longint'(cycles) * 65536 : (longint'(cycles) * 65536 * 16 + 8) / 17;
  endfunction

  // ethernet fcs, reflected, sent low byte first
  function automatic bit [31:0] crc32(const ref octet_t data [$], input int count);
    bit [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      crc ^= {24'h0, data[i]};
      for (int b = 0; b < 8; b++) begin
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
      end
    end
    return ~crc;
  endfunction

  // block fields
  function automatic octet_t block_byte(bit [65:0] block, int index);
    return block[8 * index + 2 +: 8];
  endfunction

  function automatic bit is_data(bit [65:0] block);
    return block[1:0] == 2'd1;
  endfunction

  function automatic bit is_control(bit [65:0] block);
    return block[1:0] == 2'd2;
  endfunction

  function automatic bit is_start(bit [65:0] block);
    return is_control(block) && block_byte(block, 0) == 8'h78;
  endfunction

  function automatic int terminate_bytes(bit [65:0] block);
    if (!is_control(block)) begin
      return -1;
    end
    case (block_byte(block, 0))
      8'h87: return 0;
      8'h99: return 1;
      8'hAA: return 2;
      8'hB4: return 3;
      8'hCC: return 4;
      8'hD2: return 5;
      8'hE1: return 6;
      8'hFF: return 7;
      default: return -1;
    endcase
  endfunction

  function automatic int terminate_type(int count);
    case (count)
      0: return 'h87;
      1: return 'h99;
      2: return 'hAA;
      3: return 'hB4;
      4: return 'hCC;
      5: return 'hD2;
      6: return 'hE1;
      default: return 'hFF;
    endcase
  endfunction

  function automatic bit is_error(bit [65:0] block);
    bit found;
    found = 0;
    if (is_control(block) && block_byte(block, 0) == 8'h1E) begin
      for (int i = 0; i < 8; i++) begin
        if (block[10 + 7 * i +: 7] == 7'h1E) begin
          found = 1;
        end
      end
    end
    return found;
  endfunction

  function automatic bit is_idle(bit [65:0] block);
    return is_control(block) && block_byte(block, 0) == 8'h1E && block[65:10] == '0;
  endfunction

  function automatic bit [65:0] make_block(bit control, octet_t bytes [8]);
    bit [65:0] block;
    block[1:0] = control ? 2'd2 : 2'd1;
    for (int i = 0; i < 8; i++) begin
      block[8 * i + 2 +: 8] = bytes[i];
    end
    return block;
  endfunction

  function automatic bit [65:0] idle_block();
    return {56'h0, 8'h1E, 2'd2};
  endfunction

  function automatic bit [65:0] error_block();
    return {{8{7'h1E}}, 8'h1E, 2'd2};
  endfunction

  function automatic bit [55:0] extend_correction(int correction);
    longint wide;
    wide = longint'(correction);
    return wide[55:0];
  endfunction

  // state of one client's frame as the release side sees it
  class client_context;
    bit        in_frame;
    longint    start_arrival;
    int        start_lane;
    bit [55:0] stored;
    bit        mode;
    int        dwell;
    bit        error_seen;
    bit        patched;
    octet_t    original [$];
    octet_t    modified [$];
    bit        erased [$];
    longint    byte_departure [$];
    int        byte_lane [$];
    int        byte_index [$];
    longint    block_arrival [$];
    int        tags;
    bit        event_message;

    function void open(longint arrival, int lane, bit [55:0] stamp, bit row_mode, int row_dwell);
      in_frame = 1;
      start_arrival = arrival;
      start_lane = lane;
      stored = stamp;
      mode = row_mode;
      dwell = row_dwell;
      error_seen = 0;
      patched = 0;
      original.delete();
      modified.delete();
      erased.delete();
      byte_departure.delete();
      byte_lane.delete();
      byte_index.delete();
      block_arrival.delete();
      tags = 0;
      event_message = 0;
    endfunction

    function void add_byte(octet_t value, bit gone, longint departure, int lane, int index);
      original.push_back(value);
      modified.push_back(value);
      erased.push_back(gone);
      byte_departure.push_back(departure);
      byte_lane.push_back(lane);
      byte_index.push_back(index);
    endfunction

    function int pair(int position);
      return (int'(original[position]) << 8) | int'(original[position + 1]);
    endfunction

    // tags and message type, from the bytes before block A
    function void classify();
      int position;
      tags = 0;
      position = 12;
      while (tags < 3 && (pair(position) == 'h8100 || pair(position) == 'h88A8)) begin
        tags++;
        position += 4;
      end
      event_message = tags <= 2 && pair(position) == 'h88F7 && original[position + 2][3:0] <= 3;
    endfunction

    function bit address_alias();
      for (int position = 4; position <= 8; position += 4) begin
        if (pair(position) == 'h88F7 || pair(position) == 'h8100 || pair(position) == 'h88A8) begin
          return 1;
        end
      end
      return 0;
    endfunction
  endclass

  class fts_model;
    int clients;

    // registers
    bit        enable;
    bit        mode;
    int        dwell;
    bit [5:0]  calendar [2][40];
    int        correction [2][40];
    bit        swap_pending;
    int        select_write;
    int        select_release;
    int        slot_errors;
    int        dropped_blocks;
    int        late_patches;

    // write side
    bit        started;
    int        row_index;
    longint    last_accept;
    longint    reset_cycle;
    bit [39:0] correction_unsettled;

    // swap seen from the ring
    bit        swap_open;
    longint    swap_sent;
    bit        swap_reply_known;
    longint    swap_replied;
    int        swaps_taken;

    bit [55:0]     stamps [longint];
    west_row_t     waiting [$];
    east_row_t     expected [longint];
    east_row_t     observed [longint];
    bit            tolerant [longint];
    client_context contexts [64];

    // statistics the runs check for coverage of their cases
    int expected_blocks;
    int patched_frames;
    int fcs_patches;
    int unpatched_events;
    int late_field;
    int late_fcs;
    int long_gap_patched;
    int runt_patches;
    int edge_patches;
    int start_gap_patches [4];
    int alias_starts [4];
    int errors;
    bit flushing;

    function new(int client_count);
      clients = client_count;
      swaps_taken = 0;
      for (int c = 0; c < 64; c++) begin
        contexts[c] = new();
      end
      reset_registers(0);
      expected_blocks = 0;
      patched_frames = 0;
      fcs_patches = 0;
      unpatched_events = 0;
      late_field = 0;
      late_fcs = 0;
      long_gap_patched = 0;
      runt_patches = 0;
      edge_patches = 0;
      start_gap_patches = '{0, 0, 0, 0};
      alias_starts = '{0, 0, 0, 0};
      errors = 0;
      flushing = 0;
    endfunction

    function void reset_registers(longint cycle);
      enable = 0;
      mode = 0;
      dwell = 1;
      for (int s = 0; s < 40; s++) begin
        calendar[0][s] = UNASSIGNED;
        calendar[1][s] = UNASSIGNED;
        correction[0][s] = 0;
        correction[1][s] = 0;
      end
      swap_pending = 0;
      select_write = 0;
      select_release = 0;
      slot_errors = 0;
      dropped_blocks = 0;
      late_patches = 0;
      started = 0;
      row_index = 0;
      last_accept = -100000;
      reset_cycle = cycle;
      correction_unsettled = '0;
      swap_open = 0;
      swap_reply_known = 0;
      for (int c = 0; c < 64; c++) begin
        contexts[c].in_frame = 0;
      end
    endfunction

    function void fail(string text);
      errors++;
      $display("BENCH ERROR model: %s", text);
    endfunction

    // drained: 0 no, 1 yes, 2 too close to call for an access sent at cycle now
    function int drained_state(longint now);
      longint quiet;
      quiet = now - ((last_accept > reset_cycle) ? last_accept : reset_cycle);
      if (quiet >= 140) begin
        return 1;
      end
      if (quiet + 80 < 128) begin
        return 0;
      end
      return 2;
    endfunction

    function bit calendar_in_use(int select);
      return select == select_write || select == select_release || swap_open;
    endfunction

    // register map, for an access that the node accepted at core cycle now
    function void access(int op, int address, bit [31:0] data, longint now,
                         output int status, output bit [31:0] value, output bit unsure);
      int drained;
      int index;
      int table_select;
      status = STATUS_OK;
      value = '0;
      unsure = 0;
      drained = drained_state(now);
      if (address == ADDR_CONTROL) begin
        if (op == OP_READ) begin
          value = {30'h0, mode, enable};
        end else if (data[1] != mode && (enable || drained != 1)) begin
          status = STATUS_REFUSED;
          unsure = !enable && drained == 2;
        end else begin
          if (data[0] && !enable) begin
            started = 0;
          end
          enable = data[0];
          mode = data[1];
        end
      end else if (address == ADDR_DWELL) begin
        if (op == OP_READ) begin
          value = dwell;
        end else if (enable || drained != 1) begin
          status = STATUS_REFUSED;
          unsure = !enable && drained == 2;
        end else begin
          dwell = data[3:0];
        end
      end else if (address == ADDR_SWAP) begin
        if (op == OP_READ) begin
          value = {29'h0, select_release[0], select_write[0], swap_pending};
        end else if (data[0] && swap_pending) begin
          status = STATUS_REFUSED;
        end else if (data[0]) begin
          swap_pending = 1;
          swap_open = 1;
          swap_sent = now;
          swap_reply_known = 0;
        end
      end else if (address == ADDR_STATUS && op == OP_READ) begin
        value = (drained == 1);
        unsure = drained == 2;
      end else if (address >= ADDR_SLOT_ERRORS && address <= ADDR_LATE_PATCHES) begin
        if (op == OP_READ) begin
          case (address)
            ADDR_SLOT_ERRORS: value = (slot_errors > 65535) ? 65535 : slot_errors;
            ADDR_DROPPED_BLOCKS: value = (dropped_blocks > 65535) ? 65535 : dropped_blocks;
            default: value = (late_patches > 65535) ? 65535 : late_patches;
          endcase
        end else begin
          case (address)
            ADDR_SLOT_ERRORS: slot_errors = 0;
            ADDR_DROPPED_BLOCKS: dropped_blocks = 0;
            default: late_patches = 0;
          endcase
        end
      end else if ((address >= ADDR_CALENDAR_A && address < ADDR_CALENDAR_A + 40) ||
                   (address >= ADDR_CALENDAR_B && address < ADDR_CALENDAR_B + 40)) begin
        table_select = (address >= ADDR_CALENDAR_B) ? 1 : 0;
        index = address - (table_select ? ADDR_CALENDAR_B : ADDR_CALENDAR_A);
        if (op == OP_READ) begin
          value = calendar[table_select][index];
        end else if (data[5:0] != UNASSIGNED && data[5:0] >= clients) begin
          status = STATUS_REFUSED;
        end else if (calendar_in_use(table_select)) begin
          status = STATUS_REFUSED;
        end else begin
          calendar[table_select][index] = data[5:0];
        end
      end else if ((address >= ADDR_CORRECTION_ETH && address < ADDR_CORRECTION_ETH + 40) ||
                   (address >= ADDR_CORRECTION_OTN && address < ADDR_CORRECTION_OTN + 40)) begin
        table_select = (address >= ADDR_CORRECTION_OTN) ? 1 : 0;
        index = address - (table_select ? ADDR_CORRECTION_OTN : ADDR_CORRECTION_ETH);
        if (op == OP_READ) begin
          value = correction[table_select][index];
        end else begin
          correction[table_select][index] = data;
        end
      end else begin
        status = STATUS_REFUSED;
      end
    endfunction

    // the reply of an accepted swap request bounds the round that takes it
    function void swap_replied_at(longint cycle);
      if (swap_open) begin
        swap_reply_known = 1;
        swap_replied = cycle;
      end
    endfunction

    // every core cycle, with the west pins as driven in it
    function void west_cycle(longint cycle, bit valid, bit round_start, bit [263:0] block,
                             bit [23:0] slot, bit [63:0] stamp);
      west_row_t row;
      stamps[cycle] = stamp[55:0];
      if (!valid || !enable) begin
        started = 0;
        return;
      end
      if (round_start) begin
        started = 1;
        row_index = 0;
      end else if (started) begin
        row_index++;
      end
      if (!started) begin
        return;
      end
      last_accept = cycle;
      row.arrival = cycle;
      row.row = row_index;
      row.round_start = round_start;
      row.block = block;
      row.mode = mode;
      row.dwell = dwell;
      for (int lane = 0; lane < 4; lane++) begin
        row.lane_ok[lane] = slot[6 * lane +: 6] == 4 * row_index + lane && row_index < 10;
        row.correction[lane] = 0;
        if (row.lane_ok[lane]) begin
          row.correction[lane] = correction[mode][4 * row_index + lane];
          if (correction_unsettled[4 * row_index + lane] && is_start(block[66 * lane +: 66])) begin
            fail($sformatf("start block in slot %0d while its correction is being written", 4 * row_index + lane));
          end
        end else begin
          slot_errors++;
        end
      end
      waiting.push_back(row);
    endfunction

    function void sort_row(west_row_t row, int select, output east_row_t result, output int slots [4]);
      int count;
      int client_of [4];
      int slot_of [4];
      int lane_of [4];
      int swap_value;
      count = 0;
      result = '0;
      for (int lane = 0; lane < 4; lane++) begin
        int slot;
        slot = 4 * row.row + lane;
        slots[lane] = -1;
        if (row.lane_ok[lane] && calendar[select][slot] != UNASSIGNED) begin
          client_of[count] = calendar[select][slot];
          slot_of[count] = slot;
          lane_of[count] = lane;
          count++;
        end
      end
      for (int i = 0; i < count; i++) begin
        for (int j = 0; j + 1 < count - i; j++) begin
          if (client_of[j] > client_of[j + 1] || (client_of[j] == client_of[j + 1] && slot_of[j] > slot_of[j + 1])) begin
            swap_value = client_of[j];
            client_of[j] = client_of[j + 1];
            client_of[j + 1] = swap_value;
            swap_value = slot_of[j];
            slot_of[j] = slot_of[j + 1];
            slot_of[j + 1] = swap_value;
            swap_value = lane_of[j];
            lane_of[j] = lane_of[j + 1];
            lane_of[j + 1] = swap_value;
          end
        end
      end
      for (int i = 0; i < count; i++) begin
        result.valid[i] = 1;
        result.block[66 * i +: 66] = row.block[66 * lane_of[i] +: 66];
        result.client[6 * i +: 6] = client_of[i];
        slots[i] = slot_of[i];
      end
    endfunction

    function bit same_clients(east_row_t a, east_row_t b);
      return a.valid == b.valid && a.client == b.client;
    endfunction

    // rows are processed once their east cycle has been observed, so a swap under traffic can be
    // placed at the round that the east pins show, within the window that the ring access allows
    virtual function int hold(west_row_t row);
      return latency(row.dwell) + 1;
    endfunction

    virtual function bit swap_now(west_row_t row, east_row_t current, east_row_t other, longint departure);
      if (swap_reply_known && row.arrival > swap_replied) begin
        return 1;
      end
      if (same_clients(current, other)) begin
        fail("bench calendars do not differ in row 0, so the swap round cannot be placed");
      end
      return observed.exists(departure) && same_clients(observed[departure], other) &&
             !same_clients(observed[departure], current);
    endfunction

    function void process_ready(longint now);
      while (waiting.size() > 0 && waiting[0].arrival + hold(waiting[0]) <= now) begin
        process_row(waiting.pop_front());
      end
    endfunction

    function void process_all();
      while (waiting.size() > 0) begin
        process_row(waiting.pop_front());
      end
    endfunction

    function void process_row(west_row_t row);
      longint departure;
      east_row_t result;
      east_row_t other;
      int slots [4];
      int unused [4];
      departure = row.arrival + latency(row.dwell);
      if (row.round_start && swap_open && row.arrival > swap_sent) begin
        bit take;
        sort_row(row, select_write, result, unused);
        sort_row(row, 1 - select_write, other, unused);
        take = swap_now(row, result, other, departure);
        if (take) begin
          select_write = 1 - select_write;
          swap_open = 0;
          swap_pending = 0;
          swaps_taken++;
        end
      end
      sort_row(row, select_write, result, slots);
      for (int lane = 0; lane < 4; lane++) begin
        int slot;
        slot = 4 * row.row + lane;
        if (row.lane_ok[lane] && calendar[select_write][slot] == UNASSIGNED &&
            !is_idle(row.block[66 * lane +: 66])) begin
          dropped_blocks++;
        end
      end
      expected[departure] = result;
      select_release = select_write;
      for (int i = 0; i < 4; i++) begin
        if (result.valid[i]) begin
          int lane;
          expected_blocks++;
          lane = (slots[i] % 4);
          follow(result.client[6 * i +: 6], result.block[66 * i +: 66], row, departure, i, row.correction[lane]);
        end
      end
    endfunction

    function void patch_byte(longint departure, int lane, int index, octet_t value);
      east_row_t row;
      row = expected[departure];
      row.block[66 * lane + 8 * index + 2 +: 8] = value;
      expected[departure] = row;
    endfunction

    // frame parse of one client, in release order
    function void follow(int client, bit [65:0] block, west_row_t row, longint departure, int lane, int slot_correction);
      client_context state;
      int count;
      int number;
      int b_number;
      state = contexts[client];
      if (is_start(block)) begin
        if (!stamps.exists(row.arrival)) begin
          fail("no stamp recorded for a start block");
        end
        state.open(row.arrival, lane, (stamps[row.arrival] - extend_correction(slot_correction)) & STAMP_MASK, row.mode, row.dwell);
        return;
      end
      if (!state.in_frame) begin
        return;
      end
      count = terminate_bytes(block);
      if (is_data(block)) begin
        for (int i = 0; i < 8; i++) begin
          state.add_byte(block_byte(block, i), 0, departure, lane, i);
        end
      end else if (count >= 0) begin
        for (int i = 0; i < count; i++) begin
          state.add_byte(block_byte(block, i + 1), 0, departure, lane, i + 1);
        end
      end else if (is_error(block)) begin
        for (int i = 0; i < 8; i++) begin
          state.add_byte(8'h00, 1, departure, lane, i);
        end
      end else begin
        state.in_frame = 0;
        return;
      end
      state.block_arrival.push_back(row.arrival);
      number = state.block_arrival.size();

      // classification and field patch at block B
      if (number == 4 && state.original.size() >= 24) begin
        state.classify();
        if (state.address_alias() && !state.event_message) begin
          alias_starts[state.start_lane]++;
        end
      end
      b_number = (state.tags == 0) ? 4 : 5;
      if (number == b_number && state.event_message && state.original.size() >= 24) begin
        if (state.error_seen || !is_data(block)) begin
          unpatched_events++;
        end else if (row.arrival - state.block_arrival[b_number - 2] > reach(state.dwell)) begin
          late_patches++;
          late_field++;
          unpatched_events++;
        end else begin
          if (row.arrival - state.block_arrival[b_number - 2] >= 17) begin
            long_gap_patched++;
          end
          if (row.arrival - state.block_arrival[b_number - 2] == reach(state.dwell)) begin
            edge_patches++;
          end
          if (row.arrival - state.start_arrival < 4) begin
            start_gap_patches[row.arrival - state.start_arrival]++;
          end
          patch_field(state);
        end
      end
      if (is_error(block)) begin
        state.error_seen = 1;
      end

      // fcs at the terminate block
      if (count >= 0) begin
        state.in_frame = 0;
        if (state.patched) begin
          patch_fcs(state, count, row.arrival, departure, lane);
        end
      end
    endfunction

    function void patch_field(client_context state);
      int first;
      longint interval;
      bit [55:0] departure_stamp;
      bit [55:0] difference;
      bit [63:0] residence;
      bit [63:0] field;
      longint look;
      first = 22 + 4 * state.tags;
      interval = residence_interval(state.dwell);
      look = state.start_arrival + latency(state.dwell) - interval;
      if (!stamps.exists(look) && !flushing) begin
        fail("no stamp recorded for the residence");
      end
      departure_stamp = (stamps[look] + 56'(interval_units(interval, state.mode))) & STAMP_MASK;
      difference = (departure_stamp - state.stored) & STAMP_MASK;
      residence = {{8{difference[55]}}, difference};
      field = '0;
      for (int i = 0; i < 8; i++) begin
        field = (field << 8) | 64'(state.original[first + i]);
      end
      field = field + residence;
      for (int i = 0; i < 8; i++) begin
        octet_t value;
        value = field[8 * (7 - i) +: 8];
        state.modified[first + i] = value;
        patch_byte(state.byte_departure[first + i], state.byte_lane[first + i], state.byte_index[first + i], value);
      end
      state.patched = 1;
      patched_frames++;
    endfunction

    // the new fcs is the old one corrected by the crc change of the field, so the check is
    // independent of how the block folds it, and holds for runts whose fcs overlaps the field
    function void patch_fcs(client_context state, int count, longint terminate_arrival, longint terminate_departure,
                            int terminate_lane);
      int length;
      octet_t original_bytes [$];
      octet_t after [$];
      bit [31:0] fcs;
      bit late;
      int previous_block;
      length = state.original.size();
      if (length < 8) begin
        return;
      end
      for (int i = 0; i < length - 4; i++) begin
        original_bytes.push_back(state.erased[i] ? 8'h00 : state.original[i]);
        after.push_back(state.erased[i] ? 8'h00 : state.modified[i]);
      end
      fcs = {state.original[length - 1], state.original[length - 2], state.original[length - 3], state.original[length - 4]};
      fcs = fcs ^ crc32(original_bytes, length - 4) ^ crc32(after, length - 4);
      previous_block = state.block_arrival.size() - 2;
      late = count < 4 && terminate_arrival - state.block_arrival[previous_block] > reach(state.dwell);

      // P has already left with its old fcs bytes, so the frame can only be ended in error
      if (late) begin
        east_row_t row;
        row = expected[terminate_departure];
        row.block[66 * terminate_lane +: 66] = error_block();
        expected[terminate_departure] = row;
        late_patches++;
        late_fcs++;
      end else begin
        for (int i = 0; i < 4; i++) begin
          int position;
          position = length - 4 + i;
          patch_byte(state.byte_departure[position], state.byte_lane[position], state.byte_index[position], fcs[8 * i +: 8]);
        end
        fcs_patches++;
        if (count < 4 && terminate_arrival - state.block_arrival[previous_block] == reach(state.dwell)) begin
          edge_patches++;
        end
      end
      if (length < 34 + 4 * state.tags) begin
        runt_patches++;
      end
    endfunction

    // core reset seen at the pins in cycle reset_edge: rows leaving in the next two cycles may still
    // appear, everything later is dropped
    function void core_reset(longint reset_edge);
      longint departures [$];
      flushing = 1;
      process_all();
      flushing = 0;
      foreach (expected[departure]) begin
        if (departure >= reset_edge + 2) begin
          departures.push_back(departure);
        end else if (departure >= reset_edge) begin
          tolerant[departure] = 1;
        end
        if (departure >= reset_edge) begin
          expected_blocks -= $countones(expected[departure].valid);
        end
      end
      foreach (departures[i]) begin
        expected.delete(departures[i]);
      end
      reset_registers(reset_edge);
    endfunction

    // compare the east pins of one cycle; returns the number of blocks checked
    function int compare(longint cycle);
      east_row_t want;
      east_row_t seen;
      int checked;
      want = expected.exists(cycle) ? expected[cycle] : '0;
      seen = observed.exists(cycle) ? observed[cycle] : '0;
      checked = 0;
      if (!observed.exists(cycle)) begin
        fail($sformatf("east pins not observed in cycle %0d", cycle));
        return 0;
      end
      if (tolerant.exists(cycle) && seen == '0) begin
        return 0;
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (seen.valid[lane] != want.valid[lane] || seen.block[66 * lane +: 66] != want.block[66 * lane +: 66] ||
            seen.client[6 * lane +: 6] != want.client[6 * lane +: 6]) begin
          fail($sformatf("east cycle %0d lane %0d: valid %0d client %0d block %h, expected valid %0d client %0d block %h",
                         cycle, lane, seen.valid[lane], seen.client[6 * lane +: 6], seen.block[66 * lane +: 66],
                         want.valid[lane], want.client[6 * lane +: 6], want.block[66 * lane +: 66]));
        end else if (want.valid[lane] && !tolerant.exists(cycle)) begin
          checked++;
        end
      end
      return checked;
    endfunction
  endclass

endpackage
