module fts_ptp_lane (
  input  logic        clk,
  input  logic [55:0] row_stamp,
  input  logic        la2_patch,
  input  logic [1:0]  la2_version,
  input  logic [65:0] la2_block,
  input  logic [55:0] la2_stamp_base,
  input  logic [47:0] la2_previous_bytes,
  input  logic [55:0] la2_client_residence,
  output logic [55:0] la2_residence,
  output logic [31:0] la3_field_residue,
  input  logic [2:0]  la3_terminate_bytes,
  input  logic [31:0] la3_residue_in,
  input  logic        la4_patch,
  input  logic        la4_frame_end,
  input  logic        la4_same_previous,
  input  logic        la4_previous_live,
  input  logic [2:0]  la4_terminate_bytes,
  input  logic [31:0] la4_residue,
  input  logic        la4_residue_valid,
  output logic        la4_previous_patch,
  output logic [47:0] la4_previous_mask,
  output logic [65:0] line_block,
  output logic        line_previous_patch,
  output logic [47:0] line_previous_mask
);

  logic [63:0] field;
  logic [63:0] field_new;
  logic [63:0] residence_wide;
  logic [7:0]  previous_byte [6];
  logic [7:0]  block_byte [8];
  logic [7:0]  previous_new [6];
  logic [7:0]  block_new [8];
  logic        take_low;
  logic        take_high;
  logic [7:0]  block_out [6];
  logic [95:0] difference;
  logic [65:0] la3_block;
  logic [95:0] la3_difference;
  logic [65:0] la4_block_held;
  logic [47:0] la4_field_mask;
  logic [31:0] early_back;
  logic [31:0] early_8;
  logic [31:0] early_16;
  logic [31:0] early_first;
  logic [31:0] early_word;
  logic [47:0] early_mask;
  logic [47:0] la4_early_mask;
  logic [31:0] word_back;
  logic [31:0] word_entry;
  logic [31:0] word_8;
  logic [31:0] word_16;
  logic [31:0] word_first;
  logic [31:0] word;
  logic [31:0] line_word;
  logic [2:0]  line_terminate_bytes;
  logic        line_terminate_fcs;
  logic        line_patch;
  logic [47:0] line_field_mask;
  logic [65:0] line_block_held;
  logic [55:0] terminate_mask;
  logic [47:0] previous_fcs_mask;
  logic        previous_fcs;
  logic        fcs_late;
  logic        line_terminate_late;

  // residence of a start block, row stamp + (offset - stored)
  fts_prefix_adder #(
    .WIDTH (56)
  ) residence_adder (
    .a        (row_stamp),
    .b        (la2_stamp_base),
    .carry_in (1'b0),
    .sum      (la2_residence)
  );

  // correctionField of block b, high bytes from block a
  always_comb begin
    for (int j = 0; j < 6; j++) begin
      previous_byte[j] = la2_previous_bytes[8*j +: 8];
    end
    for (int j = 0; j < 8; j++) begin
      block_byte[j] = la2_block[8*j+2 +: 8];
    end
    if (la2_version == 2'd1) begin
      field = {previous_byte[0], previous_byte[1], previous_byte[2], previous_byte[3], previous_byte[4], previous_byte[5], block_byte[0], block_byte[1]};
    end else begin
      field = {previous_byte[4], previous_byte[5], block_byte[0], block_byte[1], block_byte[2], block_byte[3], block_byte[4], block_byte[5]};
    end
  end

  assign residence_wide = {{8{la2_client_residence[55]}}, la2_client_residence};
  fts_prefix_adder #(
    .WIDTH (64)
  ) field_adder (
    .a        (field),
    .b        (residence_wide),
    .carry_in (1'b0),
    .sum      (field_new)
  );

  // new bytes of a and b in block order
  // The byte selects come from the registered patch flag and version alone, so each new byte of b
  // is one select after the sum.
  assign take_low = la2_patch & (la2_version == 2'd1);
  assign take_high = la2_patch & (la2_version != 2'd1);

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      previous_new[j] = previous_byte[j];
    end
    for (int j = 0; j < 8; j++) begin
      block_new[j] = block_byte[j];
    end
    if (la2_version == 2'd1) begin
      for (int j = 0; j < 6; j++) begin
        previous_new[j] = field_new[63-8*j -: 8];
      end
      block_new[0] = field_new[15:8];
      block_new[1] = field_new[7:0];
    end else begin
      previous_new[4] = field_new[63:56];
      previous_new[5] = field_new[55:48];
      for (int j = 0; j < 6; j++) begin
        block_new[j] = field_new[47-8*j -: 8];
      end
    end
    for (int j = 0; j < 6; j++) begin
      difference[8*j +: 8] = la2_patch ? (previous_new[j] ^ previous_byte[j]) : 8'd0;
      difference[48+8*j +: 8] = la2_patch ? (block_new[j] ^ block_byte[j]) : 8'd0;
    end
    for (int j = 0; j < 6; j++) begin
      block_out[j] = take_high ? field_new[47-8*j -: 8] : block_byte[j];
    end
    block_out[0] = take_low ? field_new[15:8] : block_out[0];
    block_out[1] = take_low ? field_new[7:0] : block_out[1];
  end

  // Data registers carry no reset because the stage flags that use them do.
  always_ff @(posedge clk) begin
    la3_block[1:0] <= la2_block[1:0];
    for (int j = 0; j < 6; j++) begin
      la3_block[8*j+2 +: 8] <= block_out[j];
    end
    la3_block[65:50] <= la2_block[65:50];
    la3_difference <= difference;
  end

  // residue of the field change at the end of block b
  fts_crc_field field_residue (
    .difference (la3_difference),
    .residue    (la3_field_residue)
  );

  always_ff @(posedge clk) begin
    la4_block_held <= la3_block;
    la4_field_mask <= la3_difference[47:0];
  end

  // fcs change: residue advanced by 8k - 32 bits, built as x^-32, x^8 and x^16 steps
  // A write-back into an earlier row comes only from a lane that starts its client in the row,
  // whose residue is the fetched one. Its fcs mask is formed in la3 so that the write-back leaves
  // la4 straight from registers and can still reach the row that is leaving.
  fts_crc_shift #(
    .SHIFT (-32)
  ) early_shift_back (
    .state   (la3_residue_in),
    .shifted (early_back)
  );

  fts_crc_shift #(
    .SHIFT (8)
  ) early_shift_8 (
    .state   (early_back),
    .shifted (early_8)
  );

  assign early_first = la3_terminate_bytes[0] ? early_8 : early_back;

  fts_crc_shift #(
    .SHIFT (16)
  ) early_shift_16 (
    .state   (early_first),
    .shifted (early_16)
  );

  assign early_word = la3_terminate_bytes[1] ? early_16 : early_first;

  always_comb begin
    early_mask = '0;
    for (int f = 0; f < 4; f++) begin
      for (int b = 4; b < 8; b++) begin
        if (int'(la3_terminate_bytes) + 4 + f == b) begin
          early_mask[8*(b-2) +: 8] = early_word[8*f +: 8];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    la4_early_mask <= early_mask;
  end

  assign previous_fcs = la4_frame_end & la4_residue_valid & (la4_terminate_bytes < 3'd4);
  assign fcs_late = previous_fcs & !la4_same_previous & !la4_previous_live;
  assign la4_previous_patch = la4_patch | previous_fcs;
  assign la4_previous_mask = la4_patch ? la4_field_mask : la4_early_mask;

  // residue of this lane after the chain of its row, for the own block and a previous lane of the row
  fts_crc_shift #(
    .SHIFT (-32)
  ) shift_back (
    .state   (la4_residue),
    .shifted (word_back)
  );

  assign word_entry = la4_terminate_bytes[2] ? la4_residue : word_back;

  fts_crc_shift #(
    .SHIFT (8)
  ) shift_8 (
    .state   (word_entry),
    .shifted (word_8)
  );

  assign word_first = la4_terminate_bytes[0] ? word_8 : word_entry;

  fts_crc_shift #(
    .SHIFT (16)
  ) shift_16 (
    .state   (word_first),
    .shifted (word_16)
  );

  assign word = la4_terminate_bytes[1] ? word_16 : word_first;

  // first line cycle: masks placed and applied before the row enters the line
  always_ff @(posedge clk) begin
    line_word <= word;
    line_terminate_bytes <= la4_terminate_bytes;
    line_terminate_fcs <= la4_frame_end & la4_residue_valid;
    line_terminate_late <= fcs_late;
    line_previous_patch <= la4_same_previous & (la4_patch | previous_fcs);
    line_patch <= la4_patch;
    line_field_mask <= la4_field_mask;
    line_block_held <= la4_block_held;
  end

  // fcs byte f lies in t at byte k - 3 + f, or in p at byte k + 4 + f when the first is below 1
  always_comb begin
    terminate_mask = '0;
    previous_fcs_mask = '0;
    for (int f = 0; f < 4; f++) begin
      for (int b = 1; b < 8; b++) begin
        if (int'(line_terminate_bytes) - 3 + f == b) begin
          terminate_mask[8*(b-1) +: 8] = line_word[8*f +: 8];
        end
      end
      for (int b = 4; b < 8; b++) begin
        if (int'(line_terminate_bytes) + 4 + f == b) begin
          previous_fcs_mask[8*(b-2) +: 8] = line_word[8*f +: 8];
        end
      end
    end
  end

  // A terminate block whose fcs bytes in p can no longer be written leaves as an error block
  // (type 0x1E, every control code 0x1E), so that the frame ends in error.
  always_comb begin
    line_block = line_block_held;
    if (line_terminate_fcs) begin
      line_block = line_block_held ^ {terminate_mask, 10'd0};
    end
    if (line_terminate_late) begin
      line_block = {{8{7'h1E}}, 8'h1E, 2'd2};
    end
  end
  assign line_previous_mask = line_patch ? line_field_mask : previous_fcs_mask;

endmodule
