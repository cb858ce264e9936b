module fts_lookahead_line (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         next_short_stay,
  input  logic [4:0]   next_write_index,
  input  logic [4:0]   entry_index,
  input  logic [3:0]   entry_valid,
  input  logic [263:0] entry_block,
  input  logic [23:0]  entry_client,
  input  logic [3:0]   patch_valid,
  input  logic [19:0]  patch_index,
  input  logic [7:0]   patch_lane,
  input  logic [191:0] patch_mask,
  output logic [3:0]   exit_valid,
  output logic [263:0] exit_block,
  output logic [23:0]  exit_client
);

  localparam int ROWS = 26;

  // packed storage, so that no memory is inferred around the row selects
  logic [ROWS-1:0][3:0]       slot_valid;
  logic [ROWS-1:0][3:0][47:0] slot_high;
  logic [ROWS-1:0][3:0][17:0] slot_low;
  logic [ROWS-1:0][3:0][5:0]  slot_client;
  logic [ROWS-1:0]            row_write;
  logic [ROWS-1:0][3:0][3:0]  slot_hit;
  logic [ROWS-1:0][3:0][47:0] slot_mask;
  logic [4:0]                 exit_index;
  logic [ROWS-1:0]            exit_row;
  logic [3:0][3:0]            exit_hit;
  logic [3:0][47:0]           exit_mask;

  // one source select per slot, shared by its 48 mask bits
  // A slot takes at most one write-back in a cycle, because it is the previous block of only one
  // client and only the first lane of that client in a row writes back.
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      row_write[row] = (entry_index == 5'(row));
      for (int lane = 0; lane < 4; lane++) begin
        for (int source = 0; source < 4; source++) begin
          slot_hit[row][lane][source] = patch_valid[source] & (patch_index[5*source +: 5] == 5'(row)) & (patch_lane[2*source +: 2] == 2'(lane));
        end
        slot_mask[row][lane] = '0;
        for (int source = 0; source < 4; source++) begin
          slot_mask[row][lane] = slot_mask[row][lane] | ({48{slot_hit[row][lane][source]}} & patch_mask[48*source +: 48]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      for (int row = 0; row < ROWS; row++) begin
        if (row_write[row]) begin
          slot_valid[row] <= entry_valid;
        end
      end
    end
  end

  // The row written now came out of la4 one cycle ago, so write-backs aimed at it are merged here.
  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS; row++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (row_write[row]) begin
          slot_high[row][lane] <= entry_block[66*lane+18 +: 48] ^ slot_mask[row][lane];
          slot_low[row][lane] <= entry_block[66*lane +: 18];
          slot_client[row][lane] <= entry_client[6*lane +: 6];
        end else begin
          slot_high[row][lane] <= slot_high[row][lane] ^ slot_mask[row][lane];
        end
      end
    end
  end

  // exit row
  // At D = 1 a row stays 16 cycles, so it leaves ten rows ahead of the la4 row. Otherwise it stays
  // 26 cycles and leaves from the row that la4 overwrites one cycle later. The row is decoded a cycle
  // ahead from the values that the la4 index and the stay flag take next, so the wide exit select
  // starts at a register.
  logic [4:0] next_exit_index;

  always_comb begin
    next_exit_index = next_write_index;
    if (next_short_stay) begin
      next_exit_index = (next_write_index >= 5'd16) ? next_write_index - 5'd16 : next_write_index + 5'd10;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exit_index <= 5'd10;
    end else begin
      exit_index <= next_exit_index;
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS; row++) begin
      if (!rst_n) begin
        exit_row[row] <= (row == 10);
      end else begin
        exit_row[row] <= (next_exit_index == 5'(row));
      end
    end
  end

  // masks of this cycle for the leaving row are applied on the way out
  always_comb begin
    exit_valid = '0;
    exit_block = '0;
    exit_client = '0;
    for (int lane = 0; lane < 4; lane++) begin
      exit_mask[lane] = '0;
      for (int source = 0; source < 4; source++) begin
        exit_hit[lane][source] = patch_valid[source] & (patch_index[5*source +: 5] == exit_index) & (patch_lane[2*source +: 2] == 2'(lane));
        exit_mask[lane] = exit_mask[lane] | ({48{exit_hit[lane][source]}} & patch_mask[48*source +: 48]);
      end
      for (int row = 0; row < ROWS; row++) begin
        exit_valid[lane] = exit_valid[lane] | (exit_row[row] & slot_valid[row][lane]);
        exit_block[66*lane+18 +: 48] = exit_block[66*lane+18 +: 48] | ({48{exit_row[row]}} & slot_high[row][lane]);
        exit_block[66*lane +: 18] = exit_block[66*lane +: 18] | ({18{exit_row[row]}} & slot_low[row][lane]);
        exit_client[6*lane +: 6] = exit_client[6*lane +: 6] | ({6{exit_row[row]}} & slot_client[row][lane]);
      end
      exit_block[66*lane+18 +: 48] = exit_block[66*lane+18 +: 48] ^ exit_mask[lane];
    end
  end

endmodule
