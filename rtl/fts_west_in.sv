module fts_west_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic         west_valid,
  input  logic         west_round_start,
  input  logic [263:0] west_block,
  input  logic [23:0]  west_slot,
  input  logic [55:0]  west_stamp,
  output logic         row_valid,
  output logic         row_start,
  output logic [3:0]   row_index,
  output logic [3:0]   lane_valid,
  output logic [263:0] lane_block,
  output logic [223:0] lane_stamp,
  output logic [55:0]  release_stamp,
  output logic [6:0]   bank_write_address,
  output logic [2:0]   slot_error_count,
  output logic         drained
);

  logic       accept;
  logic [3:0] next_index;
  logic [3:0] accepted_index;
  logic [3:0] slot_match;
  logic [3:0] lane_error;
  logic [2:0] error_sum;
  logic [6:0] idle_count;

  // acceptance, held from one accepted row to the next
  assign accept = enable & west_valid & (row_valid | west_round_start);

  // row counter
  assign next_index = (row_index == 4'd9) ? 4'd0 : row_index + 4'd1;
  assign accepted_index = west_round_start ? 4'd0 : next_index;

  // slot check
  // the west pins arrive late in the cycle, so both expected slots come from registers and only a compare and a mux follow the pins
  for (genvar lane = 0; lane < 4; lane++) begin : check_gen
    logic [5:0] expected_start;
    logic [5:0] expected_next;

    assign expected_start = 6'(lane);
    assign expected_next = {next_index, 2'b00} + 6'(lane);
    assign slot_match[lane] = west_round_start ? (west_slot[6*lane +: 6] == expected_start) : (west_slot[6*lane +: 6] == expected_next);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_start <= 1'b0;
      row_index <= 4'd0;
      lane_valid <= 4'b0;
    end else begin
      row_valid <= accept;
      row_start <= accept & (accepted_index == 4'd0);
      lane_valid <= {4{accept}} & slot_match;
      if (accept) begin
        row_index <= accepted_index;
      end
    end
  end

  // west data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_block <= '0;
    end else begin
      lane_block <= west_block;
    end
  end

  // row stamp copies
  // The stamp is registered once for each lane writer and once for the release path, so that each copy is placed at
  // its own adders instead of one register between the west and the east. Keep stops synthesis from merging them.
  for (genvar lane = 0; lane < 4; lane++) begin : stamp_gen
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_stamp[56*lane +: 56] <= '0;
      end else begin
        lane_stamp[56*lane +: 56] <= west_stamp;
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_stamp <= '0;
    end else begin
      release_stamp <= west_stamp;
    end
  end

  // slot errors, counted one cycle after w1
  assign lane_error = {4{row_valid}} & ~lane_valid;
  assign error_sum = 3'(lane_error[0]) + 3'(lane_error[1]) + 3'(lane_error[2]) + 3'(lane_error[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_error_count <= 3'd0;
    end else begin
      slot_error_count <= error_sum;
    end
  end

  // bank address, shared by the four w2 entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_write_address <= 7'd0;
    end else begin
      bank_write_address <= bank_write_address + 7'd1;
    end
  end

  // drain detection
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= 7'd0;
      drained <= 1'b0;
    end else if (row_valid) begin
      idle_count <= 7'd0;
      drained <= 1'b0;
    end else if (!drained) begin
      idle_count <= idle_count + 7'd1;
      drained <= (idle_count == 7'd127);
    end
  end

endmodule
