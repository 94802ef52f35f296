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
  output logic [3:0]     spill_room,

  input  logic [1:0]     buf_reserve,
  input  logic           buf_final,
  output logic [1:0]     buf_credit,
  input  logic           buf_valid,
  input  logic [255:0]   buf_data,
  input  logic [4:0]     buf_bytes,
  input  logic           buf_last,
  output logic           buf_cut,
  input  logic           buf_active,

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

  // Plane queues, two cells each
  logic [3:0][1:0][255:0] plane_data;
  logic [3:0][1:0][4:0] plane_bytes;
  logic [3:0][1:0] plane_last;
  logic [3:0][1:0] plane_error;
  logic [3:0][1:0] plane_late;
  logic [3:0][1:0] plane_cut;
  logic [3:0][1:0] plane_load;
  logic [3:0][1:0] plane_clock;
  logic [3:0]   plane_write_pointer;
  logic [3:0]   plane_read_pointer;
  logic [1:0]   plane_count [4];
  logic [3:0]   plane_taking;
  logic [3:0]   plane_dropping;

  // Buffer queue, two cells
  logic [1:0][255:0] buffer_data;
  logic [1:0][4:0] buffer_bytes;
  logic [1:0]   buffer_last;
  logic [1:0]   buffer_close;
  logic [1:0]   buffer_clock;
  logic         buffer_write_pointer;
  logic         buffer_read_pointer;
  logic [1:0]   buffer_count;
  logic [1:0]   outstanding;
  logic         close_pending;
  logic [1:0]   close_wait;
  logic [15:0]  low_count;
  logic         ready_seen;

  // Arbiter and output stage
  logic [SOURCES-1:0] request;
  logic [SOURCES-1:0] above_last;
  logic [SOURCES-1:0] grant;
  logic [SOURCES-1:0] pop;
  logic [2:0]   last_grant;
  logic         take;

  logic [SOURCES-1:0][1:0] pick;
  logic [4:0]   head_bytes [SOURCES];
  logic         head_last [SOURCES];
  logic         head_error [SOURCES];
  logic         head_late [SOURCES];
  logic         head_cut [SOURCES];
  logic         head_null [SOURCES];

  logic [255:0] next_data;
  logic [4:0]   next_bytes;
  logic         next_null;
  logic [31:0]  next_keep;
  logic         next_last;
  logic         next_error;
  logic         next_late;
  logic         next_cut;
  logic [2:0]   next_id;

  logic         skid_valid;
  logic         skid_clock;
  logic         out_clock;
  logic [255:0] skid_data;
  logic [31:0]  skid_keep;
  logic         skid_last;
  logic [2:0]   skid_id;
  logic [1:0]   skid_user;
  logic         out_load;

  // Plane source control
  logic [3:0]   plane_room;
  logic [3:0]   plane_push;
  logic [3:0]   plane_overwrite;
  logic [1:0]   plane_count_next [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      plane_room[p] = plane_count[p] != 2'd2 || pop[p];
      plane_push[p] = 1'b0;
      plane_overwrite[p] = 1'b0;
      if (src_valid[p]) begin
        if (src_first[p]) begin
          plane_push[p] = plane_room[p];
        end else if (plane_taking[p]) begin
          plane_push[p] = plane_room[p];
          plane_overwrite[p] = !plane_room[p];
        end
      end
      plane_count_next[p] = plane_count[p] - {1'b0, pop[p]} + {1'b0, plane_push[p]};
    end
  end

  // Track each plane packet: taken, or dropped to its last cell
  always_ff @(posedge clk) begin
    if (rst) begin
      plane_taking <= 4'd0;
      plane_dropping <= 4'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (src_valid[p] && (src_first[p] || plane_taking[p] || plane_dropping[p])) begin
          plane_taking[p] <= plane_push[p] && !src_last[p];
          plane_dropping[p] <= !plane_push[p] && !src_last[p];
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

      always_ff @(posedge plane_clock[p][e]) begin
        data <= src_data[256*p +: 256];
      end

      assign plane_data[p][e] = data;

      always_ff @(posedge clk) begin
        if (plane_load[p][e]) begin
          plane_bytes[p][e] <= src_bytes[5*p +: 5];
          plane_last[p][e] <= src_last[p];
          plane_error[p][e] <= src_error[p];
          plane_late[p][e] <= src_late[p];
          plane_cut[p][e] <= 1'b0;
        end else if (plane_overwrite[p] && plane_write_pointer[p] != 1'(e)) begin
          plane_last[p][e] <= 1'b1;
          plane_error[p][e] <= 1'b1;
          plane_cut[p][e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      plane_write_pointer <= 4'd0;
      plane_read_pointer <= 4'd0;
      spill_room <= 4'd0;
      for (int p = 0; p < 4; p++) begin
        plane_count[p] <= 2'd0;
      end
    end else begin
      plane_write_pointer <= plane_write_pointer ^ plane_push;
      plane_read_pointer <= plane_read_pointer ^ pop[3:0];
      for (int p = 0; p < 4; p++) begin
        plane_count[p] <= plane_count_next[p];
        spill_room[p] <= plane_count_next[p] != 2'd2;
      end
    end
  end

  // Buffer source control
  logic         buffer_room;
  logic         close_push;
  logic         cut_now;
  logic         low_run;
  logic [15:0]  low_count_next;
  logic [1:0]   buffer_count_next;
  logic [1:0]   outstanding_next;
  logic         close_pending_next;
  logic         final_read;
  logic         final_seen;
  logic         cut_cancel;
  logic [2:0]   committed;

  assign buffer_room = buffer_count != 2'd2 || pop[BUFFER];
  assign close_push = close_pending && !buf_cut && close_wait == 2'd0 && !buf_valid && buffer_room;
  assign buffer_count_next = buffer_count - {1'b0, pop[BUFFER]} + {1'b0, buf_valid || close_push};
  assign outstanding_next = outstanding + buf_reserve - {1'b0, buf_valid};

  // Note that every read of the packet has been issued
  assign final_read = buf_reserve != 2'd0 && buf_final;

  always_ff @(posedge clk) begin
    if (rst || !buf_active) begin
      final_seen <= 1'b0;
    end else if (final_read) begin
      final_seen <= 1'b1;
    end
  end

  // Count cycles of spill_tready low while a late packet is read. A
  // SPILL_TIMEOUT of 0 acts as 1, so the cut comes on the first low cycle.
  assign low_run = !ready_seen && buf_active && !final_seen && !close_pending && !buf_cut;
  assign low_count_next = (low_count == 16'hFFFF) ? low_count : low_count + 16'd1;
  assign cut_now = low_run && low_count_next >= spill_timeout;

  // Withdraw a cut whose packet had its last read issued by the cut cycle,
  // since its cells all reach the queue and nothing is lost
  assign cut_cancel = buf_cut && (final_seen || final_read);
  assign close_pending_next = cut_now || (close_pending && !close_push && !cut_cancel);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_seen <= 1'b0;
      low_count <= 16'd0;
      buf_cut <= 1'b0;
    end else begin
      ready_seen <= spill_tready;
      buf_cut <= cut_now;
      if (low_run && !cut_now) begin
        low_count <= low_count_next;
      end else begin
        low_count <= 16'd0;
      end
    end
  end

  // Place the closing transfer after every cell read before the cut
  // Reads issued in the cycle of buf_cut still belong to the cut packet,
  // because the reader sees the pulse only in that cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      close_pending <= 1'b0;
      close_wait <= 2'd0;
    end else begin
      close_pending <= close_pending_next;
      if (cut_now) begin
        close_wait <= outstanding_next;
      end else if (close_pending) begin
        close_wait <= close_wait + (buf_cut ? buf_reserve : 2'd0) - {1'b0, buf_valid};
      end
    end
  end

  // Offer only places that no read or closing transfer holds
  assign committed = {1'b0, buffer_count_next} + {1'b0, outstanding_next} + {2'b0, close_pending_next};

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= 2'd0;
      buffer_count <= 2'd0;
      buffer_write_pointer <= 1'b0;
      buffer_read_pointer <= 1'b0;
      buf_credit <= 2'd0;
    end else begin
      outstanding <= outstanding_next;
      buffer_count <= buffer_count_next;
      buffer_write_pointer <= buffer_write_pointer ^ (buf_valid || close_push);
      buffer_read_pointer <= buffer_read_pointer ^ pop[BUFFER];
      buf_credit <= (committed >= 3'd2) ? 2'd0 : 2'd2 - committed[1:0];
    end
  end

  // Store buffer cells and closing transfers
  for (genvar e = 0; e < 2; e++) begin : g_buffer
    rlb_icg u_gate (
      .clk     (clk),
      .en      ((buf_valid || close_push) && buffer_write_pointer == 1'(e)),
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

    assign buffer_data[e] = data;
    assign buffer_bytes[e] = bytes;
    assign buffer_last[e] = last;
    assign buffer_close[e] = close;
  end

  // Present each queue head
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      request[p] = plane_count[p] != 2'd0;
      head_bytes[p] = plane_bytes[p][plane_read_pointer[p]];
      head_last[p] = plane_last[p][plane_read_pointer[p]];
      head_error[p] = plane_error[p][plane_read_pointer[p]];
      head_late[p] = plane_late[p][plane_read_pointer[p]];
      head_cut[p] = plane_cut[p][plane_read_pointer[p]];
      head_null[p] = 1'b0;
    end
    request[BUFFER] = buffer_count != 2'd0;
    head_bytes[BUFFER] = buffer_bytes[buffer_read_pointer];
    head_last[BUFFER] = buffer_last[buffer_read_pointer];
    head_error[BUFFER] = buffer_close[buffer_read_pointer];
    head_late[BUFFER] = 1'b1;
    head_cut[BUFFER] = buffer_close[buffer_read_pointer];
    head_null[BUFFER] = buffer_close[buffer_read_pointer];
  end

  // Pick the next source after the last one served
  always_comb begin
    logic [SOURCES-1:0] upper;
    for (int s = 0; s < SOURCES; s++) begin
      above_last[s] = 3'(s) > last_grant;
    end
    upper = request & above_last;
    grant = '0;
    if (upper != '0) begin
      grant = upper & (~upper + 1'b1);
    end else begin
      grant = request & (~request + 1'b1);
    end
  end

  assign take = !skid_valid && request != '0;
  assign pop = take ? grant : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_grant <= 3'(BUFFER);
    end else if (take) begin
      for (int s = 0; s < SOURCES; s++) begin
        if (grant[s]) begin
          last_grant <= 3'(s);
        end
      end
    end
  end

  // Select the granted head
  always_comb begin
    next_data = '0;
    next_bytes = '0;
    next_null = 1'b0;
    next_last = 1'b0;
    next_error = 1'b0;
    next_late = 1'b0;
    next_cut = 1'b0;
    next_id = 3'd0;
    for (int p = 0; p < 4; p++) begin
      pick[p][0] = grant[p] && !plane_read_pointer[p];
      pick[p][1] = grant[p] && plane_read_pointer[p];
      next_data = next_data | ({256{pick[p][0]}} & plane_data[p][0]) | ({256{pick[p][1]}} & plane_data[p][1]);
    end
    pick[BUFFER][0] = grant[BUFFER] && !buffer_read_pointer;
    pick[BUFFER][1] = grant[BUFFER] && buffer_read_pointer;
    next_data = next_data | ({256{pick[BUFFER][0]}} & buffer_data[0]) | ({256{pick[BUFFER][1]}} & buffer_data[1]);
    for (int s = 0; s < SOURCES; s++) begin
      if (grant[s]) begin
        next_bytes = next_bytes | head_bytes[s];
        next_null = next_null | head_null[s];
        next_last = next_last | head_last[s];
        next_error = next_error | head_error[s];
        next_late = next_late | head_late[s];
        next_cut = next_cut | head_cut[s];
        next_id = next_id | 3'(s);
      end
    end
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

  // Hold the output register while spill_tready is low
  // AXI needs spill_tready at the output register's load enable in the same
  // cycle, so it reaches only that enable and skid_valid. The queues and the
  // arbiter work from registered state alone.
  assign out_load = !spill_tvalid || spill_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (out_load) begin
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  // Load the skid register on every take, so that it needs no spill_tready
  rlb_icg u_skid_gate (
    .clk     (clk),
    .en      (take),
    .test_en (scan_en),
    .gclk    (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= next_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_keep <= 32'd0;
      skid_last <= 1'b0;
      skid_id <= 3'd0;
      skid_user <= 2'd0;
    end else if (take) begin
      skid_keep <= next_keep;
      skid_last <= next_last;
      skid_id <= next_id;
      skid_user <= {next_error && next_last, next_late};
    end
  end

  rlb_icg u_out_gate (
    .clk     (clk),
    .en      (out_load && (skid_valid || take)),
    .test_en (scan_en),
    .gclk    (out_clock)
  );

  always_ff @(posedge out_clock) begin
    spill_tdata <= skid_valid ? skid_data : next_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spill_tvalid <= 1'b0;
      spill_tkeep <= 32'd0;
      spill_tlast <= 1'b0;
      spill_tid <= 3'd0;
      spill_tuser <= 2'd0;
    end else if (out_load) begin
      spill_tvalid <= skid_valid || take;
      if (skid_valid) begin
        spill_tkeep <= skid_keep;
        spill_tlast <= skid_last;
        spill_tid <= skid_id;
        spill_tuser <= skid_user;
      end else if (take) begin
        spill_tkeep <= next_keep;
        spill_tlast <= next_last;
        spill_tid <= next_id;
        spill_tuser <= {next_error && next_last, next_late};
      end
    end
  end

  // Check the reader against its credit
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(buf_valid && buffer_count == 2'd2 && !pop[BUFFER]));
      assert ({1'b0, outstanding} + {1'b0, buf_reserve} >= {2'b0, buf_valid});
    end
  end

endmodule
