// Spill port
module rlb_spill (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,

  input  logic [3:0]     src_valid,
  input  logic [1023:0]  src_data,
  input  logic [19:0]    src_bytes,
  input  logic [3:0]     src_first,
  input  logic [3:0]     src_last,
  input  logic [3:0]     src_error,
  input  logic [3:0]     src_late,
  input  logic [3:0]     src_null,
  output logic [3:0]     spill_room,

  input  logic [1:0]     buf_reserve,
  input  logic           buf_final,
  output logic [1:0]     buf_credit,
  input  logic           buf_valid,
  input  logic [255:0]   buf_data,
  input  logic [4:0]     buf_bytes,
  input  logic           buf_last,
  output logic           buf_cut,
  output logic           buf_drop,
  input  logic           buf_active,
  input  logic           buf_held,

  input  logic [15:0]    spill_timeout,

  output logic [255:0]   spill_tdata,
  output logic [31:0]    spill_tkeep,
  output logic           spill_tlast,
  output logic [2:0]     spill_tid,
  output logic [1:0]     spill_tuser,
  output logic           spill_tvalid,
  input  logic           spill_tready,

  output logic           evt_spill_cut
);

  localparam int SOURCES = 5;
  localparam int BUFFER = 4;
  localparam int HALVES = 2;
  localparam int LANES = HALVES + 1;
  localparam int CONTROL = HALVES;
  localparam int PARTS = 4;
  localparam int PART = 128 / PARTS;

  // Source queues of two cells, the buffer last
  logic [255:0] entry_data [SOURCES][2];
  logic [4:0]   entry_bytes [SOURCES][2];
  logic         entry_last [SOURCES][2];
  logic         entry_error [SOURCES][2];
  logic         entry_late [SOURCES][2];
  logic         entry_cut [SOURCES][2];
  logic         entry_null [SOURCES][2];
  logic [SOURCES-1:0] read_pointer;

  // Plane queues
  logic [3:0][1:0] plane_load;
  logic [3:0][1:0] plane_clock;
  logic [3:0]   plane_write_pointer;
  logic [1:0]   plane_count [4];
  logic [3:0]   plane_taking;
  logic [3:0]   arriving;
  logic [3:0]   plane_push;
  logic [3:0]   plane_overwrite;
  logic [1:0]   plane_count_next [4];

  // Buffer queue
  logic [1:0]   buffer_clock;
  logic         buffer_write_pointer;
  logic [1:0]   buffer_count;
  logic [1:0]   outstanding;
  logic [2:0]   held;
  logic         close_pending;
  logic         close_new;
  logic [1:0]   close_wait;
  logic [15:0]  low_count;
  logic [15:0]  low_limit;
  logic         low_reach;
  logic         ready_seen;
  logic         final_seen;
  logic         read_seen;

  // Arbiter
  logic [SOURCES-1:0] request;
  logic [SOURCES-1:0] request_kept;
  logic [SOURCES-1:0] request_popped;
  logic [SOURCES-1:0] grant;
  logic [SOURCES-1:0] pop;
  logic         queued;
  logic         take;

  // Lanes of the two data halves and the control lane
  logic [LANES-1:0] lane_take;
  logic [LANES-1:0] skid_full;
  logic [LANES-1:0][SOURCES-1:0] lane_low;
  logic [LANES-1:0][SOURCES-1:0] lane_high;
  logic [SOURCES-1:0] lane_low_next [LANES];
  logic [SOURCES-1:0] lane_high_next [LANES];
  logic [HALVES-1:0][PARTS-1:0][SOURCES-1:0] part_low;
  logic [HALVES-1:0][PARTS-1:0][SOURCES-1:0] part_high;
  logic [SOURCES-1:0] lane_grant [LANES];
  logic [SOURCES-1:0] lane_last [LANES];
  logic [LANES-1:0] skid_clock;

  // Output stage
  logic [255:0] next_data;
  logic [4:0]   next_bytes;
  logic         next_null;
  logic [31:0]  next_keep;
  logic         next_last;
  logic         next_error;
  logic         next_late;
  logic         next_cut;
  logic [2:0]   next_id;
  logic [255:0] skid_data;
  logic [31:0]  skid_keep;
  logic         skid_last;
  logic [2:0]   skid_id;
  logic [1:0]   skid_user;
  logic         has_data;
  logic         out_load;
  logic         out_clock;

  // First requesting source after the one served last
  function automatic logic [SOURCES-1:0] round_robin(input logic [SOURCES-1:0] want,
                                                     input logic [SOURCES-1:0] after);
    logic [SOURCES-1:0] above;
    logic [SOURCES-1:0] upper;
    logic [SOURCES-1:0] chosen;
    above[0] = 1'b0;
    for (int s = 1; s < SOURCES; s++) begin
      above[s] = above[s-1] || after[s-1];
    end
    upper = want & above;
    chosen = '0;
    for (int s = SOURCES - 1; s >= 0; s--) begin
      if (want[s]) begin
        chosen = '0;
        chosen[s] = 1'b1;
      end
    end
    for (int s = SOURCES - 1; s >= 0; s--) begin
      if (upper[s]) begin
        chosen = '0;
        chosen[s] = 1'b1;
      end
    end
    return chosen;
  endfunction

  // Count the free places of two
  function automatic logic [1:0] credit_of(input logic [2:0] places);
    return (places >= 3'd2) ? 2'd0 : 2'd2 - places[1:0];
  endfunction

  // Plane source control
  assign arriving = src_valid & (src_first | plane_taking);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      plane_push[p] = arriving[p] && (!plane_count[p][1] || pop[p]);
      plane_overwrite[p] = src_valid[p] && !src_first[p] && plane_taking[p] && plane_count[p][1] && !pop[p];
      plane_count_next[p] = plane_count[p] - {1'b0, pop[p]} + {1'b0, plane_push[p]};
    end
  end

  // Track each plane packet that the queue took
  always_ff @(posedge clk) begin
    if (rst) begin
      plane_taking <= 4'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (arriving[p]) begin
          plane_taking[p] <= plane_push[p] && !src_last[p];
        end
      end
    end
  end

  // Store plane cells
  // A cell that finds the queue full turns the newest queued cell, which belongs to the same
  // packet, into the packet's last transfer with the error bit, and is itself dropped.
  for (genvar p = 0; p < 4; p++) begin : g_plane
    for (genvar e = 0; e < 2; e++) begin : g_entry
      assign plane_load[p][e] = plane_push[p] && plane_write_pointer[p] == 1'(e);

      rlb_icg u_gate (
        .clk     (clk),
        .en      (plane_load[p][e]),
        .test_en (scan_en),
        .gclk    (plane_clock[p][e])
      );

      logic [255:0] data;
      logic [4:0]   bytes;
      logic         last;
      logic         error;
      logic         late;
      logic         cut;
      logic         empty;

      always_ff @(posedge plane_clock[p][e]) begin
        data <= src_data[256*p +: 256];
      end

      always_ff @(posedge clk) begin
        if (plane_load[p][e]) begin
          bytes <= src_bytes[5*p +: 5];
          last <= src_last[p];
          error <= src_error[p];
          late <= src_late[p];
          cut <= 1'b0;
          empty <= src_null[p];
        end else if (plane_overwrite[p] && plane_write_pointer[p] != 1'(e)) begin
          last <= 1'b1;
          error <= 1'b1;
          cut <= 1'b1;
        end
      end

      assign entry_data[p][e] = data;
      assign entry_bytes[p][e] = bytes;
      assign entry_last[p][e] = last;
      assign entry_error[p][e] = error;
      assign entry_late[p][e] = late;
      assign entry_cut[p][e] = cut;
      assign entry_null[p][e] = empty;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      plane_write_pointer <= 4'd0;
      spill_room <= 4'd0;
      for (int p = 0; p < 4; p++) begin
        plane_count[p] <= 2'd0;
      end
    end else begin
      plane_write_pointer <= plane_write_pointer ^ plane_push;
      for (int p = 0; p < 4; p++) begin
        plane_count[p] <= plane_count_next[p];
        spill_room[p] <= plane_count_next[p] != 2'd2;
      end
    end
  end

  // Buffer source control
  logic         buffer_room;
  logic         close_ready;
  logic         close_cut;
  logic         close_push;
  logic         buffer_push;
  logic         cut_now;
  logic         low_run;
  logic [1:0]   outstanding_next;
  logic [1:0][2:0] held_base;
  logic         cancel_open;
  logic         cancel_idle;
  logic [2:0]   held_next;
  logic [1:0][2:0][2:0] held_open;
  logic [1:0][2:0][2:0] held_final;
  logic [1:0][2:0] held_choice;
  logic [1:0][1:0] credit_choice;
  logic [1:0]   credit_next;
  logic         final_read;
  logic         cut_cancel;

  assign buffer_room = !buffer_count[1] || pop[BUFFER];
  assign close_ready = close_pending && !close_new && close_wait == 2'd0 && !buf_valid;
  assign close_push = close_ready && buffer_room;
  assign buffer_push = buf_valid || close_push;
  assign outstanding_next = outstanding + buf_reserve - {1'b0, buf_valid};

  // Note that the packet's first and last reads have been issued
  assign final_read = buf_reserve != 2'd0 && buf_final;

  always_ff @(posedge clk) begin
    if (rst || !buf_active) begin
      final_seen <= 1'b0;
      read_seen <= 1'b0;
    end else begin
      if (final_read) begin
        final_seen <= 1'b1;
      end
      if (buf_reserve != 2'd0) begin
        read_seen <= 1'b1;
      end
    end
  end

  // Count cycles of spill_tready low while late packets are held
  // The compare with SPILL_TIMEOUT is made a cycle ahead, against a limit two below it that is
  // registered in the cycle before, so a new value applies two cycles late. A SPILL_TIMEOUT of 0
  // acts as 1, so the cut comes on the first low cycle.
  assign low_run = !ready_seen && buf_held && !buf_drop && !buf_cut;
  assign cut_now = low_run && low_reach;

  always_ff @(posedge clk) begin
    if (spill_timeout > 16'd2) begin
      low_limit <= spill_timeout - 16'd2;
    end else begin
      low_limit <= 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !low_run || cut_now) begin
      low_count <= 16'd0;
      low_reach <= spill_timeout <= 16'd1;
    end else begin
      if (low_count != 16'hFFFF) begin
        low_count <= low_count + 16'd1;
      end
      low_reach <= low_count >= low_limit;
    end
  end

  // Drop every late packet held at the cut, and the late packets that come until spill_tready is high
  // again, so that none keeps its cells for the length of the stall
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_seen <= 1'b0;
      buf_cut <= 1'b0;
      buf_drop <= 1'b0;
    end else begin
      ready_seen <= spill_tready;
      buf_cut <= cut_now;
      buf_drop <= cut_now || (buf_drop && !ready_seen);
    end
  end

  // Give the packet being read a closing transfer, unless one still waits
  // A packet loaded while a closing transfer waits has no credit, so it is dropped before its first read.
  assign close_cut = cut_now && !close_pending;

  // Withdraw a cut whose packet had its last read issued by the cut cycle, since its cells all reach
  // the queue and nothing is lost, or had no read issued, since the packet is then freed without a transfer
  assign cut_cancel = close_new && (final_seen || final_read || (!read_seen && buf_reserve == 2'd0));

  // Place the closing transfer after every cell read before the cut
  // Reads issued in the cycle of buf_cut still belong to the cut packet,
  // because the reader sees the pulse only in that cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      close_pending <= 1'b0;
      close_new <= 1'b0;
      close_wait <= 2'd0;
    end else begin
      close_pending <= close_cut || (close_pending && !close_push && !cut_cancel);
      close_new <= close_cut;
      if (close_cut) begin
        close_wait <= outstanding_next;
      end else if (close_pending) begin
        close_wait <= close_wait + (close_new ? buf_reserve : 2'd0) - {1'b0, buf_valid};
      end
    end
  end

  // Offer only places that no cell, read or closing transfer holds
  // The places held are kept as one sum, formed for each read count and final flag ahead of the
  // reader's signals, which then only select. Both sums are formed with and without a cut, because
  // the cut follows spill_tready through the timeout compare and arrives last.
  assign cancel_open = close_new && final_seen;
  assign cancel_idle = close_new && (final_seen || !read_seen);

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      held_base[c] = held + 3'(c) - {2'b0, pop[BUFFER]};
      for (int r = 0; r < 3; r++) begin
        held_open[c][r] = held_base[c] + 3'(r) - {2'b0, r == 0 ? cancel_idle : cancel_open};
        held_final[c][r] = held_base[c] + 3'(r) - {2'b0, close_new};
      end
      if (buf_reserve == 2'd0) begin
        held_choice[c] = held_open[c][0];
      end else if (buf_final) begin
        held_choice[c] = held_final[c][buf_reserve[1] ? 2 : 1];
      end else begin
        held_choice[c] = held_open[c][buf_reserve[1] ? 2 : 1];
      end
      credit_choice[c] = credit_of(held_choice[c]);
    end
    held_next = held_choice[close_cut];
    credit_next = credit_choice[close_cut];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= 2'd0;
      held <= 3'd0;
      buffer_count <= 2'd0;
      buffer_write_pointer <= 1'b0;
      buf_credit <= 2'd0;
    end else begin
      outstanding <= outstanding_next;
      held <= held_next;
      buffer_count <= buffer_count - {1'b0, pop[BUFFER]} + {1'b0, buffer_push};
      buffer_write_pointer <= buffer_write_pointer ^ buffer_push;
      buf_credit <= credit_next;
    end
  end

  // Store buffer cells and closing transfers
  for (genvar e = 0; e < 2; e++) begin : g_buffer
    rlb_icg u_gate (
      .clk     (clk),
      .en      (buffer_push && buffer_write_pointer == 1'(e)),
      .test_en (scan_en),
      .gclk    (buffer_clock[e])
    );

    logic [255:0] data;
    logic [4:0]   bytes;
    logic         last;
    logic         close;

    always_ff @(posedge buffer_clock[e]) begin
      data <= buf_data;
      bytes <= buf_bytes;
      last <= buf_last || close_push;
      close <= close_push;
    end

    assign entry_data[BUFFER][e] = data;
    assign entry_bytes[BUFFER][e] = bytes;
    assign entry_last[BUFFER][e] = last;
    assign entry_error[BUFFER][e] = close;
    assign entry_late[BUFFER][e] = 1'b1;
    assign entry_cut[BUFFER][e] = close;
    assign entry_null[BUFFER][e] = close;
  end

  // Form the next cycle's requests, with and without a pop in this one
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      request[p] = plane_count[p] != 2'd0;
      request_kept[p] = plane_count[p] != 2'd0 || arriving[p];
      request_popped[p] = plane_count[p][1] || arriving[p];
    end
    request[BUFFER] = buffer_count != 2'd0;
    request_kept[BUFFER] = buffer_count != 2'd0 || buf_valid || (close_ready && !buffer_count[1]);
    request_popped[BUFFER] = buffer_count[1] || buf_valid || close_ready;
  end

  // Precompute the grant in each lane
  // A cycle's grant is registered in the cycle before, for both outcomes of that cycle's take, as a
  // one-hot select of the queue entry. Each data half and the control lane keep their own copy of
  // the arbiter state, so that no select register loads more than half of the cell.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [SOURCES-1:0] stepped_request;
    logic [SOURCES-1:0] stepped_pointer;
    logic [SOURCES-1:0] hold_grant;
    logic [SOURCES-1:0] step_grant;

    assign lane_take[l] = !skid_full[l] && queued;
    assign lane_grant[l] = lane_low[l] | lane_high[l];
    assign stepped_request = (request_popped & lane_grant[l]) | (request_kept & ~lane_grant[l]);
    assign stepped_pointer = read_pointer ^ lane_grant[l];
    assign hold_grant = round_robin(request_kept, lane_last[l]);
    assign step_grant = round_robin(stepped_request, lane_grant[l]);
    assign lane_low_next[l] = lane_take[l] ? step_grant & ~stepped_pointer : hold_grant & ~read_pointer;
    assign lane_high_next[l] = lane_take[l] ? step_grant & stepped_pointer : hold_grant & read_pointer;

    always_ff @(posedge clk) begin
      if (rst) begin
        lane_last[l] <= SOURCES'(1 << BUFFER);
      end else if (lane_take[l]) begin
        lane_last[l] <= lane_grant[l];
      end
    end

    // Register the lane's select
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        lane_low[l] <= '0;
        lane_high[l] <= '0;
      end else begin
        lane_low[l] <= lane_low_next[l];
        lane_high[l] <= lane_high_next[l];
      end
    end
  end

  // Copy each data half's select for every 32-bit part of the half
  // The entries stand along the whole band, and one select flop for a half drove a buffer tree over
  // all of it. Every copy and the lane's own select are kept as flops of their own, which synthesis
  // would otherwise merge. The selects are packed arrays because Yosys reads an unpacked array of
  // flops as a memory, whose flops it merges despite keep.
  for (genvar q = 0; q < HALVES; q++) begin : g_part_select
    for (genvar c = 0; c < PARTS; c++) begin : g_copy
      (* keep *)
      always_ff @(posedge clk) begin
        if (rst) begin
          part_low[q][c] <= '0;
          part_high[q][c] <= '0;
        end else begin
          part_low[q][c] <= lane_low_next[q];
          part_high[q][c] <= lane_high_next[q];
        end
      end
    end
  end

  assign grant = lane_grant[CONTROL];
  assign take = lane_take[CONTROL];
  assign pop = take ? grant : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      queued <= 1'b0;
      read_pointer <= '0;
    end else begin
      queued <= take ? ((request_popped & grant) | (request_kept & ~grant)) != '0 : request_kept != '0;
      read_pointer <= read_pointer ^ pop;
    end
  end

  // Select the granted head, each part of the data by its own select copy
  always_comb begin
    next_data = '0;
    for (int q = 0; q < HALVES; q++) begin
      for (int c = 0; c < PARTS; c++) begin
        for (int s = 0; s < SOURCES; s++) begin
          next_data[128*q + PART*c +: PART] = next_data[128*q + PART*c +: PART]
            | ({PART{part_low[q][c][s]}} & entry_data[s][0][128*q + PART*c +: PART])
            | ({PART{part_high[q][c][s]}} & entry_data[s][1][128*q + PART*c +: PART]);
        end
      end
    end
  end

  always_comb begin
    next_bytes = '0;
    next_null = 1'b0;
    next_last = 1'b0;
    next_error = 1'b0;
    next_late = 1'b0;
    next_cut = 1'b0;
    for (int s = 0; s < SOURCES; s++) begin
      for (int e = 0; e < 2; e++) begin
        if (e == 0 ? lane_low[CONTROL][s] : lane_high[CONTROL][s]) begin
          next_bytes = next_bytes | entry_bytes[s][e];
          next_null = next_null | entry_null[s][e];
          next_last = next_last | entry_last[s][e];
          next_error = next_error | entry_error[s][e];
          next_late = next_late | entry_late[s][e];
          next_cut = next_cut | entry_cut[s][e];
        end
      end
    end
    next_id[0] = grant[1] || grant[3];
    next_id[1] = grant[2] || grant[3];
    next_id[2] = grant[BUFFER];
    for (int i = 0; i < 32; i++) begin
      next_keep[i] = !next_null && 5'(i) <= next_bytes;
    end
  end

  // Count each cut once, as its closing transfer leaves its queue
  always_ff @(posedge clk) begin
    if (rst) begin
      evt_spill_cut <= 1'b0;
    end else begin
      evt_spill_cut <= take && next_cut;
    end
  end

  // Load each skid half on its own lane's take, so that it needs no spill_tready
  for (genvar l = 0; l < LANES; l++) begin : g_skid
    rlb_icg u_gate (
      .clk     (clk),
      .en      (lane_take[l]),
      .test_en (scan_en),
      .gclk    (skid_clock[l])
    );
  end

  for (genvar q = 0; q < HALVES; q++) begin : g_skid_data
    always_ff @(posedge skid_clock[q]) begin
      skid_data[128*q +: 128] <= next_data[128*q +: 128];
    end
  end

  always_ff @(posedge skid_clock[CONTROL]) begin
    skid_keep <= next_keep;
    skid_last <= next_last;
    skid_id <= next_id;
    skid_user <= {next_error && next_last, next_late};
  end

  // Hold the output register while spill_tready is low
  // AXI needs spill_tready at the output register's load enable in the same cycle, so it reaches
  // only the output register's D select, spill_tvalid and the skid flags. The queues and the arbiter
  // work from registered state alone. The hold is a select on D, not the clock gate, because a gate
  // enable from spill_tready missed setup by up to 201 ps. The gate opens on registered state.
  assign has_data = skid_full[CONTROL] || queued;
  assign out_load = !spill_tvalid || spill_tready;

  // Select the output register's next value apart from the hold
  // Kept as its own nets, so that synthesis leaves out_load at the last gate in front of each register. Merged
  // into the data select, it entered three gates deep, each placed toward the lane data (run L placed: -200.0 ps).
  (* keep *) logic [255:0] out_data;
  (* keep *) logic [31:0]  out_keep;
  (* keep *) logic         out_last;
  (* keep *) logic [2:0]   out_id;
  (* keep *) logic [1:0]   out_user;

  for (genvar q = 0; q < HALVES; q++) begin : g_out_select
    assign out_data[128*q +: 128] = skid_full[q] ? skid_data[128*q +: 128] : next_data[128*q +: 128];
  end

  assign out_keep = skid_full[CONTROL] ? skid_keep : next_keep;
  assign out_last = skid_full[CONTROL] ? skid_last : next_last;
  assign out_id = skid_full[CONTROL] ? skid_id : next_id;
  assign out_user = skid_full[CONTROL] ? skid_user : {next_error && next_last, next_late};

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_full <= '0;
      spill_tvalid <= 1'b0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        skid_full[l] <= !out_load && (skid_full[l] || queued);
      end
      if (out_load) begin
        spill_tvalid <= has_data;
      end
    end
  end

  rlb_icg u_out_gate (
    .clk     (clk),
    .en      (rst || has_data),
    .test_en (scan_en),
    .gclk    (out_clock)
  );

  for (genvar q = 0; q < HALVES; q++) begin : g_out_data
    always_ff @(posedge out_clock) begin
      if (out_load) begin
        spill_tdata[128*q +: 128] <= out_data[128*q +: 128];
      end
    end
  end

  always_ff @(posedge out_clock) begin
    if (rst) begin
      spill_tkeep <= 32'd0;
      spill_tlast <= 1'b0;
      spill_tid <= 3'd0;
      spill_tuser <= 2'd0;
    end else if (out_load) begin
      spill_tkeep <= out_keep;
      spill_tlast <= out_last;
      spill_tid <= out_id;
      spill_tuser <= out_user;
    end
  end

  // Check the precomputed grant, its copies and the credit count
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (grant == round_robin(request, lane_last[CONTROL]));
      assert (queued == (request != '0));
      for (int l = 0; l < HALVES; l++) begin
        assert (lane_low[l] == lane_low[CONTROL] && lane_high[l] == lane_high[CONTROL]);
        assert (lane_last[l] == lane_last[CONTROL] && skid_full[l] == skid_full[CONTROL]);
        for (int c = 0; c < PARTS; c++) begin
          assert (part_low[l][c] == lane_low[l] && part_high[l][c] == lane_high[l]);
        end
      end
      assert (held == {1'b0, buffer_count} + {1'b0, outstanding} + {2'b0, close_pending});
      assert (!(close_pending && !close_new && buf_reserve != 2'd0));
      assert (!(buf_valid && buffer_count == 2'd2 && !pop[BUFFER]));
      assert ({1'b0, outstanding} + {1'b0, buf_reserve} >= {2'b0, buf_valid});
    end
  end

endmodule
