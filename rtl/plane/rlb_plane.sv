// Plane partition
module rlb_plane #(
  parameter int N_BANKS = 8
) (
  input  logic         plane_clk,
  input  logic         plane_rst_n,
  input  logic [127:0] rx_tdata,
  input  logic [15:0]  rx_tkeep,
  input  logic         rx_tlast,
  input  logic         rx_tvalid,

  input  logic         core_clk,
  input  logic         core_rst_n,

  output logic [1:0]   cell_kind,
  output logic         cell_last,
  output logic [10:0]  cell_aux,
  output logic [255:0] cell_data,
  output logic         cell_plan,

  output logic         desc_valid,
  output logic [33:0]  desc_data,
  input  logic         desc_free,
  output logic         desc_pend,
  output logic [9:0]   desc_pend_psn,

  output logic         page_req,
  input  logic         page_valid,
  input  logic [5:0]   page_id,
  input  logic [2:0]   slot_bank,
  input  logic [1:0]   free_cells,
  input  logic [6:0]   resv_pages,
  output logic [6:0]   resv_held,
  input  logic [23:0]  head_psn,
  input  logic         head_valid,
  input  logic         spill_room,
  output logic         ahead_valid,
  output logic [23:0]  ahead_psn,

  output logic         mark_valid,
  output logic [7:0]   mark_id,
  output logic         evt_admit,
  output logic         evt_spill,
  output logic         evt_drop,
  output logic         evt_error,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out
);

  localparam int BEAT_WIDTH = 136;
  localparam logic [3:0] RELEASE_COUNT_END = 4'd12;

  // Resets
  logic         core_rst;
  logic         plane_cut;
  logic         admit_reset;
  logic         admit_cut;
  logic         read_rst;
  logic         read_ready_ack;
  logic         plane_rst;
  logic         core_hold;
  logic         hold_rst;
  logic         core_ack;
  logic [3:0]   release_count;
  logic         side_rst_early;
  logic         plane_side_rst;

  // Plane side
  logic [127:0] in_data;
  logic [15:0]  in_keep;
  logic         in_last;
  logic         in_valid;
  logic         parse_valid;
  logic         parse_first;
  logic         parse_last;
  logic         crc_good;
  logic         write_valid;
  logic [127:0] write_data;
  logic         write_first;
  logic         write_last;
  logic [4:0]   write_bytes;
  logic         write_bad;

  // Core side
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_first;
  logic         beat_last;
  logic [4:0]   beat_bytes;
  logic         beat_bad;
  logic         beat_ready;
  logic         pack_valid;
  logic [255:0] pack_data;
  logic         pack_first;
  logic         pack_last;
  logic [5:0]   pack_bytes;
  logic         pack_bad;
  logic         pack_ready;
  logic         q_valid;
  logic [1:0]   q_kind;
  logic         q_last;
  logic [10:0]  q_aux;
  logic [255:0] q_data;
  logic         q_hold;
  logic         q_ready;
  logic         q_release;
  logic         q_cancel;

  // Registered core-side inputs
  logic         desc_free_q;
  logic         page_valid_q;
  logic [5:0]   page_id_q;
  logic [2:0]   slot_bank_q;
  logic [1:0]   free_cells_q;
  logic [6:0]   resv_pages_q;
  logic [23:0]  head_psn_q;
  logic         head_valid_q;
  logic         spill_room_q;

  // Synchronize both resets into the core domain
  rlb_reset_sync u_core_reset (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  rlb_reset_sync u_plane_cut (
    .clk   (core_clk),
    .rst_n (plane_rst_n),
    .rst   (plane_cut)
  );

  assign read_rst = core_rst || plane_cut;

  // Give admission a copy of the cut that asserts on a core_clk edge
  // plane_cut asserts at once, which suits only logic that it holds in reset for many cycles. Admission takes the
  // cut into its packet state, so its copy has a reset synchronizer of its own and two more stages, and the first of
  // those is the only load of the asynchronous stage.
  rlb_reset_sync u_admit_reset (
    .clk   (core_clk),
    .rst_n (plane_rst_n),
    .rst   (admit_reset)
  );

  rlb_sync2 #(
    .WIDTH (1)
  ) u_admit_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (admit_reset),
    .q   (admit_cut)
  );

  always_ff @(posedge core_clk) begin
    if (read_rst) begin
      read_ready_ack <= 1'b0;
    end else begin
      read_ready_ack <= 1'b1;
    end
  end

  // Synchronize both resets and the acknowledgment into the plane domain
  rlb_reset_sync u_plane_reset (
    .clk   (plane_clk),
    .rst_n (plane_rst_n),
    .rst   (plane_rst)
  );

  rlb_reset_sync u_core_hold (
    .clk   (plane_clk),
    .rst_n (core_rst_n),
    .rst   (core_hold)
  );

  assign hold_rst = plane_rst || core_hold;

  rlb_sync2 #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (plane_clk),
    .rst (hold_rst),
    .d   (read_ready_ack),
    .q   (core_ack)
  );

  // Count the plane cycles since the later reset input rose
  always_ff @(posedge plane_clk) begin
    if (hold_rst) begin
      release_count <= 4'd0;
    end else if (release_count != RELEASE_COUNT_END) begin
      release_count <= release_count + 4'd1;
    end
  end

  // Hold the plane side until the read side is out of reset and the count is
  // done. Counting plane edges from the later reset rise, hold_rst falls at
  // edge 2, the count ends at edge 14 and the plane side leaves reset at edge
  // 16, so the beat sampled at edge 16 is the first that may start a packet.
  // The acknowledgment comes by edge 6, so the count alone sets the end. The
  // two registers also clear the write pointer at least two plane cycles after
  // a reset input falls, later than the read side enters reset, so the read
  // side never samples the jump.
  always_ff @(posedge plane_clk) begin
    side_rst_early <= hold_rst || !core_ack || release_count != RELEASE_COUNT_END;
    plane_side_rst <= side_rst_early;
  end

  // Plane input, checks and CRC
  rlb_rx_input u_rx_input (
    .clk       (plane_clk),
    .rx_tdata  (rx_tdata),
    .rx_tkeep  (rx_tkeep),
    .rx_tlast  (rx_tlast),
    .rx_tvalid (rx_tvalid),
    .in_data   (in_data),
    .in_keep   (in_keep),
    .in_last   (in_last),
    .in_valid  (in_valid)
  );

  rlb_parse u_parse (
    .clk        (plane_clk),
    .rst        (plane_side_rst),
    .in_data    (in_data),
    .in_keep    (in_keep),
    .in_last    (in_last),
    .in_valid   (in_valid),
    .beat_valid (parse_valid),
    .beat_first (parse_first),
    .beat_last  (parse_last),
    .crc_good   (crc_good),
    .out_valid  (write_valid),
    .out_data   (write_data),
    .out_first  (write_first),
    .out_last   (write_last),
    .out_bytes  (write_bytes),
    .out_bad    (write_bad)
  );

  rlb_crc32 u_crc32 (
    .clk        (plane_clk),
    .rst        (plane_side_rst),
    .in_data    (in_data),
    .in_keep    (in_keep),
    .beat_valid (parse_valid),
    .beat_first (parse_first),
    .beat_last  (parse_last),
    .crc_good   (crc_good)
  );

  // Cross to the core clock
  rlb_cdc_fifo #(
    .WIDTH (BEAT_WIDTH)
  ) u_fifo (
    .write_clk   (plane_clk),
    .write_rst   (plane_side_rst),
    .write_valid (write_valid),
    .write_data  ({write_bad, write_bytes, write_last, write_first, write_data}),
    .read_clk    (core_clk),
    .read_rst    (read_rst),
    .read_valid  (beat_valid),
    .read_data   ({beat_bad, beat_bytes, beat_last, beat_first, beat_data}),
    .read_ready  (beat_ready)
  );

  // Register the core-side inputs
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      desc_free_q <= 1'b0;
      page_valid_q <= 1'b0;
      free_cells_q <= 2'd0;
      head_valid_q <= 1'b0;
      spill_room_q <= 1'b0;
    end else begin
      desc_free_q <= desc_free;
      page_valid_q <= page_valid;
      free_cells_q <= free_cells;
      head_valid_q <= head_valid;
      spill_room_q <= spill_room;
    end
  end

  always_ff @(posedge core_clk) begin
    page_id_q <= page_id;
    slot_bank_q <= slot_bank;
    resv_pages_q <= resv_pages;
    head_psn_q <= head_psn;
  end

  // Pack cells, admit packets and wait for the bank slot
  rlb_cell_pack u_cell_pack (
    .clk        (core_clk),
    .rst        (read_rst),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_first (beat_first),
    .beat_last  (beat_last),
    .beat_bytes (beat_bytes),
    .beat_bad   (beat_bad),
    .beat_ready (beat_ready),
    .cell_valid (pack_valid),
    .cell_data  (pack_data),
    .cell_first (pack_first),
    .cell_last  (pack_last),
    .cell_bytes (pack_bytes),
    .cell_bad   (pack_bad),
    .cell_ready (pack_ready)
  );

  rlb_admit #(
    .N_BANKS (N_BANKS)
  ) u_admit (
    .clk         (core_clk),
    .rst         (core_rst),
    .plane_cut   (admit_cut),
    .cell_valid  (pack_valid),
    .cell_data   (pack_data),
    .cell_first  (pack_first),
    .cell_last   (pack_last),
    .cell_bytes  (pack_bytes),
    .cell_bad    (pack_bad),
    .cell_ready  (pack_ready),
    .q_valid     (q_valid),
    .q_kind      (q_kind),
    .q_last      (q_last),
    .q_aux       (q_aux),
    .q_data      (q_data),
    .q_hold      (q_hold),
    .q_ready     (q_ready),
    .q_release   (q_release),
    .q_cancel    (q_cancel),
    .last_sent   (cell_last),
    .desc_free   (desc_free_q),
    .page_valid  (page_valid_q),
    .page_id     (page_id_q),
    .free_cells  (free_cells_q),
    .resv_pages  (resv_pages_q),
    .head_psn    (head_psn_q),
    .head_valid  (head_valid_q),
    .spill_room  (spill_room_q),
    .desc_valid  (desc_valid),
    .desc_data   (desc_data),
    .desc_pend   (desc_pend),
    .desc_pend_psn (desc_pend_psn),
    .page_req    (page_req),
    .resv_held   (resv_held),
    .ahead_valid (ahead_valid),
    .ahead_psn   (ahead_psn),
    .mark_valid  (mark_valid),
    .mark_id     (mark_id),
    .evt_admit   (evt_admit),
    .evt_spill   (evt_spill),
    .evt_drop    (evt_drop),
    .evt_error   (evt_error)
  );

  rlb_cell_queue #(
    .N_BANKS (N_BANKS)
  ) u_cell_queue (
    .clk       (core_clk),
    .rst       (core_rst),
    .q_valid   (q_valid),
    .q_kind    (q_kind),
    .q_last    (q_last),
    .q_aux     (q_aux),
    .q_data    (q_data),
    .q_hold    (q_hold),
    .q_ready   (q_ready),
    .q_release (q_release),
    .q_cancel  (q_cancel),
    .slot_q    (slot_bank_q),
    .cell_kind (cell_kind),
    .cell_last (cell_last),
    .cell_aux  (cell_aux),
    .cell_data (cell_data),
    .cell_plan (cell_plan)
  );

  // Scan chains are stitched by the flow
  assign scan_out = 2'b00;

endmodule
