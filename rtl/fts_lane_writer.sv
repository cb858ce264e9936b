module fts_lane_writer #(
  parameter int LANE = 0
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          mode,
  input  logic          row_valid,
  input  logic [3:0]    row_index,
  input  logic          row_select,
  input  logic          lane_valid,
  input  logic [65:0]   lane_block,
  input  logic [55:0]   row_stamp,
  input  logic [1279:0] correction_eth,
  input  logic [1279:0] correction_otn,
  output logic [127:0]  entry
);

  logic [3:0]  next_index;
  logic [5:0]  next_slot;
  logic [31:0] next_correction;
  logic [31:0] start_correction;
  logic [31:0] following_correction;
  logic        valid;
  logic        start_block;
  logic [55:0] start_stamp;
  logic [55:0] following_stamp;
  logic [55:0] stored_stamp;

  // correction lookup, one cycle ahead of w2
  // the row after the one in w1 is either row 0 or the next row of the round, so both corrections are ready in w2
  assign next_index = (row_index == 4'd9) ? 4'd0 : row_index + 4'd1;
  assign next_slot = {next_index, 2'b00} + 6'(LANE);
  assign next_correction = mode ? correction_otn[32*next_slot +: 32] : correction_eth[32*next_slot +: 32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_correction <= 32'd0;
      following_correction <= 32'd0;
    end else begin
      start_correction <= mode ? correction_otn[32*LANE +: 32] : correction_eth[32*LANE +: 32];
      following_correction <= next_correction;
    end
  end

  // stored stamp
  assign valid = row_valid & lane_valid;
  assign start_block = valid & (lane_block[1:0] == 2'd2) & (lane_block[9:2] == 8'h78);

  // One subtract for each correction, both from registers, so the row-0 select comes after the adders and not ahead of
  // them. Each is an add of the complement through the explicit prefix tree, which keeps abc from a ripple chain.
  fts_prefix_adder #(
    .WIDTH (56)
  ) start_adder (
    .a        (row_stamp),
    .b        (~{{24{start_correction[31]}}, start_correction}),
    .carry_in (1'b1),
    .sum      (start_stamp)
  );

  fts_prefix_adder #(
    .WIDTH (56)
  ) following_adder (
    .a        (row_stamp),
    .b        (~{{24{following_correction[31]}}, following_correction}),
    .carry_in (1'b1),
    .sum      (following_stamp)
  );

  assign stored_stamp = (row_index == 4'd0) ? start_stamp : following_stamp;

  // entry register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry <= '0;
    end else begin
      entry[63:0] <= lane_block[65:2];
      entry[65:64] <= lane_block[1:0];
      entry[66] <= valid;
      entry[70:67] <= row_index;
      entry[71] <= row_select;
      entry[127:72] <= start_block ? stored_stamp : 56'd0;
    end
  end

endmodule
