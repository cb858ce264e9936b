module fts_release #(
  parameter int CLIENTS = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mode,
  input  logic [3:0]   dwell,
  input  logic [55:0]  row_stamp,
  input  logic [6:0]   bank_write_address,
  output logic         bank_read_enable,
  output logic [6:0]   bank_read_address,
  input  logic [511:0] read_entry,
  input  logic [511:0] bypass_entry,
  input  logic [239:0] calendar_a,
  input  logic [239:0] calendar_b,
  output logic         release_calendar_select,
  output logic [2:0]   dropped_count,
  output logic [2:0]   late_patch_count,
  output logic [3:0]   east_valid,
  output logic [263:0] east_block,
  output logic [23:0]  east_client
);

  // dwell and mode settings, changed only while drained
  // At D = 2 the bank would hold a row for only three cycles, so the row is taken from W2 as at D = 1 and the line
  // keeps it for 26 cycles.
  logic        bypass;
  logic        short_stay;
  logic [55:0] stamp_offset;
  logic [6:0]  dwell_rows;

  assign dwell_rows = {dwell, 3'd0} + {2'd0, dwell, 1'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass <= 1'b1;
      short_stay <= 1'b1;
      bank_read_enable <= 1'b0;
      bank_read_address <= '0;
      stamp_offset <= '0;
    end else begin
      bypass <= (dwell <= 4'd2);
      short_stay <= (dwell <= 4'd1);
      bank_read_enable <= (dwell > 4'd2);
      // registered one cycle early, so the address is the write address minus 10D - 21
      bank_read_address <= bank_write_address + 7'd22 - dwell_rows;
      // 20 or 30 cycles at 2^16 / 1.0625 or 2^16 units a cycle, rounded once
      case ({mode, dwell <= 4'd1})
        2'b01: stamp_offset <= 56'd1233619;
        2'b00: stamp_offset <= 56'd1850428;
        2'b11: stamp_offset <= 56'd1310720;
        default: stamp_offset <= 56'd1966080;
      endcase
    end
  end

  // r0
  // The macro holds its last read data while the read is disabled, so after a change from D = 1 or 2
  // the first cycle of read data is stale and is not taken.
  logic        read_returned;
  logic        r0_valid [4];
  logic [65:0] r0_block [4];
  logic [3:0]  r0_row [4];
  logic        r0_select [4];
  logic [55:0] r0_stored [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_returned <= 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        r0_valid[lane] <= 1'b0;
      end
    end else begin
      read_returned <= bank_read_enable;
      for (int lane = 0; lane < 4; lane++) begin
        r0_valid[lane] <= bypass ? bypass_entry[128*lane+66] : (read_returned & read_entry[128*lane+66]);
      end
    end
  end

  // R0 data has no reset because r0_valid gates every use of it.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (bypass) begin
        r0_block[lane] <= {bypass_entry[128*lane +: 64], bypass_entry[128*lane+64 +: 2]};
        r0_row[lane] <= bypass_entry[128*lane+67 +: 4];
        r0_select[lane] <= bypass_entry[128*lane+71];
        r0_stored[lane] <= bypass_entry[128*lane+72 +: 56];
      end else begin
        r0_block[lane] <= {read_entry[128*lane +: 64], read_entry[128*lane+64 +: 2]};
        r0_row[lane] <= read_entry[128*lane+67 +: 4];
        r0_select[lane] <= read_entry[128*lane+71];
        r0_stored[lane] <= read_entry[128*lane+72 +: 56];
      end
    end
  end

  // block decode
  logic       r0_data [4];
  logic       r0_control [4];
  logic       r0_start [4];
  logic       r0_terminate [4];
  logic [2:0] r0_terminate_bytes [4];
  logic       r0_idle [4];
  logic       r0_tag_high [4];
  logic       r0_event_high [4];
  logic       r0_tag_low [4];
  logic       r0_event_low [4];

  for (genvar lane = 0; lane < 4; lane++) begin : decode_gen
    fts_block_decode decode (
      .block           (r0_block[lane]),
      .data            (r0_data[lane]),
      .control         (r0_control[lane]),
      .start           (r0_start[lane]),
      .terminate       (r0_terminate[lane]),
      .terminate_bytes (r0_terminate_bytes[lane]),
      .idle            (r0_idle[lane]),
      .tag_high        (r0_tag_high[lane]),
      .event_high      (r0_event_high[lane]),
      .tag_low         (r0_tag_low[lane]),
      .event_low       (r0_event_low[lane])
    );
  end

  // client of each position from the calendar the row was written with
  logic [5:0] r0_client [4];
  logic       r0_keep [4];
  logic [1:0] r0_rank [4];
  logic [3:0] r0_pick [4];
  logic       r0_pick_valid [4];
  logic [5:0] r0_pick_client [4];
  logic [2:0] r0_dropped;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      r0_client[lane] = 6'd63;
      for (int row = 0; row < 10; row++) begin
        if (r0_row[lane] == 4'(row)) begin
          r0_client[lane] = r0_select[lane] ? calendar_b[6*(4*row+lane) +: 6] : calendar_a[6*(4*row+lane) +: 6];
        end
      end
      r0_keep[lane] = r0_valid[lane] & (r0_client[lane] != 6'd63);
    end
  end

  // sort by client, then by slot, onto lanes 0 upwards
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      r0_rank[lane] = '0;
      for (int other = 0; other < 4; other++) begin
        if (other < lane) begin
          r0_rank[lane] = r0_rank[lane] + 2'(r0_keep[other] & (r0_client[other] <= r0_client[lane]));
        end else if (other > lane) begin
          r0_rank[lane] = r0_rank[lane] + 2'(r0_keep[other] & (r0_client[other] < r0_client[lane]));
        end
      end
    end
    for (int position = 0; position < 4; position++) begin
      r0_pick[position] = '0;
      r0_pick_client[position] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        r0_pick[position][lane] = r0_keep[lane] & (r0_rank[lane] == 2'(position));
        if (r0_pick[position][lane]) begin
          r0_pick_client[position] = r0_client[lane];
        end
      end
      r0_pick_valid[position] = |r0_pick[position];
    end
  end

  // non-idle blocks of unassigned slots
  always_comb begin
    r0_dropped = '0;
    for (int lane = 0; lane < 4; lane++) begin
      r0_dropped = r0_dropped + {2'd0, r0_valid[lane] & (r0_client[lane] == 6'd63) & !r0_idle[lane]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_count <= '0;
      release_calendar_select <= 1'b0;
    end else begin
      dropped_count <= r0_dropped;
      for (int lane = 0; lane < 4; lane++) begin
        if (r0_valid[lane] && (r0_row[lane] == 4'd0)) begin
          release_calendar_select <= r0_select[lane];
        end
      end
    end
  end

  // Offset less stored stamp, formed from the r0 register of each lane, so that the crossbar of la1
  // passes it on and la2 adds only the row stamp to it
  logic [55:0] r0_stamp_base [4];

  for (genvar lane = 0; lane < 4; lane++) begin : base_gen
    fts_prefix_adder #(
      .WIDTH (56)
    ) base_adder (
      .a        (stamp_offset),
      .b        (~r0_stored[lane]),
      .carry_in (1'b1),
      .sum      (r0_stamp_base[lane])
    );
  end

  // la1: row before the crossbar, with registered selects
  logic [3:0]  pick [4];
  logic        pick_valid [4];
  logic [5:0]  pick_client [4];
  logic [CLIENTS-1:0] pick_client_match [4];
  logic [65:0] raw_block [4];
  logic [55:0] raw_stamp_base [4];
  logic [10:0] raw_flags [4];
  logic [4:0]  line_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_index <= '0;
      for (int position = 0; position < 4; position++) begin
        pick[position] <= '0;
        pick_valid[position] <= 1'b0;
      end
    end else begin
      line_index <= (line_index == 5'd25) ? 5'd0 : line_index + 5'd1;
      for (int position = 0; position < 4; position++) begin
        pick[position] <= r0_pick[position];
        pick_valid[position] <= r0_pick_valid[position];
      end
    end
  end

  // client match
  // Each lane's client is decoded while the lanes are ranked, and the picked lane's decode is selected after, so the
  // decode is off the serial path. An empty position matches client 0, as a decode of the zero client would.
  logic [CLIENTS-1:0] r0_client_match [4];
  logic [CLIENTS-1:0] r0_pick_match [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int client = 0; client < CLIENTS; client++) begin
        r0_client_match[lane][client] = (r0_client[lane] == 6'(client));
      end
    end
    for (int position = 0; position < 4; position++) begin
      r0_pick_match[position] = '0;
      r0_pick_match[position][0] = !r0_pick_valid[position];
      for (int lane = 0; lane < 4; lane++) begin
        r0_pick_match[position] = r0_pick_match[position] | ({CLIENTS{r0_pick[position][lane]}} & r0_client_match[lane]);
      end
    end
  end

  // Clients, blocks and flags have no reset because pick and pick_valid gate them.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      pick_client[lane] <= r0_pick_client[lane];
      pick_client_match[lane] <= r0_pick_match[lane];
      raw_block[lane] <= r0_block[lane];
      raw_stamp_base[lane] <= r0_stamp_base[lane];
      raw_flags[lane] <= {r0_data[lane], r0_control[lane], r0_start[lane], r0_terminate[lane], r0_terminate_bytes[lane],
                          r0_tag_high[lane], r0_event_high[lane], r0_tag_low[lane], r0_event_low[lane]};
    end
  end

  // lane crossbar
  logic [65:0]  la1_block [4];
  logic [55:0]  la1_stamp_base [4];
  logic [10:0]  la1_flags [4];
  logic [3:0]   la1_valid;
  logic [23:0]  la1_client;
  logic [4*CLIENTS-1:0] la1_client_match;
  logic [3:0]   la1_data;
  logic [3:0]   la1_control;
  logic [3:0]   la1_start;
  logic [3:0]   la1_terminate;
  logic [3:0]   la1_tag_high;
  logic [3:0]   la1_event_high;
  logic [3:0]   la1_tag_low;
  logic [3:0]   la1_event_low;
  logic [191:0] la1_bytes;

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      la1_block[position] = '0;
      la1_stamp_base[position] = '0;
      la1_flags[position] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        la1_block[position] = la1_block[position] | ({66{pick[position][lane]}} & raw_block[lane]);
        la1_stamp_base[position] = la1_stamp_base[position] | ({56{pick[position][lane]}} & raw_stamp_base[lane]);
        la1_flags[position] = la1_flags[position] | ({11{pick[position][lane]}} & raw_flags[lane]);
      end
      la1_valid[position] = pick_valid[position];
      la1_client[6*position +: 6] = pick_client[position];
      la1_client_match[CLIENTS*position +: CLIENTS] = pick_client_match[position];
      la1_data[position] = la1_flags[position][10];
      la1_control[position] = la1_flags[position][9];
      la1_start[position] = la1_flags[position][8];
      la1_terminate[position] = la1_flags[position][7];
      la1_tag_high[position] = la1_flags[position][3];
      la1_event_high[position] = la1_flags[position][2];
      la1_tag_low[position] = la1_flags[position][1];
      la1_event_low[position] = la1_flags[position][0];
      la1_bytes[48*position +: 48] = la1_block[position][65:18];
    end
  end

  // client contexts
  logic [3:0]   la1_same_previous;
  logic [3:0]   la1_last;
  logic [3:0]   la1_patch;
  logic [3:0]   la1_late;
  logic [3:0]   la1_frame_end;
  logic [7:0]   la1_version;
  logic [191:0] la1_previous_bytes;
  logic [19:0]  la1_previous_index;
  logic [7:0]   la1_previous_lane;
  logic [3:0]   la1_previous_live;
  logic [223:0] la2_residence;
  logic [223:0] la2_client_residence;
  logic [127:0] la3_field_residue;
  logic [127:0] la3_residue;
  logic [127:0] la3_fetched_residue;
  logic [3:0]   la3_residue_valid;

  logic [3:0]   la2_valid;
  logic [23:0]  la2_client;
  logic [3:0]   la2_start;
  logic [3:0]   la2_terminate;
  logic [3:0]   la2_patch;
  logic [3:0]   la2_late;
  logic [3:0]   la2_frame_end;
  logic [11:0]  la2_terminate_bytes;
  logic [7:0]   la2_version;
  logic [3:0]   la2_same_previous;
  logic [3:0]   la2_last;
  logic [19:0]  la2_previous_index;
  logic [7:0]   la2_previous_lane;
  logic [3:0]   la2_previous_live;
  logic [191:0] la2_previous_bytes;
  logic [65:0]  la2_block [4];
  logic [55:0]  la2_stamp_base [4];

  logic [3:0]   la3_valid;
  logic [23:0]  la3_client;
  logic [3:0]   la3_start;
  logic [3:0]   la3_terminate;
  logic [3:0]   la3_patch;
  logic [3:0]   la3_late;
  logic [3:0]   la3_frame_end;
  logic [11:0]  la3_terminate_bytes;
  logic [3:0]   la3_same_previous;
  logic [3:0]   la3_last;
  logic [19:0]  la3_previous_index;
  logic [7:0]   la3_previous_lane;
  logic [3:0]   la3_previous_live;

  logic [3:0]   la4_valid;
  logic [23:0]  la4_client;
  logic [3:0]   la4_patch;
  logic [3:0]   la4_late;
  logic [3:0]   la4_frame_end;
  logic [11:0]  la4_terminate_bytes;
  logic [3:0]   la4_same_previous;
  logic [19:0]  la4_previous_place;
  logic [7:0]   la4_previous_lane;
  logic [3:0]   la4_previous_live;
  logic [127:0] la4_residue;
  logic [3:0]   la4_residue_valid;
  logic [4:0]   la2_index;
  logic [4:0]   la3_index;

  fts_client_ctx #(
    .CLIENTS (CLIENTS)
  ) contexts (
    .clk                  (clk),
    .rst_n                (rst_n),
    .short_stay           (short_stay),
    .la1_index            (line_index),
    .la1_valid            (la1_valid),
    .la1_client           (la1_client),
    .la1_client_match     (la1_client_match),
    .la1_data             (la1_data),
    .la1_control          (la1_control),
    .la1_start            (la1_start),
    .la1_terminate        (la1_terminate),
    .la1_tag_high         (la1_tag_high),
    .la1_event_high       (la1_event_high),
    .la1_tag_low          (la1_tag_low),
    .la1_event_low        (la1_event_low),
    .la1_bytes            (la1_bytes),
    .la1_same_previous    (la1_same_previous),
    .la1_last             (la1_last),
    .la1_patch            (la1_patch),
    .la1_late             (la1_late),
    .la1_frame_end        (la1_frame_end),
    .la1_version          (la1_version),
    .la1_previous_bytes   (la1_previous_bytes),
    .la1_previous_index   (la1_previous_index),
    .la1_previous_lane    (la1_previous_lane),
    .la1_previous_live    (la1_previous_live),
    .la2_valid            (la2_valid),
    .la2_client           (la2_client),
    .la2_start            (la2_start),
    .la2_residence        (la2_residence),
    .la2_client_residence (la2_client_residence),
    .la3_valid            (la3_valid),
    .la3_client           (la3_client),
    .la3_same_previous    (la3_same_previous),
    .la3_last             (la3_last),
    .la3_start            (la3_start),
    .la3_terminate        (la3_terminate),
    .la3_patch            (la3_patch),
    .la3_field_residue    (la3_field_residue),
    .la3_residue          (la3_residue),
    .la3_fetched_residue  (la3_fetched_residue),
    .la3_residue_valid    (la3_residue_valid)
  );

  // stage flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      la2_valid <= '0;
      la2_start <= '0;
      la2_terminate <= '0;
      la2_patch <= '0;
      la2_late <= '0;
      la2_frame_end <= '0;
      la2_same_previous <= '0;
      la2_last <= '0;
      la3_valid <= '0;
      la3_start <= '0;
      la3_terminate <= '0;
      la3_patch <= '0;
      la3_late <= '0;
      la3_frame_end <= '0;
      la3_same_previous <= '0;
      la3_last <= '0;
      la4_valid <= '0;
      la4_patch <= '0;
      la4_late <= '0;
      la4_frame_end <= '0;
      la4_same_previous <= '0;
      la4_residue_valid <= '0;
      la2_index <= '0;
      la3_index <= '0;
    end else begin
      la2_valid <= la1_valid;
      la2_start <= la1_valid & la1_start;
      la2_terminate <= la1_valid & la1_terminate;
      la2_patch <= la1_patch;
      la2_late <= la1_late;
      la2_frame_end <= la1_frame_end;
      la2_same_previous <= la1_same_previous;
      la2_last <= la1_last;
      la3_valid <= la2_valid;
      la3_start <= la2_start;
      la3_terminate <= la2_terminate;
      la3_patch <= la2_patch;
      la3_late <= la2_late;
      la3_frame_end <= la2_frame_end;
      la3_same_previous <= la2_same_previous;
      la3_last <= la2_last;
      la4_valid <= la3_valid;
      la4_patch <= la3_patch;
      la4_late <= la3_late;
      la4_frame_end <= la3_frame_end;
      la4_same_previous <= la3_same_previous;
      la4_residue_valid <= la3_residue_valid;
      la2_index <= line_index;
      la3_index <= la2_index;
    end
  end

  // Stage data has no reset because the flags above gate every use of it.
  always_ff @(posedge clk) begin
    la2_client <= la1_client;
    la2_version <= la1_version;
    la2_previous_index <= la1_previous_index;
    la2_previous_lane <= la1_previous_lane;
    la2_previous_live <= la1_previous_live;
    la2_previous_bytes <= la1_previous_bytes;
    for (int position = 0; position < 4; position++) begin
      la2_block[position] <= la1_block[position];
      la2_stamp_base[position] <= la1_stamp_base[position];
      la2_terminate_bytes[3*position +: 3] <= la1_flags[position][6:4];
    end
    la3_client <= la2_client;
    la3_terminate_bytes <= la2_terminate_bytes;
    la3_previous_index <= la2_previous_index;
    la3_previous_lane <= la2_previous_lane;
    la3_previous_live <= la2_previous_live;
    la4_client <= la3_client;
    la4_terminate_bytes <= la3_terminate_bytes;
    // The row index advances every cycle and rows move one place in the line, so the previous block's row
    // stands at place (la4 index - 2 - its index) mod 26 while this row is in la4.
    for (int position = 0; position < 4; position++) begin
      logic [6:0] distance;

      distance = 7'(la3_index) + 7'd50 - 7'(la3_previous_index[5*position +: 5]);
      if (distance >= 7'd52) begin
        la4_previous_place[5*position +: 5] <= 5'(distance - 7'd52);
      end else if (distance >= 7'd26) begin
        la4_previous_place[5*position +: 5] <= 5'(distance - 7'd26);
      end else begin
        la4_previous_place[5*position +: 5] <= 5'(distance);
      end
    end
    la4_previous_lane <= la3_previous_lane;
    la4_previous_live <= la3_previous_live;
    la4_residue <= la3_residue;
  end

  // ptp patch per lane
  logic [3:0]  la4_previous_patch;
  logic [47:0] la4_previous_mask [4];
  logic [65:0] line_block [4];
  logic [3:0]  line_previous_patch;
  logic [47:0] line_previous_mask [4];

  for (genvar position = 0; position < 4; position++) begin : lane_gen
    fts_ptp_lane ptp (
      .clk                  (clk),
      .row_stamp            (row_stamp),
      .la2_patch            (la2_patch[position]),
      .la2_version          (la2_version[2*position +: 2]),
      .la2_block            (la2_block[position]),
      .la2_stamp_base       (la2_stamp_base[position]),
      .la2_previous_bytes   (la2_previous_bytes[48*position +: 48]),
      .la2_client_residence (la2_client_residence[56*position +: 56]),
      .la2_residence        (la2_residence[56*position +: 56]),
      .la3_field_residue    (la3_field_residue[32*position +: 32]),
      .la3_terminate_bytes  (la3_terminate_bytes[3*position +: 3]),
      .la3_residue_in       (la3_fetched_residue[32*position +: 32]),
      .la4_patch            (la4_patch[position]),
      .la4_frame_end        (la4_frame_end[position]),
      .la4_same_previous    (la4_same_previous[position]),
      .la4_previous_live    (la4_previous_live[position]),
      .la4_terminate_bytes  (la4_terminate_bytes[3*position +: 3]),
      .la4_residue          (la4_residue[32*position +: 32]),
      .la4_residue_valid    (la4_residue_valid[position]),
      .la4_previous_patch   (la4_previous_patch[position]),
      .la4_previous_mask    (la4_previous_mask[position]),
      .line_block           (line_block[position]),
      .line_previous_patch  (line_previous_patch[position]),
      .line_previous_mask   (line_previous_mask[position])
    );
  end

  // write-back from la4 to the previous block of the client in an earlier row
  logic [3:0]   patch_valid;
  logic [191:0] patch_mask;
  logic [2:0]   late;

  always_comb begin
    late = '0;
    for (int position = 0; position < 4; position++) begin
      patch_valid[position] = la4_valid[position] & la4_previous_patch[position] & !la4_same_previous[position] & la4_previous_live[position];
      patch_mask[48*position +: 48] = la4_previous_mask[position];
      late = late + {2'd0, la4_late[position] | (la4_valid[position] & la4_previous_patch[position] & !la4_same_previous[position] & !la4_previous_live[position])};
    end
  end

  // first line cycle, with the fcs masks and the write-backs inside the row applied
  logic [3:0]   entry_valid;
  logic [23:0]  entry_client;
  logic [263:0] entry_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= la4_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_client <= la4_client;
  end

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      entry_block[66*position +: 66] = line_block[position];
      if (position < 3) begin
        if (line_previous_patch[position+1]) begin
          entry_block[66*position+18 +: 48] = line_block[position][65:18] ^ line_previous_mask[position+1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_patch_count <= '0;
    end else begin
      late_patch_count <= late;
    end
  end

  // look-ahead line and east registers
  logic [3:0]   exit_valid;
  logic [263:0] exit_block;
  logic [23:0]  exit_client;

  fts_lookahead_line line (
    .clk              (clk),
    .rst_n            (rst_n),
    .short_stay       (short_stay),
    .entry_valid      (entry_valid),
    .entry_block      (entry_block),
    .entry_client     (entry_client),
    .patch_valid      (patch_valid),
    .patch_place      (la4_previous_place),
    .patch_lane       (la4_previous_lane),
    .patch_mask       (patch_mask),
    .exit_valid       (exit_valid),
    .exit_block       (exit_block),
    .exit_client      (exit_client)
  );

  fts_east_out east (
    .clk         (clk),
    .rst_n       (rst_n),
    .exit_valid  (exit_valid),
    .exit_block  (exit_block),
    .exit_client (exit_client),
    .east_valid  (east_valid),
    .east_block  (east_block),
    .east_client (east_client)
  );

endmodule
