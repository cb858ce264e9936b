module fts_crc_shift #(
  parameter int SHIFT = 64
) (
  input  logic [31:0] state,
  output logic [31:0] shifted
);

  localparam logic [31:0] POLY = 32'hEDB88320;

  // image of each state bit after SHIFT zero bits of the reflected crc-32; a negative SHIFT steps back
  function automatic logic [31:0][31:0] columns();
    logic [31:0][31:0] result;
    logic [31:0] value;
    for (int column = 0; column < 32; column++) begin
      value = 32'd1 << column;
      for (int n = 0; n < SHIFT; n++) begin
        value = {1'b0, value[31:1]} ^ (value[0] ? POLY : 32'd0);
      end
      for (int n = 0; n < -SHIFT; n++) begin
        value = {value[30:0] ^ (value[31] ? POLY[30:0] : 31'd0), value[31]};
      end
      result[column] = value;
    end
    return result;
  endfunction

  localparam logic [31:0][31:0] COLUMN = columns();

  always_comb begin
    shifted = '0;
    for (int i = 0; i < 32; i++) begin
      for (int j = 0; j < 32; j++) begin
        shifted[i] = shifted[i] ^ (state[j] & COLUMN[j][i]);
      end
    end
  end

endmodule
