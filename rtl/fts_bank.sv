module fts_bank (
  input  logic         clk,
  input  logic [6:0]   write_address,
  input  logic [127:0] write_entry,
  input  logic         read_enable,
  input  logic [6:0]   read_address,
  output logic [127:0] read_entry
);

  // every cycle writes its entry, valid or not, so no stale row survives a dwell
  fts_sram_128x64 payload_ram (
    .clk           (clk),
    .write_enable  (1'b1),
    .write_address (write_address),
    .write_data    (write_entry[63:0]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_entry[63:0])
  );

  fts_sram_128x64 metadata_ram (
    .clk           (clk),
    .write_enable  (1'b1),
    .write_address (write_address),
    .write_data    (write_entry[127:64]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_entry[127:64])
  );

endmodule
