module stonecrop_fts #(
  parameter int CLIENTS = 20
) (
  input  logic         clk_eth,
  input  logic         clk_otn,
  input  logic         rst_core_n,
  input  logic         west_valid,
  input  logic         west_round_start,
  input  logic [263:0] west_block,
  input  logic [23:0]  west_slot,
  input  logic [63:0]  west_stamp,
  output logic [3:0]   east_valid,
  output logic [263:0] east_block,
  output logic [23:0]  east_client,
  input  logic         clk_ring,
  input  logic         rst_ring_n,
  input  logic         ring_in_valid,
  input  logic [48:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [48:0]  ring_out_data,
  input  logic         clk_scan,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // clock roots
  logic clk_core;
  logic clk_ring_root;
  logic mode;

  fts_clock_mux core_clock_mux (
    .clk_eth     (clk_eth),
    .clk_otn     (clk_otn),
    .clk_scan    (clk_scan),
    .scan_mode   (scan_mode),
    .rst_n_async (rst_core_n),
    .select_otn  (mode),
    .clk_out     (clk_core)
  );

  fts_clock_mux_static ring_clock_mux (
    .clk_ring  (clk_ring),
    .clk_scan  (clk_scan),
    .scan_mode (scan_mode),
    .clk_out   (clk_ring_root)
  );

  // resets
  logic core_rst_n;
  logic ring_rst_n;
  logic core_up_in_ring;
  logic ring_up_in_core;
  logic core_fifo_rst_n;
  logic ring_fifo_rst_n;

  fts_sync_reset core_reset_sync (
    .clk         (clk_core),
    .rst_n_async (rst_core_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_rst_n)
  );

  fts_sync_reset ring_reset_sync (
    .clk         (clk_ring_root),
    .rst_n_async (rst_ring_n),
    .scan_mode   (scan_mode),
    .rst_n       (ring_rst_n)
  );

  // each reset reaches the other domain as a level, so either one clears both halves of both fifos
  fts_sync_bit core_reset_to_ring (
    .clk (clk_ring_root),
    .d   (core_rst_n),
    .q   (core_up_in_ring)
  );

  fts_sync_bit ring_reset_to_core (
    .clk (clk_core),
    .d   (ring_rst_n),
    .q   (ring_up_in_core)
  );

  assign core_fifo_rst_n = core_rst_n & ring_up_in_core;
  assign ring_fifo_rst_n = ring_rst_n & core_up_in_ring;

  // ring node and crossings
  logic        ring_request_valid;
  logic        ring_request_ready;
  logic [42:0] ring_request_data;
  logic        ring_reply_valid;
  logic        ring_reply_ready;
  logic [44:0] ring_reply_data;
  logic        core_request_valid;
  logic        core_request_ready;
  logic [42:0] core_request_data;
  logic        core_reply_valid;
  logic        core_reply_ready;
  logic [44:0] core_reply_data;

  fts_ring_node ring_node (
    .clk            (clk_ring_root),
    .rst_n          (ring_rst_n),
    .core_up        (core_up_in_ring),
    .fifo_up        (ring_fifo_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .request_valid  (ring_request_valid),
    .request_ready  (ring_request_ready),
    .request_data   (ring_request_data),
    .reply_valid    (ring_reply_valid),
    .reply_ready    (ring_reply_ready),
    .reply_data     (ring_reply_data)
  );

  fts_async_fifo #(
    .WIDTH (43)
  ) request_fifo (
    .write_clk   (clk_ring_root),
    .write_rst_n (ring_fifo_rst_n),
    .write_valid (ring_request_valid),
    .write_ready (ring_request_ready),
    .write_data  (ring_request_data),
    .read_clk    (clk_core),
    .read_rst_n  (core_fifo_rst_n),
    .read_valid  (core_request_valid),
    .read_ready  (core_request_ready),
    .read_data   (core_request_data)
  );

  fts_async_fifo #(
    .WIDTH (45)
  ) reply_fifo (
    .write_clk   (clk_core),
    .write_rst_n (core_fifo_rst_n),
    .write_valid (core_reply_valid),
    .write_ready (core_reply_ready),
    .write_data  (core_reply_data),
    .read_clk    (clk_ring_root),
    .read_rst_n  (ring_fifo_rst_n),
    .read_valid  (ring_reply_valid),
    .read_ready  (ring_reply_ready),
    .read_data   (ring_reply_data)
  );

  // registers and calendars
  logic           enable;
  logic [3:0]     dwell;
  logic [1279:0]  correction_eth;
  logic [1279:0]  correction_otn;
  logic           drained;
  logic [2:0]     slot_error_count;
  logic [2:0]     dropped_count;
  logic [2:0]     late_patch_count;
  logic           calendar_write;
  logic           calendar_write_select;
  logic [5:0]     calendar_write_slot;
  logic [5:0]     calendar_write_value;
  logic           calendar_write_refused;
  logic           swap_request;
  logic           swap_refused;
  logic [2:0]     swap_status;
  logic [239:0]   calendar_a;
  logic [239:0]   calendar_b;
  logic           row_start;
  logic           row_calendar_select;
  logic           release_calendar_select;

  fts_regs #(
    .CLIENTS (CLIENTS)
  ) regs (
    .clk                    (clk_core),
    .rst_n                  (core_rst_n),
    .fifo_rst_n             (core_fifo_rst_n),
    .request_valid          (core_request_valid),
    .request_ready          (core_request_ready),
    .request_data           (core_request_data),
    .reply_valid            (core_reply_valid),
    .reply_ready            (core_reply_ready),
    .reply_data             (core_reply_data),
    .enable                 (enable),
    .mode                   (mode),
    .dwell                  (dwell),
    .correction_eth         (correction_eth),
    .correction_otn         (correction_otn),
    .drained                (drained),
    .slot_error_count       (slot_error_count),
    .dropped_count          (dropped_count),
    .late_patch_count       (late_patch_count),
    .calendar_write         (calendar_write),
    .calendar_write_select  (calendar_write_select),
    .calendar_write_slot    (calendar_write_slot),
    .calendar_write_value   (calendar_write_value),
    .calendar_write_refused (calendar_write_refused),
    .swap_request           (swap_request),
    .swap_refused           (swap_refused),
    .swap_status            (swap_status),
    .calendar_a             (calendar_a),
    .calendar_b             (calendar_b)
  );

  fts_calendar calendar (
    .clk                     (clk_core),
    .rst_n                   (core_rst_n),
    .write                   (calendar_write),
    .write_select            (calendar_write_select),
    .write_slot              (calendar_write_slot),
    .write_value             (calendar_write_value),
    .write_refused           (calendar_write_refused),
    .swap_request            (swap_request),
    .swap_refused            (swap_refused),
    .swap_status             (swap_status),
    .row_start               (row_start),
    .row_calendar_select     (row_calendar_select),
    .release_calendar_select (release_calendar_select),
    .calendar_a              (calendar_a),
    .calendar_b              (calendar_b)
  );

  // write side
  logic           row_valid;
  logic [3:0]     row_index;
  logic [3:0]     lane_valid;
  logic [263:0]   lane_block;
  logic [223:0]   lane_stamp;
  logic [55:0]    release_stamp;
  logic [6:0]     bank_write_address;
  logic [511:0]   write_entry;
  logic [511:0]   read_entry;
  logic           bank_read_enable;
  logic [6:0]     bank_read_address;

  fts_west_in west_in (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .enable             (enable),
    .west_valid         (west_valid),
    .west_round_start   (west_round_start),
    .west_block         (west_block),
    .west_slot          (west_slot),
    .west_stamp         (west_stamp[55:0]),
    .row_valid          (row_valid),
    .row_start          (row_start),
    .row_index          (row_index),
    .lane_valid         (lane_valid),
    .lane_block         (lane_block),
    .lane_stamp         (lane_stamp),
    .release_stamp      (release_stamp),
    .bank_write_address (bank_write_address),
    .slot_error_count   (slot_error_count),
    .drained            (drained)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : lane_gen

    fts_lane_writer #(
      .LANE (lane)
    ) writer (
      .clk             (clk_core),
      .rst_n           (core_rst_n),
      .mode            (mode),
      .row_valid       (row_valid),
      .row_index       (row_index),
      .row_select      (row_calendar_select),
      .lane_valid      (lane_valid[lane]),
      .lane_block      (lane_block[66*lane +: 66]),
      .row_stamp       (lane_stamp[56*lane +: 56]),
      .correction_eth  (correction_eth),
      .correction_otn  (correction_otn),
      .entry           (write_entry[128*lane +: 128])
    );

    fts_bank bank (
      .clk           (clk_core),
      .write_address (bank_write_address),
      .write_entry   (write_entry[128*lane +: 128]),
      .read_enable   (bank_read_enable),
      .read_address  (bank_read_address),
      .read_entry    (read_entry[128*lane +: 128])
    );

  end

  // release side
  fts_release #(
    .CLIENTS (CLIENTS)
  ) release_path (
    .clk                     (clk_core),
    .rst_n                   (core_rst_n),
    .mode                    (mode),
    .dwell                   (dwell),
    .row_stamp               (release_stamp),
    .bank_write_address      (bank_write_address),
    .bank_read_enable        (bank_read_enable),
    .bank_read_address       (bank_read_address),
    .read_entry              (read_entry),
    .bypass_entry            (write_entry),
    .calendar_a              (calendar_a),
    .calendar_b              (calendar_b),
    .release_calendar_select (release_calendar_select),
    .dropped_count           (dropped_count),
    .late_patch_count        (late_patch_count),
    .east_valid              (east_valid),
    .east_block              (east_block),
    .east_client             (east_client)
  );

  // chains are stitched after placement
  assign scan_out = 16'b0;

endmodule
