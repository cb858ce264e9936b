module fts_regs #(
  parameter int CLIENTS = 32
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          fifo_rst_n,
  input  logic          request_valid,
  output logic          request_ready,
  input  logic [42:0]   request_data,
  output logic          reply_valid,
  input  logic          reply_ready,
  output logic [44:0]   reply_data,
  output logic          enable,
  output logic          mode,
  output logic [3:0]    dwell,
  output logic [1279:0] correction_eth,
  output logic [1279:0] correction_otn,
  input  logic          drained,
  input  logic [2:0]    slot_error_count,
  input  logic [2:0]    dropped_count,
  input  logic [2:0]    late_patch_count,
  output logic          calendar_write,
  output logic          calendar_write_select,
  output logic [5:0]    calendar_write_slot,
  output logic [5:0]    calendar_write_value,
  input  logic          calendar_write_refused,
  output logic          swap_request,
  input  logic          swap_refused,
  input  logic [2:0]    swap_status,
  input  logic [239:0]  calendar_a,
  input  logic [239:0]  calendar_b
);

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_REFUSED = 2'd2;

  // decode stage
  logic        decode_valid;
  logic [1:0]  decode_op;
  logic [8:0]  decode_address;
  logic [31:0] decode_data;

  // execute stage
  logic        execute_valid;
  logic [1:0]  execute_op;
  logic [8:0]  execute_address;
  logic [31:0] execute_data;
  logic        execute_write;
  logic        execute_rejected;
  logic        execute_control;
  logic        execute_dwell;
  logic        execute_swap;
  logic        execute_status;
  logic        execute_slot_errors;
  logic        execute_dropped;
  logic        execute_late;
  logic        execute_calendar_a;
  logic        execute_calendar_b;
  logic        execute_correction_eth;
  logic        execute_correction_otn;
  logic [39:0] execute_slot;

  // counters
  logic [15:0] slot_errors;
  logic [15:0] dropped_blocks;
  logic [15:0] late_patches;

  // request intake, one access in flight
  // an access in flight while the fifos are in reset is dropped with its reply, because the node has lost its record
  // only this unit writes the reply fifo, so a request taken while it has room always finds room for its reply
  assign request_ready = reply_ready & ~decode_valid & ~execute_valid & ~reply_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
      decode_op <= 2'd0;
      decode_address <= 9'd0;
      decode_data <= 32'd0;
    end else begin
      decode_valid <= fifo_rst_n & request_valid & request_ready;
      if (request_valid & request_ready) begin
        decode_op <= request_data[42:41];
        decode_address <= request_data[40:32];
        decode_data <= request_data[31:0];
      end
    end
  end

  // address decode
  logic [2:0]  page;
  logic [5:0]  offset;
  logic        in_table;
  logic        is_write;
  logic        is_read;
  logic        is_control;
  logic        is_dwell;
  logic        is_swap;
  logic        is_status;
  logic        is_slot_errors;
  logic        is_dropped;
  logic        is_late;
  logic        is_calendar_a;
  logic        is_calendar_b;
  logic        is_correction_eth;
  logic        is_correction_otn;
  logic        known;
  logic        client_ok;
  logic        dwell_ok;
  logic        rejected;
  logic [39:0] slot_select;

  assign page = decode_address[8:6];
  assign offset = decode_address[5:0];
  assign in_table = (offset < 6'd40);
  assign is_write = (decode_op == OP_WRITE);
  assign is_read = (decode_op == OP_READ);

  assign is_control = (decode_address == 9'h000);
  assign is_dwell = (decode_address == 9'h001);
  assign is_swap = (decode_address == 9'h002);
  assign is_status = (decode_address == 9'h003);
  assign is_slot_errors = (decode_address == 9'h004);
  assign is_dropped = (decode_address == 9'h005);
  assign is_late = (decode_address == 9'h006);
  assign is_calendar_a = (page == 3'd1) & in_table;
  assign is_calendar_b = (page == 3'd2) & in_table;
  assign is_correction_eth = (page == 3'd4) & in_table;
  assign is_correction_otn = (page == 3'd6) & in_table;

  assign known = is_control | is_dwell | is_swap | is_status | is_slot_errors | is_dropped | is_late | is_calendar_a | is_calendar_b | is_correction_eth | is_correction_otn;

  // value checks that do not depend on state
  assign client_ok = (decode_data[5:0] == 6'd63) | (decode_data[5:0] < 6'(CLIENTS));
  assign dwell_ok = (decode_data[3:0] >= 4'd1) & (decode_data[3:0] <= 4'd10);

  assign rejected = ~known | ~(is_write | is_read) | (is_write & is_status) | (is_write & (is_calendar_a | is_calendar_b) & ~client_ok) | (is_write & is_dwell & ~dwell_ok);

  for (genvar slot = 0; slot < 40; slot++) begin : select_gen
    assign slot_select[slot] = (offset == 6'(slot));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      execute_valid <= 1'b0;
      execute_op <= 2'd0;
      execute_address <= 9'd0;
      execute_data <= 32'd0;
      execute_write <= 1'b0;
      execute_rejected <= 1'b0;
      execute_control <= 1'b0;
      execute_dwell <= 1'b0;
      execute_swap <= 1'b0;
      execute_status <= 1'b0;
      execute_slot_errors <= 1'b0;
      execute_dropped <= 1'b0;
      execute_late <= 1'b0;
      execute_calendar_a <= 1'b0;
      execute_calendar_b <= 1'b0;
      execute_correction_eth <= 1'b0;
      execute_correction_otn <= 1'b0;
      execute_slot <= 40'd0;
    end else begin
      execute_valid <= fifo_rst_n & decode_valid;
      execute_op <= decode_op;
      execute_address <= decode_address;
      execute_data <= decode_data;
      execute_write <= fifo_rst_n & decode_valid & is_write & ~rejected;
      execute_rejected <= rejected;
      execute_control <= is_control;
      execute_dwell <= is_dwell;
      execute_swap <= is_swap;
      execute_status <= is_status;
      execute_slot_errors <= is_slot_errors;
      execute_dropped <= is_dropped;
      execute_late <= is_late;
      execute_calendar_a <= is_calendar_a;
      execute_calendar_b <= is_calendar_b;
      execute_correction_eth <= is_correction_eth;
      execute_correction_otn <= is_correction_otn;
      execute_slot <= slot_select;
    end
  end

  // state checks
  logic stopped;
  logic mode_change;
  logic write_enable;
  logic refused;
  logic commit;

  assign stopped = ~enable & drained;
  assign mode_change = (execute_data[1] != mode);
  assign write_enable = execute_write & fifo_rst_n;

  assign calendar_write = write_enable & (execute_calendar_a | execute_calendar_b);
  assign calendar_write_select = execute_calendar_b;
  assign calendar_write_slot = execute_address[5:0];
  assign calendar_write_value = execute_data[5:0];
  assign swap_request = write_enable & execute_swap & execute_data[0];

  assign refused = execute_rejected | (execute_write & execute_dwell & ~stopped) | (execute_write & execute_control & mode_change & ~stopped) | (swap_request & swap_refused) | (calendar_write & calendar_write_refused);
  assign commit = write_enable & ~refused;

  // control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      mode <= 1'b0;
      dwell <= 4'd1;
    end else begin
      if (commit & execute_control) begin
        enable <= execute_data[0];
        mode <= execute_data[1];
      end
      if (commit & execute_dwell) begin
        dwell <= execute_data[3:0];
      end
    end
  end

  // correction tables
  // table and counter writes pass every state check, so their enables leave out the late refusal terms
  for (genvar slot = 0; slot < 40; slot++) begin : table_gen
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        correction_eth[32*slot +: 32] <= 32'd0;
        correction_otn[32*slot +: 32] <= 32'd0;
      end else begin
        if (write_enable & execute_correction_eth & execute_slot[slot]) begin
          correction_eth[32*slot +: 32] <= execute_data;
        end
        if (write_enable & execute_correction_otn & execute_slot[slot]) begin
          correction_otn[32*slot +: 32] <= execute_data;
        end
      end
    end
  end

  // event counters, saturating
  // a clear keeps the count of its own cycle, so no event is lost to the write
  logic [16:0] slot_errors_sum;
  logic [16:0] dropped_blocks_sum;
  logic [16:0] late_patches_sum;

  assign slot_errors_sum = {1'b0, slot_errors} + 17'(slot_error_count);
  assign dropped_blocks_sum = {1'b0, dropped_blocks} + 17'(dropped_count);
  assign late_patches_sum = {1'b0, late_patches} + 17'(late_patch_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_errors <= 16'd0;
      dropped_blocks <= 16'd0;
      late_patches <= 16'd0;
    end else begin
      if (write_enable & execute_slot_errors) begin
        slot_errors <= 16'(slot_error_count);
      end else if (slot_errors_sum[16]) begin
        slot_errors <= 16'hffff;
      end else begin
        slot_errors <= slot_errors_sum[15:0];
      end

      if (write_enable & execute_dropped) begin
        dropped_blocks <= 16'(dropped_count);
      end else if (dropped_blocks_sum[16]) begin
        dropped_blocks <= 16'hffff;
      end else begin
        dropped_blocks <= dropped_blocks_sum[15:0];
      end

      if (write_enable & execute_late) begin
        late_patches <= 16'(late_patch_count);
      end else if (late_patches_sum[16]) begin
        late_patches <= 16'hffff;
      end else begin
        late_patches <= late_patches_sum[15:0];
      end
    end
  end

  // read data
  logic [5:0]  calendar_a_word;
  logic [5:0]  calendar_b_word;
  logic [31:0] correction_eth_word;
  logic [31:0] correction_otn_word;
  logic [31:0] read_data;

  always_comb begin
    calendar_a_word = 6'd0;
    calendar_b_word = 6'd0;
    correction_eth_word = 32'd0;
    correction_otn_word = 32'd0;
    for (int slot = 0; slot < 40; slot++) begin
      calendar_a_word = calendar_a_word | ({6{execute_slot[slot]}} & calendar_a[6*slot +: 6]);
      calendar_b_word = calendar_b_word | ({6{execute_slot[slot]}} & calendar_b[6*slot +: 6]);
      correction_eth_word = correction_eth_word | ({32{execute_slot[slot]}} & correction_eth[32*slot +: 32]);
      correction_otn_word = correction_otn_word | ({32{execute_slot[slot]}} & correction_otn[32*slot +: 32]);
    end
  end

  assign read_data = ({32{execute_control}} & {30'd0, mode, enable})
                   | ({32{execute_dwell}} & {28'd0, dwell})
                   | ({32{execute_swap}} & {29'd0, swap_status})
                   | ({32{execute_status}} & {31'd0, drained})
                   | ({32{execute_slot_errors}} & {16'd0, slot_errors})
                   | ({32{execute_dropped}} & {16'd0, dropped_blocks})
                   | ({32{execute_late}} & {16'd0, late_patches})
                   | ({32{execute_calendar_a}} & {26'd0, calendar_a_word})
                   | ({32{execute_calendar_b}} & {26'd0, calendar_b_word})
                   | ({32{execute_correction_eth}} & correction_eth_word)
                   | ({32{execute_correction_otn}} & correction_otn_word);

  // reply, held until the fifo takes it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_valid <= 1'b0;
      reply_data <= 45'd0;
    end else if (!fifo_rst_n) begin
      reply_valid <= 1'b0;
    end else if (execute_valid) begin
      reply_valid <= 1'b1;
      reply_data[44:43] <= refused ? STATUS_REFUSED : STATUS_OK;
      reply_data[42:41] <= execute_op;
      reply_data[40:32] <= execute_address;
      reply_data[31:0] <= (execute_op == OP_READ) ? read_data : execute_data;
    end else if (reply_ready) begin
      reply_valid <= 1'b0;
    end
  end

endmodule
