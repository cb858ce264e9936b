module fts_crc_field (
  input  logic [95:0] difference,
  output logic [31:0] residue
);

  localparam logic [31:0] POLY = 32'hEDB88320;

  // Bits 47:0 are bytes 2 to 7 of block A and bits 95:48 bytes 0 to 5 of block B, the block that
  // follows A. The column of a bit is the crc-32 state at the end of B from that bit alone.
  function automatic logic [95:0][31:0] columns();
    logic [95:0][31:0] result;
    logic [31:0] value;
    int position;
    for (int column = 0; column < 96; column++) begin
      position = column + 16;
      value = POLY;
      for (int n = position + 1; n < 128; n++) begin
        value = {1'b0, value[31:1]} ^ (value[0] ? POLY : 32'd0);
      end
      result[column] = value;
    end
    return result;
  endfunction

  localparam logic [95:0][31:0] COLUMN = columns();

  always_comb begin
    residue = '0;
    for (int i = 0; i < 32; i++) begin
      for (int j = 0; j < 96; j++) begin
        residue[i] = residue[i] ^ (difference[j] & COLUMN[j][i]);
      end
    end
  end

endmodule
