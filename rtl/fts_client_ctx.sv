module fts_client_ctx #(
  parameter int CLIENTS = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         short_stay,
  input  logic [4:0]   la1_index,
  input  logic [3:0]   la1_valid,
  input  logic [23:0]  la1_client,
  input  logic [4*CLIENTS-1:0] la1_client_match,
  input  logic [3:0]   la1_data,
  input  logic [3:0]   la1_control,
  input  logic [3:0]   la1_start,
  input  logic [3:0]   la1_terminate,
  input  logic [3:0]   la1_tag_high,
  input  logic [3:0]   la1_event_high,
  input  logic [3:0]   la1_tag_low,
  input  logic [3:0]   la1_event_low,
  input  logic [191:0] la1_bytes,
  output logic [3:0]   la1_same_previous,
  output logic [3:0]   la1_last,
  output logic [3:0]   la1_patch,
  output logic [3:0]   la1_late,
  output logic [3:0]   la1_frame_end,
  output logic [7:0]   la1_version,
  output logic [191:0] la1_previous_bytes,
  output logic [19:0]  la1_previous_index,
  output logic [7:0]   la1_previous_lane,
  output logic [3:0]   la1_previous_live,
  input  logic [3:0]   la2_valid,
  input  logic [23:0]  la2_client,
  input  logic [3:0]   la2_start,
  input  logic [223:0] la2_residence,
  output logic [223:0] la2_client_residence,
  input  logic [3:0]   la3_valid,
  input  logic [23:0]  la3_client,
  input  logic [3:0]   la3_same_previous,
  input  logic [3:0]   la3_last,
  input  logic [3:0]   la3_start,
  input  logic [3:0]   la3_terminate,
  input  logic [3:0]   la3_patch,
  input  logic [127:0] la3_field_residue,
  output logic [127:0] la3_residue,
  output logic [127:0] la3_fetched_residue,
  output logic [3:0]   la3_residue_valid
);

  typedef struct packed {
    logic       active;
    logic [2:0] block;
    logic       tag_outer;
    logic       event_message;
    logic [1:0] version;
    logic       error;
  } frame_t;

  typedef struct packed {
    logic [4:0]  index;
    logic [1:0]  lane;
    logic [47:0] bytes;
  } previous_t;

  // packed, so that no memory with a registered read is inferred from the client arrays
  frame_t [CLIENTS-1:0]        frame;
  previous_t [CLIENTS-1:0]     previous;
  logic [CLIENTS-1:0]          previous_live;
  logic [CLIENTS-1:0][55:0]    residence;
  logic [CLIENTS-1:0][31:0]    residue;
  logic [CLIENTS-1:0]          residue_valid;

  frame_t      frame_out [4];
  frame_t      fetched_lane [4];
  frame_t      group_frame [4];
  logic        group_member [4][4];
  logic [2:0]  group_first [4];
  logic [2:0]  segment_first [4];
  logic        restarted [4];
  logic [2:0]  base_block [4];
  logic        segment_active [4];
  logic [2:0]  earlier_position [4][4];
  logic        earlier_active [4][4];
  logic        earlier_counts [4][4];
  logic        outer_tag_at [4][4];
  logic [4:0]  kill_index;

  logic [55:0] residence_stored [4];
  logic [55:0] residence_fetch [4];
  logic [3:0]  residence_far [4];
  logic [3:0]  residence_near [4];
  logic [55:0] la2_residence_held [4];
  logic [55:0] la3_residence [4];
  logic [31:0] residue_fetch [4];
  logic [2:0]  residue_power [4];
  logic [1:0]  residue_source_lane [4];
  logic        residue_from_field [4];
  logic        in_group [4][4];
  logic        residue_fetch_valid [4];
  logic [31:0] la3_residue_in [4];
  logic        la3_residue_in_valid [4];
  logic [31:0] residue_out [4];
  logic        residue_out_valid [4];
  logic [3:0]  la2_last_held;
  logic [3:0]  la2_patch_held;
  logic [3:0]  la2_same_held;
  logic [3:0]  la4_last_held;
  logic [23:0] la4_client_held;
  logic [CLIENTS-1:0] la2_client_match [4];
  logic [3:0]  near_match [4];
  logic [3:0]  far_match [4];
  logic [3:0]  la2_near_match [4];
  logic [3:0]  la2_far_match [4];
  logic [31:0] residue_stored [4];
  logic        residue_stored_valid [4];
  logic [31:0] residue_early [4];
  logic        residue_early_valid [4];
  logic [4:0]  la3_power_select [4];
  logic [3:0]  la3_field_select [4];
  logic        la3_fetched_select [4];
  logic [31:0] la4_residue_out [4];
  logic [3:0]  la4_residue_out_valid;

  // groups of one client on adjacent lanes
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      la1_same_previous[lane] = 1'b0;
      if (lane > 0) begin
        la1_same_previous[lane] = la1_valid[lane] & la1_valid[lane-1] & (la1_client[6*lane +: 6] == la1_client[6*lane-6 +: 6]);
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      la1_last[lane] = la1_valid[lane];
      if (lane < 3) begin
        la1_last[lane] = la1_valid[lane] & !la1_same_previous[lane+1];
      end
    end
  end

  // Frame state at the entry of each lane that follows another lane of its client, formed from
  // the fetched state and the flags of the earlier lanes in parallel rather than lane by lane.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int earlier = 0; earlier < 4; earlier++) begin
        group_member[earlier][lane] = (earlier < lane);
        for (int between = 0; between < 4; between++) begin
          if ((between > earlier) && (between <= lane) && !la1_same_previous[between]) begin
            group_member[earlier][lane] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      group_first[lane] = 3'(lane);
      segment_first[lane] = 3'(lane);
      restarted[lane] = 1'b0;
      for (int earlier = 3; earlier >= 0; earlier--) begin
        if (group_member[earlier][lane]) begin
          group_first[lane] = 3'(earlier);
        end
      end
      segment_first[lane] = group_first[lane];
      for (int earlier = 0; earlier < 4; earlier++) begin
        if (group_member[earlier][lane] && la1_start[earlier]) begin
          restarted[lane] = 1'b1;
          segment_first[lane] = 3'(earlier + 1);
        end
      end

      // base: the fetched state, or the state just after a start block in this row
      group_frame[lane] = fetched_lane[lane];
      if (restarted[lane]) begin
        group_frame[lane] = '0;
        group_frame[lane].active = 1'b1;
      end
      base_block[lane] = group_frame[lane].block;
      segment_active[lane] = group_frame[lane].active;

      // earlier lanes of the segment, each with its own position
      for (int earlier = 0; earlier < 4; earlier++) begin
        earlier_position[lane][earlier] = 3'd7;
        if (restarted[lane]) begin
          earlier_position[lane][earlier] = 3'(earlier - int'(segment_first[lane]) + 1);
        end else if (int'(base_block[lane]) + earlier - int'(group_first[lane]) + 1 < 7) begin
          earlier_position[lane][earlier] = 3'(int'(base_block[lane]) + earlier - int'(group_first[lane]) + 1);
        end
        earlier_active[lane][earlier] = segment_active[lane];
        for (int between = 0; between < 4; between++) begin
          if ((between >= int'(segment_first[lane])) && (between < earlier) && la1_terminate[between]) begin
            earlier_active[lane][earlier] = 1'b0;
          end
        end
        earlier_counts[lane][earlier] = (earlier >= int'(segment_first[lane])) && (earlier < lane) && earlier_active[lane][earlier] && !la1_terminate[earlier];
      end

      // outer tag seen by each earlier lane, from the lane at position 2 ahead of it or the base
      for (int earlier = 0; earlier < 4; earlier++) begin
        outer_tag_at[lane][earlier] = restarted[lane] ? 1'b0 : fetched_lane[lane].tag_outer;
        for (int prior = 0; prior < 4; prior++) begin
          if ((prior < earlier) && earlier_counts[lane][prior] && la1_data[prior] && (earlier_position[lane][prior] == 3'd2)) begin
            outer_tag_at[lane][earlier] = la1_tag_high[prior];
          end
        end
      end

      // block index, activity, tags, event and error at the entry of this lane
      if (lane > int'(segment_first[lane])) begin
        group_frame[lane].block = earlier_position[lane][lane-1];
      end
      if (restarted[lane] && (lane == int'(segment_first[lane]))) begin
        group_frame[lane].block = 3'd0;
      end
      for (int earlier = 0; earlier < 4; earlier++) begin
        if ((earlier >= int'(segment_first[lane])) && (earlier < lane) && la1_terminate[earlier] && earlier_active[lane][earlier]) begin
          group_frame[lane].active = 1'b0;
        end
        if (earlier_counts[lane][earlier] && la1_control[earlier]) begin
          group_frame[lane].error = 1'b1;
        end
        if (earlier_counts[lane][earlier] && la1_data[earlier] && (earlier_position[lane][earlier] == 3'd2)) begin
          group_frame[lane].tag_outer = la1_tag_high[earlier];
          if (la1_event_high[earlier]) begin
            group_frame[lane].event_message = 1'b1;
            group_frame[lane].version = 2'd0;
          end
        end
      end
      for (int earlier = 0; earlier < 4; earlier++) begin
        if (earlier_counts[lane][earlier] && la1_data[earlier] && (earlier_position[lane][earlier] == 3'd3) && outer_tag_at[lane][earlier]) begin
          if (la1_event_low[earlier]) begin
            group_frame[lane].event_message = 1'b1;
            group_frame[lane].version = 2'd1;
          end
          if (la1_tag_low[earlier] && la1_event_high[earlier]) begin
            group_frame[lane].event_message = 1'b1;
            group_frame[lane].version = 2'd2;
          end
        end
      end
    end
  end

  // frame position, parse and role of each lane
  for (genvar lane = 0; lane < 4; lane++) begin : parse_gen
    frame_t    fetched_frame;
    previous_t fetched_previous;
    logic      fetched_live;
    frame_t    chained_frame;
    logic [47:0] chained_bytes;
    frame_t    frame_in;
    frame_t    frame_next;
    previous_t previous_in;
    logic      live_in;
    logic [2:0] block_next;

    always_comb begin
      fetched_frame = '0;
      fetched_previous = '0;
      fetched_live = 1'b0;
      for (int client = 0; client < CLIENTS; client++) begin
        fetched_frame = fetched_frame | ({$bits(frame_t){la1_client_match[CLIENTS*lane + client]}} & frame[client]);
        fetched_previous = fetched_previous | ({$bits(previous_t){la1_client_match[CLIENTS*lane + client]}} & previous[client]);
        fetched_live = fetched_live | (la1_client_match[CLIENTS*lane + client] & previous_live[client]);
      end
    end

    assign fetched_lane[lane] = fetched_frame;
    assign chained_frame = group_frame[lane];

    if (lane == 0) begin : first_gen
      assign chained_bytes = '0;
    end else begin : chain_gen
      assign chained_bytes = la1_bytes[48*(lane-1) +: 48];
    end

    always_comb begin
      frame_in = fetched_frame;
      previous_in = fetched_previous;
      live_in = fetched_live;
      if (la1_same_previous[lane]) begin
        frame_in = chained_frame;
        previous_in.index = la1_index;
        previous_in.lane = 2'(lane - 1);
        previous_in.bytes = chained_bytes;
        live_in = 1'b1;
      end
    end

    always_comb begin
      block_next = (frame_in.block == 3'd7) ? 3'd7 : frame_in.block + 3'd1;
      frame_next = frame_in;
      la1_patch[lane] = 1'b0;
      la1_late[lane] = 1'b0;
      la1_frame_end[lane] = 1'b0;
      if (la1_start[lane]) begin
        frame_next = '0;
        frame_next.active = 1'b1;
      end else if (frame_in.active) begin
        if (la1_terminate[lane]) begin
          frame_next.active = 1'b0;
          la1_frame_end[lane] = 1'b1;
        end else begin
          frame_next.block = block_next;
          // any other control block inside a frame counts as an error block
          if (la1_control[lane]) begin
            frame_next.error = 1'b1;
          end
          if (la1_data[lane] && (block_next == 3'd2)) begin
            frame_next.tag_outer = la1_tag_high[lane];
            if (la1_event_high[lane]) begin
              frame_next.event_message = 1'b1;
              frame_next.version = 2'd0;
            end
          end
          if (la1_data[lane] && (block_next == 3'd3) && frame_in.tag_outer) begin
            if (la1_event_low[lane]) begin
              frame_next.event_message = 1'b1;
              frame_next.version = 2'd1;
            end
            if (la1_tag_low[lane] && la1_event_high[lane]) begin
              frame_next.event_message = 1'b1;
              frame_next.version = 2'd2;
            end
          end
          if (la1_data[lane] && frame_in.event_message && !frame_in.error) begin
            if (block_next == ((frame_in.version == 2'd0) ? 3'd4 : 3'd5)) begin
              la1_patch[lane] = live_in;
              la1_late[lane] = !live_in;
            end
          end
        end
      end
      if (!la1_valid[lane]) begin
        la1_patch[lane] = 1'b0;
        la1_late[lane] = 1'b0;
        la1_frame_end[lane] = 1'b0;
      end
    end

    assign frame_out[lane] = frame_next;
    assign la1_version[2*lane +: 2] = frame_in.version;
    assign la1_previous_bytes[48*lane +: 48] = previous_in.bytes;
    assign la1_previous_index[5*lane +: 5] = previous_in.index;
    assign la1_previous_lane[2*lane +: 2] = previous_in.lane;
    assign la1_previous_live[lane] = live_in;
  end

  // A slot in the line is reachable from la4 for 26 rows, or 16 at D = 1. A context that points
  // to the row leaving the reach when a fetch now arrives in la4 loses its live bit.
  assign kill_index = short_stay ? ((la1_index >= 5'd16) ? la1_index - 5'd16 : la1_index + 5'd10) : la1_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int client = 0; client < CLIENTS; client++) begin
        frame[client] <= '0;
        previous_live[client] <= 1'b0;
      end
    end else begin
      for (int client = 0; client < CLIENTS; client++) begin
        if (previous[client].index == kill_index) begin
          previous_live[client] <= 1'b0;
        end
        for (int lane = 0; lane < 4; lane++) begin
          if (la1_last[lane] && la1_client_match[CLIENTS*lane + client]) begin
            frame[client] <= frame_out[lane];
            previous_live[client] <= 1'b1;
          end
        end
      end
    end
  end

  // Line slot and bytes have no reset because the live bit guards them.
  always_ff @(posedge clk) begin
    for (int client = 0; client < CLIENTS; client++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (la1_last[lane] && la1_client_match[CLIENTS*lane + client]) begin
          previous[client].index <= la1_index;
          previous[client].lane <= 2'(lane);
          previous[client].bytes <= la1_bytes[48*lane +: 48];
        end
      end
    end
  end

  // Residence of the latest start block. It is stored from la3, so that the adder of la2 drives
  // only registers. Only a patch uses the residence, and a patch always follows a start block, so
  // the store needs no reset.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      la3_residence[lane] <= la2_residence[56*lane +: 56];
    end
  end

  always_ff @(posedge clk) begin
    for (int client = 0; client < CLIENTS; client++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (la3_valid[lane] && la3_start[lane] && (la3_client[6*lane +: 6] == 6'(client))) begin
          residence[client] <= la3_residence[lane];
        end
      end
    end
  end

  // The fetch in la1 forwards the row in la3 from its register and a start block in the row in la2
  // straight from its adder, so the sum of block b in la2 starts from a register. Block b follows
  // its start block by four or five blocks, so a start in the row just ahead of lane p lies in a
  // lane up to p, and no other lane is forwarded to it.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      residence_stored[lane] = '0;
      for (int client = 0; client < CLIENTS; client++) begin
        residence_stored[lane] = residence_stored[lane] | ({56{la1_client_match[CLIENTS*lane + client]}} & residence[client]);
      end

      residence_far[lane] = '0;
      for (int source = 0; source < 4; source++) begin
        if (la3_valid[source] && la3_start[source] && (la3_client[6*source +: 6] == la1_client[6*lane +: 6])) begin
          residence_far[lane] = 4'd1 << source;
        end
      end
      residence_near[lane] = '0;
      for (int source = 0; source <= lane; source++) begin
        if (la2_valid[source] && la2_start[source] && (la2_client[6*source +: 6] == la1_client[6*lane +: 6])) begin
          residence_near[lane] = 4'd1 << source;
        end
      end

      residence_fetch[lane] = ((residence_near[lane] == 4'd0) && (residence_far[lane] == 4'd0)) ? residence_stored[lane] : '0;
      for (int source = 0; source < 4; source++) begin
        residence_fetch[lane] = residence_fetch[lane] | ({56{residence_far[lane][source] && (residence_near[lane] == 4'd0)}} & la3_residence[source]);
        residence_fetch[lane] = residence_fetch[lane] | ({56{residence_near[lane][source]}} & la2_residence[56*source +: 56]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      la2_residence_held[lane] <= residence_fetch[lane];
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      la2_client_residence[56*lane +: 56] = la2_residence_held[lane];
    end
  end

  // Residue selects one stage ahead. The client of each lane is known in la1, so the fetch in la2
  // takes a decoded client and decoded forwarding from the rows that will then be in la3 and la4.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      la2_last_held <= '0;
      la2_patch_held <= '0;
      la2_same_held <= '0;
      la4_last_held <= '0;
    end else begin
      la2_last_held <= la1_last;
      la2_patch_held <= la1_patch;
      la2_same_held <= la1_same_previous;
      la4_last_held <= la3_last;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      near_match[lane] = '0;
      far_match[lane] = '0;
      for (int source = 0; source < 4; source++) begin
        if (la2_last_held[source] && (la2_client[6*source +: 6] == la1_client[6*lane +: 6])) begin
          near_match[lane] = 4'd1 << source;
        end
        if (la3_last[source] && (la3_client[6*source +: 6] == la1_client[6*lane +: 6])) begin
          far_match[lane] = 4'd1 << source;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      la2_client_match[lane] <= la1_client_match[CLIENTS*lane +: CLIENTS];
      la2_near_match[lane] <= near_match[lane];
      la2_far_match[lane] <= far_match[lane];
    end
  end

  // residue fetch in la2, the row in la3 ahead of the row in la4 ahead of the store
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      residue_stored[lane] = '0;
      residue_stored_valid[lane] = 1'b0;
      for (int client = 0; client < CLIENTS; client++) begin
        residue_stored[lane] = residue_stored[lane] | ({32{la2_client_match[lane][client]}} & residue[client]);
        residue_stored_valid[lane] = residue_stored_valid[lane] | (la2_client_match[lane][client] & residue_valid[client]);
      end

      residue_early[lane] = (la2_far_match[lane] == 4'd0) ? residue_stored[lane] : '0;
      residue_early_valid[lane] = (la2_far_match[lane] == 4'd0) & residue_stored_valid[lane];
      for (int source = 0; source < 4; source++) begin
        residue_early[lane] = residue_early[lane] | ({32{la2_far_match[lane][source]}} & la4_residue_out[source]);
        residue_early_valid[lane] = residue_early_valid[lane] | (la2_far_match[lane][source] & la4_residue_out_valid[source]);
      end

      residue_fetch[lane] = (la2_near_match[lane] == 4'd0) ? residue_early[lane] : '0;
      residue_fetch_valid[lane] = (la2_near_match[lane] == 4'd0) & residue_early_valid[lane];
      for (int source = 0; source < 4; source++) begin
        residue_fetch[lane] = residue_fetch[lane] | ({32{la2_near_match[lane][source]}} & residue_out[source]);
        residue_fetch_valid[lane] = residue_fetch_valid[lane] | (la2_near_match[lane][source] & residue_out_valid[source]);
      end
      residue_fetch_valid[lane] = residue_fetch_valid[lane] & la2_valid[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        la3_residue_in_valid[lane] <= 1'b0;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        la3_residue_in_valid[lane] <= residue_fetch_valid[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      la3_residue_in[lane] <= residue_fetch[lane];
    end
  end

  // Residue chain: x^64 per full block, replaced at block b, cleared at a start or terminate.
  // Each lane takes its source (the latest block b of its group, or the fetched residue) and
  // applies the whole power at once, so no lane waits for the matrix of the lane before it.
  // Source and power are chosen in la2 and reach la3 as registered one-hot selects.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      residue_power[lane] = 3'd1;
      residue_source_lane[lane] = 2'(lane);
      residue_from_field[lane] = 1'b0;
      for (int earlier = 3; earlier >= 0; earlier--) begin
        if ((earlier < lane) && in_group[earlier][lane]) begin
          residue_power[lane] = 3'(lane - earlier + 1);
        end
      end
      for (int earlier = 0; earlier < 4; earlier++) begin
        if ((earlier < lane) && in_group[earlier][lane] && la2_patch_held[earlier]) begin
          residue_power[lane] = 3'(lane - earlier);
          residue_source_lane[lane] = 2'(earlier);
          residue_from_field[lane] = 1'b1;
        end
      end
      if (la2_patch_held[lane]) begin
        residue_power[lane] = 3'd0;
        residue_source_lane[lane] = 2'(lane);
        residue_from_field[lane] = 1'b1;
      end
    end
  end

  // group membership of earlier lanes
  always_comb begin
    for (int earlier = 0; earlier < 4; earlier++) begin
      for (int lane = 0; lane < 4; lane++) begin
        in_group[earlier][lane] = (earlier < lane);
        for (int between = 0; between < 4; between++) begin
          if ((between > earlier) && (between <= lane) && !la2_same_held[between]) begin
            in_group[earlier][lane] = 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        la3_power_select[lane] <= 5'd2;
        la3_field_select[lane] <= '0;
        la3_fetched_select[lane] <= 1'b1;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        la3_power_select[lane] <= 5'd1 << residue_power[lane];
        la3_field_select[lane] <= residue_from_field[lane] ? (4'd1 << residue_source_lane[lane]) : 4'd0;
        la3_fetched_select[lane] <= !residue_from_field[lane];
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : residue_gen
    logic [31:0] source;
    logic [31:0] powered [lane+2];
    logic [31:0] chained_residue;
    logic        chained_valid;
    logic        entry_valid;

    always_comb begin
      source = {32{la3_fetched_select[lane]}} & la3_residue_in[lane];
      for (int earlier = 0; earlier <= lane; earlier++) begin
        source = source | ({32{la3_field_select[lane][earlier]}} & la3_field_residue[32*earlier +: 32]);
      end
    end

    assign powered[0] = source;

    for (genvar power = 1; power <= lane + 1; power++) begin : power_gen
      fts_crc_shift #(
        .SHIFT (64 * power)
      ) advance (
        .state   (source),
        .shifted (powered[power])
      );
    end

    if (lane == 0) begin : first_gen
      assign chained_residue = '0;
      assign chained_valid = 1'b0;
    end else begin : chain_gen
      assign chained_residue = residue_gen[lane-1].exit_residue;
      assign chained_valid = residue_gen[lane-1].exit_valid;
    end

    logic [31:0] exit_residue;
    logic        exit_valid;

    always_comb begin
      exit_residue = '0;
      for (int power = 0; power <= lane + 1; power++) begin
        exit_residue = exit_residue | ({32{la3_power_select[lane][power]}} & powered[power]);
      end
    end

    assign entry_valid = la3_same_previous[lane] ? chained_valid : la3_residue_in_valid[lane];
    assign exit_valid = la3_valid[lane] & !la3_start[lane] & !la3_terminate[lane] & (la3_patch[lane] | entry_valid);

    assign la3_residue[32*lane +: 32] = la3_same_previous[lane] ? chained_residue : la3_residue_in[lane];
    assign la3_fetched_residue[32*lane +: 32] = la3_residue_in[lane];
    assign la3_residue_valid[lane] = entry_valid;
    assign residue_out[lane] = exit_residue;
    assign residue_out_valid[lane] = exit_valid;
  end

  // Store from la4, so that the chain in la3 drives only registers and the forward of la2.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      la4_residue_out_valid <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        la4_residue_out_valid[lane] <= residue_out_valid[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      la4_residue_out[lane] <= residue_out[lane];
    end
    la4_client_held <= la3_client;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int client = 0; client < CLIENTS; client++) begin
        residue_valid[client] <= 1'b0;
      end
    end else begin
      for (int client = 0; client < CLIENTS; client++) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (la4_last_held[lane] && (la4_client_held[6*lane +: 6] == 6'(client))) begin
            residue_valid[client] <= la4_residue_out_valid[lane];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int client = 0; client < CLIENTS; client++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (la4_last_held[lane] && (la4_client_held[6*lane +: 6] == 6'(client))) begin
          residue[client] <= la4_residue_out[lane];
        end
      end
    end
  end

endmodule
