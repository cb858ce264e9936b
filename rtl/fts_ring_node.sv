module fts_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_up,
  input  logic        fifo_up,
  input  logic        ring_in_valid,
  input  logic [48:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [48:0] ring_out_data,
  output logic        request_valid,
  input  logic        request_ready,
  output logic [42:0] request_data,
  input  logic        reply_valid,
  output logic        reply_ready,
  input  logic [44:0] reply_data
);

  localparam logic [1:0] OP_REPLY = 2'd2;
  localparam logic [1:0] STATUS_BUSY = 2'd1;
  localparam logic [1:0] STATUS_RESET_ERROR = 2'd3;

  logic [1:0]  in_op;
  logic [3:0]  in_hop;
  logic [8:0]  in_address;
  logic [31:0] in_data;
  logic        in_access;
  logic        in_own;
  logic        accept;
  logic        busy;
  logic        pass;
  logic        slot_free;
  logic [48:0] pass_word;
  logic [48:0] busy_word;
  logic [48:0] error_word;
  logic [48:0] reply_word;
  logic        head_valid;
  logic        head_reset_error;
  logic        head_ready;
  logic        send_error;
  logic        send_reply;
  logic        retire;
  logic        out_valid_next;
  logic        node_up;
  logic [48:0] out_data_next;

  // accesses in arrival order until their reply has left
  logic [1:0]  record_op [4];
  logic [8:0]  record_address [4];
  logic [3:0]  record_valid;
  logic [3:0]  record_reset_error;
  logic [1:0]  head;
  logic [1:0]  tail;

  // incoming word
  assign in_op = ring_in_data[1:0];
  assign in_hop = ring_in_data[5:2];
  assign in_address = ring_in_data[14:6];
  assign in_data = ring_in_data[46:15];
  assign in_access = ring_in_valid & ~in_op[1];
  assign in_own = in_access & (in_hop == 4'd0);

  // The tail entry is still in use only when four accesses are outstanding. An access that finds
  // all four held is still taken when the oldest answer can leave in its word, because a master that
  // sends only accesses would otherwise never see a reply.
  assign node_up = rst_n & fifo_up & core_up;
  assign head_valid = record_valid[head];
  assign head_reset_error = record_reset_error[head];
  assign head_ready = head_valid & (head_reset_error | (fifo_up & reply_valid));
  assign accept = in_own & node_up & request_ready & (~record_valid[tail] | head_ready);
  assign busy = in_own & ~accept;
  assign pass = ring_in_valid & ~in_own;
  assign slot_free = ~ring_in_valid | accept;

  assign request_valid = accept;
  assign request_data = {in_op, in_address, in_data};

  // replies at a free word, oldest access first
  assign send_error = rst_n & slot_free & head_valid & head_reset_error;
  assign reply_ready = rst_n & fifo_up & slot_free & head_valid & ~head_reset_error;
  assign send_reply = reply_ready & reply_valid;
  assign retire = send_error | send_reply;

  // outgoing word
  assign pass_word = in_access ? {ring_in_data[48:6], in_hop - 4'd1, in_op} : ring_in_data;
  assign busy_word = {STATUS_BUSY, in_data, in_address, 2'b00, in_op, OP_REPLY};
  assign error_word = {STATUS_RESET_ERROR, 32'd0, record_address[head], 2'b00, record_op[head], OP_REPLY};
  assign reply_word = {reply_data[44:43], reply_data[31:0], reply_data[40:32], 2'b00, reply_data[42:41], OP_REPLY};

  always_comb begin
    out_valid_next = 1'b1;
    if (pass) begin
      out_data_next = pass_word;
    end else if (busy) begin
      out_data_next = busy_word;
    end else if (send_error) begin
      out_data_next = error_word;
    end else if (send_reply) begin
      out_data_next = reply_word;
    end else begin
      out_valid_next = 1'b0;
      out_data_next = '0;
    end
  end

  // no reset here, because words must keep passing and accesses must still be
  // answered BUSY while the node is in reset. The record terms are held off by
  // rst_n, so the output is defined from the first edge.
  always_ff @(posedge clk) begin
    ring_out_valid <= out_valid_next;
    ring_out_data <= out_data_next;
  end

  // records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
    end else begin
      head <= head + 2'(retire);
      tail <= tail + 2'(accept);
    end
  end

  // an access still recorded when the core is seen in reset lost its request
  // or its reply with the fifos, so it is marked for RESET_ERROR
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (!rst_n) begin
        record_valid[entry] <= 1'b0;
        record_reset_error[entry] <= 1'b0;
      end else if (accept && tail == 2'(entry)) begin
        record_valid[entry] <= 1'b1;
        record_reset_error[entry] <= 1'b0;
      end else if (retire && head == 2'(entry)) begin
        record_valid[entry] <= 1'b0;
        record_reset_error[entry] <= 1'b0;
      end else begin
        record_reset_error[entry] <= record_reset_error[entry] | (record_valid[entry] & ~core_up);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (!rst_n) begin
        record_op[entry] <= '0;
        record_address[entry] <= '0;
      end else if (accept && tail == 2'(entry)) begin
        record_op[entry] <= in_op;
        record_address[entry] <= in_address;
      end
    end
  end

endmodule
