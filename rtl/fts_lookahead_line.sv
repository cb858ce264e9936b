module fts_lookahead_line (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         short_stay,
  input  logic [3:0]   entry_valid,
  input  logic [263:0] entry_block,
  input  logic [23:0]  entry_client,
  input  logic [3:0]   patch_valid,
  input  logic [19:0]  patch_place,
  input  logic [7:0]   patch_lane,
  input  logic [191:0] patch_mask,
  output logic [3:0]   exit_valid,
  output logic [263:0] exit_block,
  output logic [23:0]  exit_client
);

  // A row moves one place a cycle and leaves before it would reach place 25. A write-back names the place of its
  // target, and place 25 stands for the row that enters the line in this cycle.
  localparam int PLACES = 25;
  localparam int ENTRY_PLACE = 25;
  localparam int SHORT_EXIT = 14;
  localparam int LONG_EXIT = 24;

  logic [PLACES-1:0][3:0]       slot_valid;
  logic [PLACES-1:0][3:0][47:0] slot_high;
  logic [PLACES-1:0][3:0][17:0] slot_low;
  logic [PLACES-1:0][3:0][5:0]  slot_client;
  logic [PLACES:0][3:0][47:0]   place_mask;

  // one source select per slot, shared by its 48 mask bits
  // A slot takes at most one write-back in a cycle, because it is the previous block of only one
  // client and only the first lane of that client in a row writes back.
  always_comb begin
    for (int place = 0; place <= ENTRY_PLACE; place++) begin
      for (int lane = 0; lane < 4; lane++) begin
        place_mask[place][lane] = '0;
        for (int source = 0; source < 4; source++) begin
          if (patch_valid[source] && patch_place[5*source +: 5] == 5'(place) && patch_lane[2*source +: 2] == 2'(lane)) begin
            place_mask[place][lane] = place_mask[place][lane] | patch_mask[48*source +: 48];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid[0] <= entry_valid;
      for (int place = 1; place < PLACES; place++) begin
        slot_valid[place] <= slot_valid[place-1];
      end
    end
  end

  // The entering row came out of la4 one cycle ago, so write-backs aimed at its index are merged here.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      slot_high[0][lane] <= entry_block[66*lane+18 +: 48] ^ place_mask[ENTRY_PLACE][lane];
      slot_low[0][lane] <= entry_block[66*lane +: 18];
      slot_client[0][lane] <= entry_client[6*lane +: 6];
      for (int place = 1; place < PLACES; place++) begin
        slot_high[place][lane] <= slot_high[place-1][lane] ^ place_mask[place-1][lane];
        slot_low[place][lane] <= slot_low[place-1][lane];
        slot_client[place][lane] <= slot_client[place-1][lane];
      end
    end
  end

  // exit place, with the masks of this cycle for the leaving row applied on the way out
  // At D = 1 a row stays 16 cycles and leaves from place 14, otherwise it stays 26 cycles and leaves from place
  // 24. The stay flag is the release path's register, as the dwell changes only while drained.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (short_stay) begin
        exit_valid[lane] = slot_valid[SHORT_EXIT][lane];
        exit_block[66*lane+18 +: 48] = slot_high[SHORT_EXIT][lane] ^ place_mask[SHORT_EXIT][lane];
        exit_block[66*lane +: 18] = slot_low[SHORT_EXIT][lane];
        exit_client[6*lane +: 6] = slot_client[SHORT_EXIT][lane];
      end else begin
        exit_valid[lane] = slot_valid[LONG_EXIT][lane];
        exit_block[66*lane+18 +: 48] = slot_high[LONG_EXIT][lane] ^ place_mask[LONG_EXIT][lane];
        exit_block[66*lane +: 18] = slot_low[LONG_EXIT][lane];
        exit_client[6*lane +: 6] = slot_client[LONG_EXIT][lane];
      end
    end
  end

endmodule
