module fts_async_fifo #(
  parameter int WIDTH = 43,
  parameter int DEPTH = 4
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int INDEX = $clog2(DEPTH);
  localparam int POINTER = INDEX + 1;

  logic [WIDTH-1:0]   storage [DEPTH];
  logic [POINTER-1:0] write_binary;
  logic [POINTER-1:0] write_binary_next;
  logic [POINTER-1:0] write_gray;
  logic [POINTER-1:0] read_binary;
  logic [POINTER-1:0] read_binary_next;
  logic [POINTER-1:0] read_gray;
  logic [POINTER-1:0] read_gray_in_write;
  logic [POINTER-1:0] write_gray_in_read;
  logic [POINTER-1:0] full_gray;
  logic               write_fire;
  logic               read_fire;

  // pointer crossings, one synchronizer per gray bit
  for (genvar bit_index = 0; bit_index < POINTER; bit_index++) begin : pointer_sync_gen

    fts_sync_bit read_pointer_sync (
      .clk (write_clk),
      .d   (read_gray[bit_index]),
      .q   (read_gray_in_write[bit_index])
    );

    fts_sync_bit write_pointer_sync (
      .clk (read_clk),
      .d   (write_gray[bit_index]),
      .q   (write_gray_in_read[bit_index])
    );

  end

  // write side
  assign full_gray = {~read_gray_in_write[POINTER-1:POINTER-2], read_gray_in_write[POINTER-3:0]};
  assign write_ready = write_rst_n & (write_gray != full_gray);
  assign write_fire = write_valid & write_ready;
  assign write_binary_next = write_binary + POINTER'(write_fire);

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // no reset on the storage, because the read side can still take entries for
  // a cycle or two after the write side has entered reset
  always_ff @(posedge write_clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (write_fire && write_binary[INDEX-1:0] == INDEX'(entry)) begin
        storage[entry] <= write_data;
      end
    end
  end

  // read side
  assign read_valid = read_rst_n & (read_gray != write_gray_in_read);
  assign read_fire = read_valid & read_ready;
  assign read_binary_next = read_binary + POINTER'(read_fire);
  assign read_data = storage[read_binary[INDEX-1:0]];

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule
