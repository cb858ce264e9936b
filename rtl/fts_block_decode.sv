module fts_block_decode (
  input  logic [65:0] block,
  output logic        data,
  output logic        control,
  output logic        start,
  output logic        terminate,
  output logic [2:0]  terminate_bytes,
  output logic        idle,
  output logic        tag_high,
  output logic        event_high,
  output logic        tag_low,
  output logic        event_low
);

  logic [7:0] byte_value [8];
  logic       code_zero;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      byte_value[j] = block[8*j+2 +: 8];
    end
  end

  assign data = (block[1:0] == 2'd1);
  assign control = (block[1:0] == 2'd2);
  assign start = control & (byte_value[0] == 8'h78);

  // terminate types /T0/ to /T7/
  always_comb begin
    terminate = control;
    terminate_bytes = 3'd0;
    case (byte_value[0])
      8'h87: terminate_bytes = 3'd0;
      8'h99: terminate_bytes = 3'd1;
      8'hAA: terminate_bytes = 3'd2;
      8'hB4: terminate_bytes = 3'd3;
      8'hCC: terminate_bytes = 3'd4;
      8'hD2: terminate_bytes = 3'd5;
      8'hE1: terminate_bytes = 3'd6;
      8'hFF: terminate_bytes = 3'd7;
      default: terminate = 1'b0;
    endcase
  end

  assign code_zero = (block[65:10] == 56'd0);
  assign idle = control & (byte_value[0] == 8'h1E) & code_zero;

  // tag and ethertype at bytes 4 and 5 (or 0 and 1), message type in the low nibble two bytes later
  assign tag_high = ({byte_value[4], byte_value[5]} == 16'h8100) | ({byte_value[4], byte_value[5]} == 16'h88A8);
  assign event_high = ({byte_value[4], byte_value[5]} == 16'h88F7) & (byte_value[6][3:2] == 2'd0);
  assign tag_low = ({byte_value[0], byte_value[1]} == 16'h8100) | ({byte_value[0], byte_value[1]} == 16'h88A8);
  assign event_low = ({byte_value[0], byte_value[1]} == 16'h88F7) & (byte_value[2][3:2] == 2'd0);

endmodule
