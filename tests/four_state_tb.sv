`timescale 1ns/1ps

module four_state_tb;

  localparam realtime RESET_WIDTH = 80.0;
  localparam int RUN_RING_CYCLES = 300;
  localparam int WORDS = 6;

  logic         clk_eth;
  logic         clk_otn;
  logic         clk_ring;
  logic         clk_scan;
  logic         rst_core_n;
  logic         rst_ring_n;
  logic         ring_in_valid;
  logic [48:0]  ring_in_data;
  wire  [3:0]   east_valid;
  wire  [263:0] east_block;
  wire  [23:0]  east_client;
  wire          ring_out_valid;
  wire  [48:0]  ring_out_data;
  wire  [15:0]  scan_out;

  stonecrop_fts dut (
    .clk_eth          (clk_eth),
    .clk_otn          (clk_otn),
    .rst_core_n       (rst_core_n),
    .west_valid       (1'b0),
    .west_round_start (1'b0),
    .west_block       (264'd0),
    .west_slot        (24'd0),
    .west_stamp       (64'd0),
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
    .scan_in          (16'd0),
    .scan_out         (scan_out)
  );

  // clocks, with phases that keep their edges apart
  initial begin
    clk_eth = 1'b0;
    clk_otn = 1'b0;
    clk_ring = 1'b0;
    clk_scan = 1'b0;
    fork
      forever begin
        #0.470 clk_eth = 1'b1;
        #0.471 clk_eth = 1'b0;
      end
      begin
        #0.13;
        forever #0.5 clk_otn = ~clk_otn;
      end
      begin
        #0.21;
        forever #2.5 clk_ring = ~clk_ring;
      end
      begin
        #0.37;
        forever #5.0 clk_scan = ~clk_scan;
      end
    join
  end

  logic checking;
  int   errors;
  int   words;
  realtime east_known_at;
  realtime ring_known_at;

  task automatic report(input string what);
    errors++;
    if (errors <= 10) begin
      $display("%t: %0s", $realtime, what);
    end
  endtask

  // core outputs, sampled mid-cycle of the Ethernet clock that the core runs on after reset
  always @(negedge clk_eth) begin
    if ($isunknown(east_valid)) begin
      east_known_at = 0;
    end else if (east_known_at == 0) begin
      east_known_at = $realtime;
    end
    if (checking) begin
      if ($isunknown(east_valid)) begin
        report($sformatf("east_valid %b", east_valid));
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (east_valid[lane] === 1'b0 && (east_block[66*lane +: 66] !== 66'd0 || east_client[6*lane +: 6] !== 6'd0)) begin
          report($sformatf("lane %0d without a block: east_block %h east_client %b", lane,
                           east_block[66*lane +: 66], east_client[6*lane +: 6]));
        end
      end
    end
  end

  // ring outputs
  always @(negedge clk_ring) begin
    if ($isunknown(ring_out_valid)) begin
      ring_known_at = 0;
    end else if (ring_known_at == 0) begin
      ring_known_at = $realtime;
    end
    if (checking) begin
      if ($isunknown(ring_out_valid)) begin
        report($sformatf("ring_out_valid %b", ring_out_valid));
      end else if (ring_out_valid) begin
        words++;
        $display("%t: ring word op %0d hop %0d address %h data %h status %0d", $realtime, ring_out_data[1:0],
                 ring_out_data[5:2], ring_out_data[14:6], ring_out_data[46:15], ring_out_data[48:47]);
        if ($isunknown(ring_out_data)) begin
          report($sformatf("ring_out_data %b", ring_out_data));
        end
      end
    end
  end

  task automatic send(input logic [1:0] op, input logic [3:0] hop, input logic [8:0] address);
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_data = {2'd0, 32'd0, address, hop, op};
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 10);
    checking = 1'b0;
    errors = 0;
    words = 0;
    east_known_at = 0;
    ring_known_at = 0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;

    // both resets from power-up for the least width that the specification allows
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #(RESET_WIDTH);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    checking = 1'b1;
    $display("%t: resets released after %0.1f ns", $realtime, RESET_WIDTH);

    // every word gives exactly one word out: passed on, a reply or BUSY
    repeat (8) @(negedge clk_ring);
    send(2'd1, 4'd2, 9'h003);
    send(2'd1, 4'd0, 9'h000);
    send(2'd1, 4'd0, 9'h001);
    send(2'd1, 4'd0, 9'h003);
    send(2'd3, 4'd0, 9'h000);
    send(2'd1, 4'd0, 9'h00F);

    repeat (RUN_RING_CYCLES) @(negedge clk_ring);
    $display("east_valid known from %0.3f ns, ring_out_valid from %0.3f ns", east_known_at, ring_known_at);
    if (words != WORDS) begin
      report($sformatf("%0d ring words out for %0d in", words, WORDS));
    end
    if (errors != 0) begin
      $display("FOUR-STATE FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("FOUR-STATE PASS");
    $finish(0);
  end

endmodule
