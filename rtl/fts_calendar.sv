module fts_calendar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         write,
  input  logic         write_select,
  input  logic [5:0]   write_slot,
  input  logic [5:0]   write_value,
  output logic         write_refused,
  input  logic         swap_request,
  output logic         swap_refused,
  output logic [2:0]   swap_status,
  input  logic         row_start,
  output logic         row_calendar_select,
  input  logic         release_calendar_select,
  output logic [239:0] calendar_a,
  output logic [239:0] calendar_b
);

  logic write_side_select;
  logic swap_requested;
  logic swap_taken;
  logic swap_pending;
  logic write_a;
  logic write_b;

  // write side select
  // the flipped select already applies to the row 0 in w1 that takes the swap
  assign swap_taken = row_start & swap_requested;
  assign row_calendar_select = swap_taken ? ~write_side_select : write_side_select;

  // a swap stays pending until the release side has read a row of the new calendar
  assign swap_pending = swap_requested | (write_side_select != release_calendar_select);
  assign swap_refused = swap_pending;
  assign swap_status = {release_calendar_select, write_side_select, swap_pending};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_side_select <= 1'b0;
      swap_requested <= 1'b0;
    end else begin
      write_side_select <= row_calendar_select;
      if (swap_taken) begin
        swap_requested <= 1'b0;
      end else if (swap_request & ~swap_pending) begin
        swap_requested <= 1'b1;
      end
    end
  end

  // calendar writes
  // the row in w1 counts as a user, so a write never lands on the calendar that a row 0 switches to in the same cycle
  assign write_refused = write & ((write_select == row_calendar_select) | (write_select == release_calendar_select));
  assign write_a = write & ~write_refused & ~write_select;
  assign write_b = write & ~write_refused & write_select;

  for (genvar slot = 0; slot < 40; slot++) begin : slot_gen
    logic hit;

    assign hit = (write_slot == 6'(slot));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        calendar_a[6*slot +: 6] <= 6'd63;
        calendar_b[6*slot +: 6] <= 6'd63;
      end else begin
        if (write_a & hit) begin
          calendar_a[6*slot +: 6] <= write_value;
        end
        if (write_b & hit) begin
          calendar_b[6*slot +: 6] <= write_value;
        end
      end
    end
  end

endmodule
