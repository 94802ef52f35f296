// Amur-RLB receive landing buffer
module amur_rlb #(
  parameter int N_BANKS = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         plane0_clk,
  input  logic         plane0_rst_n,
  input  logic [127:0] plane0_tdata,
  input  logic [15:0]  plane0_tkeep,
  input  logic         plane0_tlast,
  input  logic         plane0_tvalid,
  input  logic         plane1_clk,
  input  logic         plane1_rst_n,
  input  logic [127:0] plane1_tdata,
  input  logic [15:0]  plane1_tkeep,
  input  logic         plane1_tlast,
  input  logic         plane1_tvalid,
  input  logic         plane2_clk,
  input  logic         plane2_rst_n,
  input  logic [127:0] plane2_tdata,
  input  logic [15:0]  plane2_tkeep,
  input  logic         plane2_tlast,
  input  logic         plane2_tvalid,
  input  logic         plane3_clk,
  input  logic         plane3_rst_n,
  input  logic [127:0] plane3_tdata,
  input  logic [15:0]  plane3_tkeep,
  input  logic         plane3_tlast,
  input  logic         plane3_tvalid,

  output logic [511:0] rel_tdata,
  output logic [63:0]  rel_tkeep,
  output logic         rel_tlast,
  output logic [0:0]   rel_tuser,
  output logic         rel_tvalid,
  input  logic         rel_tready,

  output logic [255:0] spill_tdata,
  output logic [31:0]  spill_tkeep,
  output logic         spill_tlast,
  output logic [2:0]   spill_tid,
  output logic [1:0]   spill_tuser,
  output logic         spill_tvalid,
  input  logic         spill_tready,

  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  logic                   clk;

  // Core reset, one copy per unit and one for the glue here
  logic                   rst;
  logic                   rst_crossbar;
  logic                   rst_queue0;
  logic                   rst_queue1;
  logic                   rst_queue2;
  logic                   rst_queue3;
  logic                   rst_head;
  logic                   rst_page_alloc;
  logic                   rst_read_sched;
  logic                   rst_release_out;
  logic                   rst_cell_route;
  logic                   rst_spill;
  logic                   rst_skew_est;
  logic                   rst_config;

  // Partition ports
  logic [4*2-1:0]         cell_kind;
  logic [3:0]             cell_last;
  logic [4*11-1:0]        cell_aux;
  logic [4*256-1:0]       cell_data;
  logic [3:0]             cell_plan;
  logic [3:0]             desc_valid;
  logic [4*34-1:0]        desc_data;
  logic [3:0]             desc_free;
  logic [3:0]             desc_pend;
  logic [4*10-1:0]        desc_pend_psn;
  logic [3:0]             page_req;
  logic [3:0]             page_valid;
  logic [4*6-1:0]         page_id;
  logic [4*3-1:0]         slot_bank;
  logic [4*2-1:0]         free_cells;
  logic [4*7-1:0]         resv_pages;
  logic [4*7-1:0]         resv_held;
  logic [23:0]            head_psn;
  logic                   head_valid;
  logic [3:0]             spill_room;
  logic [3:0]             ahead_valid;
  logic [4*24-1:0]        ahead_psn;
  logic [3:0]             mark_valid;
  logic [4*8-1:0]         mark_id;
  logic [3:0]             evt_admit;
  logic [3:0]             evt_spill;
  logic [3:0]             evt_drop;
  logic [3:0]             evt_error;

  // Registered reports
  logic [3:0]             mark_valid_q;
  logic [4*8-1:0]         mark_id_q;
  logic [3:0]             mark_valid_near;
  logic [4*8-1:0]         mark_id_near;
  logic [3:0]             evt_admit_q;
  logic [3:0]             evt_spill_q;
  logic [3:0]             evt_drop_q;
  logic [3:0]             evt_error_q;

  // Banks
  // The lane-1 read rows are registered once for the west banks and once for the east banks.
  localparam int ROW_COPIES = 2;

  logic [3:0]             write_plan;
  logic [N_BANKS*4-1:0]   write_owner;
  logic [2*N_BANKS-1:0]   read_bank;
  logic [ROW_COPIES*2*8-1:0] read_row;
  logic [N_BANKS-1:0]     ram_ce;
  logic [N_BANKS-1:0]     ram_we;
  logic [N_BANKS*8-1:0]   ram_addr;
  logic [N_BANKS*256-1:0] ram_wdata;
  logic [N_BANKS*256-1:0] ram_rdata;
  logic [1:0]             issue_valid;
  logic [2*4-1:0]         issue_slot;
  logic [2*256-1:0]       lane_data;
  logic [1:0]             lane_valid;
  logic [2*5-1:0]         lane_seq;
  logic [1:0]             lane_last;
  logic [2*5-1:0]         lane_bytes;
  logic [2*2-1:0]         lane_plane;
  logic [4:0]             rob_base;

  // Descriptor queues and head
  logic [3:0]             queue_pop;
  logic [3:0]             queue_valid;
  logic [4*34-1:0]        queue_data;
  logic [3:0]             queue_equal;
  logic [3:0]             queue_behind;
  logic [3:0]             queue_empty;
  logic [3:0]             queue_path_busy;
  logic                   rq_valid;
  logic [1:0]             rq_plane;
  logic [10:0]            rq_start;
  logic [11:0]            rq_length;
  logic                   rq_pop;
  logic                   late_push;
  logic [1:0]             late_plane;
  logic [10:0]            late_start;
  logic [11:0]            late_length;
  logic                   late_room;
  logic [3:0]             late_done;
  logic                   order_valid;
  logic [1:0]             order_plane;
  logic [1:0]             order_stream;
  logic [7:0]             order_cells;
  logic [3:0]             order_room;
  logic [3:0]             release_done;
  logic [2*6-1:0]         lookup_page;
  logic [2*6-1:0]         lookup_next;

  // Spill
  logic [3:0]             src_valid;
  logic [4*256-1:0]       src_data;
  logic [4*5-1:0]         src_bytes;
  logic [3:0]             src_first;
  logic [3:0]             src_last;
  logic [3:0]             src_error;
  logic [3:0]             src_late;
  logic [3:0]             src_null;
  logic [1:0]             buf_reserve;
  logic                   buf_final;
  logic [1:0]             buf_credit;
  logic                   buf_valid;
  logic [255:0]           buf_data;
  logic [4:0]             buf_bytes;
  logic                   buf_last;
  logic                   buf_cut;
  logic                   buf_drop;
  logic                   buf_active;
  logic                   buf_held;
  logic                   evt_spill_cut;
  logic                   evt_spill_cut_near;

  // Configuration and reservations
  logic                   cfg_valid;
  logic [1:0]             cfg_plane;
  logic [255:0]           cfg_data;
  logic                   cfg_error;
  logic [3:0]             plane_en;
  logic                   fixed_en;
  logic [4*7-1:0]         resv_fixed;
  logic [15:0]            timeout;
  logic [15:0]            spill_timeout;
  logic                   e_write;
  logic [23:0]            e_value;
  logic                   e_write_done;
  logic [23:0]            e_now;
  logic [2*10-1:0]        e_low;
  logic [2*10-1:0]        e_low_next;
  logic                   e_advance;
  logic                   e_set;
  logic [4*7-1:0]         target;
  logic [4*16-1:0]        offset;
  logic [7:0]             marker_id;
  logic                   marker_ok;
  logic                   evt_released;
  logic                   evt_late_spilled;
  logic                   evt_late_freed;
  logic                   evt_held_freed;
  logic                   evt_marks_passed;
  logic                   evt_released_near;
  logic                   evt_late_spilled_near;
  logic [1:0]             evt_late_freed_near;
  logic                   evt_marks_passed_near;
  logic                   resp_valid;
  logic [255:0]           resp_data;
  logic                   resp_take;

  assign clk = core_clk;

  rlb_reset_sync #(
    .COPIES (14)
  ) u_core_reset (
    .clk   (clk),
    .rst_n (core_rst_n),
    .rst   ({rst_config, rst_skew_est, rst_spill, rst_cell_route, rst_release_out, rst_read_sched, rst_page_alloc,
             rst_head, rst_queue3, rst_queue2, rst_queue1, rst_queue0, rst_crossbar, rst})
  );

  // Plane partitions
  rlb_plane #(
    .N_BANKS (N_BANKS)
  ) u_plane0 (
    .plane_clk     (plane0_clk),
    .plane_rst_n   (plane0_rst_n),
    .rx_tdata      (plane0_tdata),
    .rx_tkeep      (plane0_tkeep),
    .rx_tlast      (plane0_tlast),
    .rx_tvalid     (plane0_tvalid),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cell_kind     (cell_kind[1:0]),
    .cell_last     (cell_last[0]),
    .cell_aux      (cell_aux[10:0]),
    .cell_data     (cell_data[255:0]),
    .cell_plan     (cell_plan[0]),
    .desc_valid    (desc_valid[0]),
    .desc_data     (desc_data[33:0]),
    .desc_free     (desc_free[0]),
    .desc_pend     (desc_pend[0]),
    .desc_pend_psn (desc_pend_psn[9:0]),
    .page_req      (page_req[0]),
    .page_valid    (page_valid[0]),
    .page_id       (page_id[5:0]),
    .slot_bank     (slot_bank[2:0]),
    .free_cells    (free_cells[1:0]),
    .resv_pages    (resv_pages[6:0]),
    .resv_held     (resv_held[6:0]),
    .head_psn      (head_psn),
    .head_valid    (head_valid),
    .spill_room    (spill_room[0]),
    .ahead_valid   (ahead_valid[0]),
    .ahead_psn     (ahead_psn[23:0]),
    .mark_valid    (mark_valid[0]),
    .mark_id       (mark_id[7:0]),
    .evt_admit     (evt_admit[0]),
    .evt_spill     (evt_spill[0]),
    .evt_drop      (evt_drop[0]),
    .evt_error     (evt_error[0]),
    .scan_en       (scan_en),
    .scan_in       ({scan_in[4], scan_in[0]}),
    .scan_out      ({scan_out[4], scan_out[0]})
  );

  rlb_plane #(
    .N_BANKS (N_BANKS)
  ) u_plane1 (
    .plane_clk     (plane1_clk),
    .plane_rst_n   (plane1_rst_n),
    .rx_tdata      (plane1_tdata),
    .rx_tkeep      (plane1_tkeep),
    .rx_tlast      (plane1_tlast),
    .rx_tvalid     (plane1_tvalid),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cell_kind     (cell_kind[3:2]),
    .cell_last     (cell_last[1]),
    .cell_aux      (cell_aux[21:11]),
    .cell_data     (cell_data[511:256]),
    .cell_plan     (cell_plan[1]),
    .desc_valid    (desc_valid[1]),
    .desc_data     (desc_data[67:34]),
    .desc_free     (desc_free[1]),
    .desc_pend     (desc_pend[1]),
    .desc_pend_psn (desc_pend_psn[19:10]),
    .page_req      (page_req[1]),
    .page_valid    (page_valid[1]),
    .page_id       (page_id[11:6]),
    .slot_bank     (slot_bank[5:3]),
    .free_cells    (free_cells[3:2]),
    .resv_pages    (resv_pages[13:7]),
    .resv_held     (resv_held[13:7]),
    .head_psn      (head_psn),
    .head_valid    (head_valid),
    .spill_room    (spill_room[1]),
    .ahead_valid   (ahead_valid[1]),
    .ahead_psn     (ahead_psn[47:24]),
    .mark_valid    (mark_valid[1]),
    .mark_id       (mark_id[15:8]),
    .evt_admit     (evt_admit[1]),
    .evt_spill     (evt_spill[1]),
    .evt_drop      (evt_drop[1]),
    .evt_error     (evt_error[1]),
    .scan_en       (scan_en),
    .scan_in       ({scan_in[5], scan_in[1]}),
    .scan_out      ({scan_out[5], scan_out[1]})
  );

  rlb_plane #(
    .N_BANKS (N_BANKS)
  ) u_plane2 (
    .plane_clk     (plane2_clk),
    .plane_rst_n   (plane2_rst_n),
    .rx_tdata      (plane2_tdata),
    .rx_tkeep      (plane2_tkeep),
    .rx_tlast      (plane2_tlast),
    .rx_tvalid     (plane2_tvalid),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cell_kind     (cell_kind[5:4]),
    .cell_last     (cell_last[2]),
    .cell_aux      (cell_aux[32:22]),
    .cell_data     (cell_data[767:512]),
    .cell_plan     (cell_plan[2]),
    .desc_valid    (desc_valid[2]),
    .desc_data     (desc_data[101:68]),
    .desc_free     (desc_free[2]),
    .desc_pend     (desc_pend[2]),
    .desc_pend_psn (desc_pend_psn[29:20]),
    .page_req      (page_req[2]),
    .page_valid    (page_valid[2]),
    .page_id       (page_id[17:12]),
    .slot_bank     (slot_bank[8:6]),
    .free_cells    (free_cells[5:4]),
    .resv_pages    (resv_pages[20:14]),
    .resv_held     (resv_held[20:14]),
    .head_psn      (head_psn),
    .head_valid    (head_valid),
    .spill_room    (spill_room[2]),
    .ahead_valid   (ahead_valid[2]),
    .ahead_psn     (ahead_psn[71:48]),
    .mark_valid    (mark_valid[2]),
    .mark_id       (mark_id[23:16]),
    .evt_admit     (evt_admit[2]),
    .evt_spill     (evt_spill[2]),
    .evt_drop      (evt_drop[2]),
    .evt_error     (evt_error[2]),
    .scan_en       (scan_en),
    .scan_in       ({scan_in[6], scan_in[2]}),
    .scan_out      ({scan_out[6], scan_out[2]})
  );

  rlb_plane #(
    .N_BANKS (N_BANKS)
  ) u_plane3 (
    .plane_clk     (plane3_clk),
    .plane_rst_n   (plane3_rst_n),
    .rx_tdata      (plane3_tdata),
    .rx_tkeep      (plane3_tkeep),
    .rx_tlast      (plane3_tlast),
    .rx_tvalid     (plane3_tvalid),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cell_kind     (cell_kind[7:6]),
    .cell_last     (cell_last[3]),
    .cell_aux      (cell_aux[43:33]),
    .cell_data     (cell_data[1023:768]),
    .cell_plan     (cell_plan[3]),
    .desc_valid    (desc_valid[3]),
    .desc_data     (desc_data[135:102]),
    .desc_free     (desc_free[3]),
    .desc_pend     (desc_pend[3]),
    .desc_pend_psn (desc_pend_psn[39:30]),
    .page_req      (page_req[3]),
    .page_valid    (page_valid[3]),
    .page_id       (page_id[23:18]),
    .slot_bank     (slot_bank[11:9]),
    .free_cells    (free_cells[7:6]),
    .resv_pages    (resv_pages[27:21]),
    .resv_held     (resv_held[27:21]),
    .head_psn      (head_psn),
    .head_valid    (head_valid),
    .spill_room    (spill_room[3]),
    .ahead_valid   (ahead_valid[3]),
    .ahead_psn     (ahead_psn[95:72]),
    .mark_valid    (mark_valid[3]),
    .mark_id       (mark_id[31:24]),
    .evt_admit     (evt_admit[3]),
    .evt_spill     (evt_spill[3]),
    .evt_drop      (evt_drop[3]),
    .evt_error     (evt_error[3]),
    .scan_en       (scan_en),
    .scan_in       ({scan_in[7], scan_in[3]}),
    .scan_out      ({scan_out[7], scan_out[3]})
  );

  assign scan_out[11:8] = 4'd0;

  // Register marker reports and events
  always_ff @(posedge clk) begin
    if (rst) begin
      mark_valid_q <= 4'd0;
      evt_admit_q <= 4'd0;
      evt_spill_q <= 4'd0;
      evt_drop_q <= 4'd0;
      evt_error_q <= 4'd0;
    end else begin
      mark_valid_q <= mark_valid;
      evt_admit_q <= evt_admit;
      evt_spill_q <= evt_spill;
      evt_drop_q <= evt_drop;
      evt_error_q <= evt_error;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (mark_valid[p]) begin
        mark_id_q[8*p +: 8] <= mark_id[8*p +: 8];
      end
    end
  end

  // Carry the marker reports across the die in a second stage next to the skew estimator
  // Every plane's report is delayed alike, so the offsets between planes are unchanged.
  always_ff @(posedge clk) begin
    if (rst_skew_est) begin
      mark_valid_near <= 4'd0;
    end else begin
      mark_valid_near <= mark_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    mark_id_near <= mark_id_q;
  end

  // Bank crossbar and banks
  rlb_crossbar #(
    .N_BANKS    (N_BANKS),
    .ROW_COPIES (ROW_COPIES)
  ) u_crossbar (
    .clk       (clk),
    .rst       (rst_crossbar),
    .cell_plan (cell_plan),
    .cell_aux  (cell_aux),
    .cell_data (cell_data),
    .slot_bank (slot_bank),
    .write_plan (write_plan),
    .write_owner (write_owner),
    .read_bank (read_bank),
    .read_row  (read_row),
    .ram_ce    (ram_ce),
    .ram_we    (ram_we),
    .ram_addr  (ram_addr),
    .ram_wdata (ram_wdata),
    .ram_rdata (ram_rdata),
    .lane_data (lane_data)
  );

  rlb_bank_ram u_bank_0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[7:0]),
    .wdata (ram_wdata[255:0]),
    .rdata (ram_rdata[255:0])
  );

  rlb_bank_ram u_bank_1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[15:8]),
    .wdata (ram_wdata[511:256]),
    .rdata (ram_rdata[511:256])
  );

  rlb_bank_ram u_bank_2 (
    .clk   (clk),
    .ce    (ram_ce[2]),
    .we    (ram_we[2]),
    .addr  (ram_addr[23:16]),
    .wdata (ram_wdata[767:512]),
    .rdata (ram_rdata[767:512])
  );

  rlb_bank_ram u_bank_3 (
    .clk   (clk),
    .ce    (ram_ce[3]),
    .we    (ram_we[3]),
    .addr  (ram_addr[31:24]),
    .wdata (ram_wdata[1023:768]),
    .rdata (ram_rdata[1023:768])
  );

  rlb_bank_ram u_bank_4 (
    .clk   (clk),
    .ce    (ram_ce[4]),
    .we    (ram_we[4]),
    .addr  (ram_addr[39:32]),
    .wdata (ram_wdata[1279:1024]),
    .rdata (ram_rdata[1279:1024])
  );

  rlb_bank_ram u_bank_5 (
    .clk   (clk),
    .ce    (ram_ce[5]),
    .we    (ram_we[5]),
    .addr  (ram_addr[47:40]),
    .wdata (ram_wdata[1535:1280]),
    .rdata (ram_rdata[1535:1280])
  );

  if (N_BANKS > 6) begin : g_bank_6
    rlb_bank_ram u_bank_6 (
      .clk   (clk),
      .ce    (ram_ce[6]),
      .we    (ram_we[6]),
      .addr  (ram_addr[55:48]),
      .wdata (ram_wdata[1791:1536]),
      .rdata (ram_rdata[1791:1536])
    );
  end

  if (N_BANKS > 7) begin : g_bank_7
    rlb_bank_ram u_bank_7 (
      .clk   (clk),
      .ce    (ram_ce[7]),
      .we    (ram_we[7]),
      .addr  (ram_addr[63:56]),
      .wdata (ram_wdata[2047:1792]),
      .rdata (ram_rdata[2047:1792])
    );
  end

  // Descriptor queues
  rlb_desc_queue u_descq_0 (
    .clk           (clk),
    .rst           (rst_queue0),
    .desc_valid    (desc_valid[0]),
    .desc_data     (desc_data[33:0]),
    .desc_free     (desc_free[0]),
    .expected      (e_low[9:0]),
    .expected_next (e_low_next[9:0]),
    .advance       (e_advance),
    .pop           (queue_pop[0]),
    .head_valid    (queue_valid[0]),
    .head_data     (queue_data[33:0]),
    .head_equal    (queue_equal[0]),
    .head_behind   (queue_behind[0]),
    .empty         (queue_empty[0]),
    .path_busy     (queue_path_busy[0])
  );

  rlb_desc_queue u_descq_1 (
    .clk           (clk),
    .rst           (rst_queue1),
    .desc_valid    (desc_valid[1]),
    .desc_data     (desc_data[67:34]),
    .desc_free     (desc_free[1]),
    .expected      (e_low[9:0]),
    .expected_next (e_low_next[9:0]),
    .advance       (e_advance),
    .pop           (queue_pop[1]),
    .head_valid    (queue_valid[1]),
    .head_data     (queue_data[67:34]),
    .head_equal    (queue_equal[1]),
    .head_behind   (queue_behind[1]),
    .empty         (queue_empty[1]),
    .path_busy     (queue_path_busy[1])
  );

  rlb_desc_queue u_descq_2 (
    .clk           (clk),
    .rst           (rst_queue2),
    .desc_valid    (desc_valid[2]),
    .desc_data     (desc_data[101:68]),
    .desc_free     (desc_free[2]),
    .expected      (e_low[19:10]),
    .expected_next (e_low_next[19:10]),
    .advance       (e_advance),
    .pop           (queue_pop[2]),
    .head_valid    (queue_valid[2]),
    .head_data     (queue_data[101:68]),
    .head_equal    (queue_equal[2]),
    .head_behind   (queue_behind[2]),
    .empty         (queue_empty[2]),
    .path_busy     (queue_path_busy[2])
  );

  rlb_desc_queue u_descq_3 (
    .clk           (clk),
    .rst           (rst_queue3),
    .desc_valid    (desc_valid[3]),
    .desc_data     (desc_data[135:102]),
    .desc_free     (desc_free[3]),
    .expected      (e_low[19:10]),
    .expected_next (e_low_next[19:10]),
    .advance       (e_advance),
    .pop           (queue_pop[3]),
    .head_valid    (queue_valid[3]),
    .head_data     (queue_data[135:102]),
    .head_equal    (queue_equal[3]),
    .head_behind   (queue_behind[3]),
    .empty         (queue_empty[3]),
    .path_busy     (queue_path_busy[3])
  );

  // Release head
  rlb_release_head u_head (
    .clk              (clk),
    .rst              (rst_head),
    .queue_valid      (queue_valid),
    .queue_data       (queue_data),
    .queue_equal      (queue_equal),
    .queue_behind     (queue_behind),
    .queue_empty      (queue_empty),
    .queue_path_busy  (queue_path_busy),
    .pop              (queue_pop),
    .desc_pend        (desc_pend),
    .desc_pend_psn    (desc_pend_psn),
    .ahead_valid      (ahead_valid),
    .ahead_psn        (ahead_psn),
    .plane_en         (plane_en),
    .timeout          (timeout),
    .e_write          (e_write),
    .e_value          (e_value),
    .e_write_done     (e_write_done),
    .e_now            (e_now),
    .e_low            (e_low),
    .e_low_next       (e_low_next),
    .e_advance        (e_advance),
    .e_set            (e_set),
    .head_psn         (head_psn),
    .head_valid       (head_valid),
    .rq_valid         (rq_valid),
    .rq_plane         (rq_plane),
    .rq_start         (rq_start),
    .rq_length        (rq_length),
    .rq_pop           (rq_pop),
    .late_push        (late_push),
    .late_plane       (late_plane),
    .late_start       (late_start),
    .late_length      (late_length),
    .late_room        (late_room),
    .order_valid      (order_valid),
    .order_plane      (order_plane),
    .order_stream     (order_stream),
    .order_cells      (order_cells),
    .order_room       (order_room),
    .evt_released     (evt_released),
    .evt_late_freed   (evt_late_freed),
    .evt_marks_passed (evt_marks_passed)
  );

  // Page allocator
  rlb_page_alloc #(
    .N_BANKS (N_BANKS)
  ) u_page_alloc (
    .clk          (clk),
    .rst          (rst_page_alloc),
    .page_req     (page_req),
    .page_valid   (page_valid),
    .page_id      (page_id),
    .resv_held    (resv_held),
    .target       (target),
    .resv_pages   (resv_pages),
    .order_valid  (order_valid),
    .order_plane  (order_plane),
    .order_stream (order_stream),
    .order_cells  (order_cells),
    .order_room   (order_room),
    .release_done (release_done),
    .late_done    (late_done),
    .free_cells   (free_cells),
    .lookup_page  (lookup_page),
    .lookup_next  (lookup_next)
  );

  // Read scheduler
  rlb_read_sched #(
    .N_BANKS    (N_BANKS),
    .ROW_COPIES (ROW_COPIES)
  ) u_read_sched (
    .clk              (clk),
    .rst              (rst_read_sched),
    .rq_valid         (rq_valid),
    .rq_plane         (rq_plane),
    .rq_start         (rq_start),
    .rq_length        (rq_length),
    .rq_pop           (rq_pop),
    .late_push        (late_push),
    .late_plane       (late_plane),
    .late_start       (late_start),
    .late_length      (late_length),
    .late_room        (late_room),
    .late_done        (late_done),
    .evt_late_spilled (evt_late_spilled),
    .evt_late_freed   (evt_held_freed),
    .lookup_page      (lookup_page),
    .lookup_next      (lookup_next),
    .write_plan       (write_plan),
    .write_owner      (write_owner),
    .rob_base         (rob_base),
    .read_bank        (read_bank),
    .read_row         (read_row),
    .issue_valid      (issue_valid),
    .issue_slot       (issue_slot),
    .lane_valid       (lane_valid),
    .lane_seq         (lane_seq),
    .lane_last        (lane_last),
    .lane_bytes       (lane_bytes),
    .lane_plane       (lane_plane),
    .late_data        (lane_data[511:256]),
    .buf_reserve      (buf_reserve),
    .buf_final        (buf_final),
    .buf_credit       (buf_credit),
    .buf_valid        (buf_valid),
    .buf_data         (buf_data),
    .buf_bytes        (buf_bytes),
    .buf_last         (buf_last),
    .buf_cut          (buf_cut),
    .buf_drop         (buf_drop),
    .buf_active       (buf_active),
    .buf_held         (buf_held)
  );

  // Release output
  rlb_release_out u_release_out (
    .clk          (clk),
    .rst          (rst_release_out),
    .scan_en      (scan_en),
    .issue_valid  (issue_valid),
    .issue_slot   (issue_slot),
    .lane_valid   (lane_valid),
    .lane_seq     (lane_seq),
    .lane_last    (lane_last),
    .lane_bytes   (lane_bytes),
    .lane_plane   (lane_plane),
    .lane_data    (lane_data),
    .rob_base     (rob_base),
    .release_done (release_done),
    .resp_valid   (resp_valid),
    .resp_data    (resp_data),
    .resp_take    (resp_take),
    .rel_tdata    (rel_tdata),
    .rel_tkeep    (rel_tkeep),
    .rel_tlast    (rel_tlast),
    .rel_tuser    (rel_tuser),
    .rel_tvalid   (rel_tvalid),
    .rel_tready   (rel_tready)
  );

  // Spill and configuration cells
  rlb_cell_route u_cell_route (
    .clk       (clk),
    .rst       (rst_cell_route),
    .scan_en   (scan_en),
    .cell_kind (cell_kind),
    .cell_last (cell_last),
    .cell_aux  (cell_aux),
    .cell_data (cell_data),
    .src_valid (src_valid),
    .src_data  (src_data),
    .src_bytes (src_bytes),
    .src_first (src_first),
    .src_last  (src_last),
    .src_error (src_error),
    .src_late  (src_late),
    .src_null  (src_null),
    .cfg_valid (cfg_valid),
    .cfg_plane (cfg_plane),
    .cfg_data  (cfg_data),
    .cfg_error (cfg_error)
  );

  rlb_spill u_spill (
    .clk           (clk),
    .rst           (rst_spill),
    .scan_en       (scan_en),
    .src_valid     (src_valid),
    .src_data      (src_data),
    .src_bytes     (src_bytes),
    .src_first     (src_first),
    .src_last      (src_last),
    .src_error     (src_error),
    .src_late      (src_late),
    .src_null      (src_null),
    .spill_room    (spill_room),
    .buf_reserve   (buf_reserve),
    .buf_final     (buf_final),
    .buf_credit    (buf_credit),
    .buf_valid     (buf_valid),
    .buf_data      (buf_data),
    .buf_bytes     (buf_bytes),
    .buf_last      (buf_last),
    .buf_cut       (buf_cut),
    .buf_drop      (buf_drop),
    .buf_active    (buf_active),
    .buf_held      (buf_held),
    .spill_timeout (spill_timeout),
    .spill_tdata   (spill_tdata),
    .spill_tkeep   (spill_tkeep),
    .spill_tlast   (spill_tlast),
    .spill_tid     (spill_tid),
    .spill_tuser   (spill_tuser),
    .spill_tvalid  (spill_tvalid),
    .spill_tready  (spill_tready),
    .evt_spill_cut (evt_spill_cut)
  );

  // Carry the events to the configuration unit in flops next to it
  // The head and the late reader can each free a late packet in one cycle.
  always_ff @(posedge clk) begin
    if (rst_config) begin
      evt_spill_cut_near <= 1'b0;
      evt_released_near <= 1'b0;
      evt_late_spilled_near <= 1'b0;
      evt_late_freed_near <= 2'd0;
      evt_marks_passed_near <= 1'b0;
    end else begin
      evt_spill_cut_near <= evt_spill_cut;
      evt_released_near <= evt_released;
      evt_late_spilled_near <= evt_late_spilled;
      evt_late_freed_near <= {1'b0, evt_late_freed} + {1'b0, evt_held_freed};
      evt_marks_passed_near <= evt_marks_passed;
    end
  end

  // Skew estimator
  rlb_skew_est u_skew_est (
    .clk        (clk),
    .rst        (rst_skew_est),
    .scan_en    (scan_en),
    .mark_valid (mark_valid_near),
    .mark_id    (mark_id_near),
    .plane_en   (plane_en),
    .fixed_en   (fixed_en),
    .resv_fixed (resv_fixed),
    .target     (target),
    .offset     (offset),
    .marker_id  (marker_id),
    .marker_ok  (marker_ok)
  );

  // Configuration registers
  rlb_config u_config (
    .clk              (clk),
    .rst              (rst_config),
    .scan_en          (scan_en),
    .cfg_valid        (cfg_valid),
    .cfg_plane        (cfg_plane),
    .cfg_data         (cfg_data),
    .cfg_error        (cfg_error),
    .plane_en         (plane_en),
    .fixed_en         (fixed_en),
    .resv_fixed       (resv_fixed),
    .timeout          (timeout),
    .spill_timeout    (spill_timeout),
    .e_write          (e_write),
    .e_value          (e_value),
    .e_write_done     (e_write_done),
    .e_now            (e_now),
    .e_set            (e_set),
    .resv_now         (resv_pages),
    .marker_id        (marker_id),
    .marker_ok        (marker_ok),
    .offset           (offset),
    .evt_admit        (evt_admit_q),
    .evt_spill        (evt_spill_q),
    .evt_drop         (evt_drop_q),
    .evt_error        (evt_error_q),
    .evt_released     (evt_released_near),
    .evt_late_spilled (evt_late_spilled_near),
    .evt_late_freed   (evt_late_freed_near),
    .evt_spill_cut    ({1'b0, evt_spill_cut_near}),
    .evt_marks_passed (evt_marks_passed_near),
    .resp_valid       (resp_valid),
    .resp_data        (resp_data),
    .resp_take        (resp_take)
  );

endmodule
