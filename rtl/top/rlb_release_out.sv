// Release reorder buffer and output
module rlb_release_out (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic [1:0]       issue_valid,
  input  logic [2*4-1:0]   issue_slot,
  input  logic [1:0]       lane_valid,
  input  logic [2*5-1:0]   lane_seq,
  input  logic [1:0]       lane_last,
  input  logic [2*5-1:0]   lane_bytes,
  input  logic [2*2-1:0]   lane_plane,
  input  logic [2*256-1:0] lane_data,
  output logic [4:0]       rob_base,
  output logic [3:0]       release_done,

  input  logic             resp_valid,
  input  logic [255:0]     resp_data,
  output logic             resp_take,

  output logic [511:0]     rel_tdata,
  output logic [63:0]      rel_tkeep,
  output logic             rel_tlast,
  output logic [0:0]       rel_tuser,
  output logic             rel_tvalid,
  input  logic             rel_tready
);

  // Wide selects take their select from a register copy per 64 bits
  localparam int PARTS = 4;
  localparam int PART = 256 / PARTS;

  // The buffer holds 16 cell positions as eight rows of two. Every packet starts at an even
  // position, so the lower half of a beat is always the even cell of a row and the upper half
  // the odd one, and the buffer doubles as the output queue.
  logic [15:0]  slot_valid;
  logic [15:0]  slot_load;
  logic [15:0][PARTS-1:0] slot_upper;
  logic [15:0]  slot_clock;
  logic [15:0][255:0] slot_data;
  logic [15:0]  slot_last;
  logic [15:0][4:0] slot_bytes;
  logic [15:0][1:0] slot_plane;

  // Beat assembly
  logic [7:0]   head_row;
  logic [7:0]   head_copy [2*PARTS];
  logic [255:0] low_data;
  logic [255:0] high_data;
  logic [4:0]   low_bytes;
  logic [4:0]   high_bytes;
  logic [1:0]   low_plane;
  logic [1:0]   high_plane;
  logic         low_valid;
  logic         high_valid;
  logic         low_last;
  logic         high_last;
  logic [31:0]  low_keep;
  logic [31:0]  high_keep;
  logic         beat_ready;
  logic         in_packet;

  // Response held for the output
  logic         resp_held;
  logic         resp_held_next;
  logic         in_packet_next;
  logic [PARTS-1:0] response_select;
  logic [255:0] resp_copy;
  logic         resp_clock;

  // Output stage
  logic         response_wait;
  logic         response_beat;
  logic         cell_beat;
  logic         take;
  logic [511:0] beat_data;
  logic [63:0]  beat_keep;
  logic         beat_last;
  logic         skid_valid;
  logic [2*PARTS-1:0] skid_select;
  logic         skid_clock;
  logic [511:0] skid_data;
  logic [63:0]  skid_keep;
  logic         skid_last;
  logic         skid_user;
  logic         output_load;
  logic         output_clock;
  logic         control_clock;

  // Decode the landing positions a cycle ahead of the data
  // Lane 1 wins a position that both lanes name, which the scheduler never does.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_load <= 16'd0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        slot_load[s] <= (issue_valid[0] && issue_slot[3:0] == 4'(s)) || (issue_valid[1] && issue_slot[7:4] == 4'(s));
      end
    end
  end

  // Keep every select copy as a flop of its own, which synthesis would otherwise merge
  for (genvar s = 0; s < 16; s++) begin : g_upper
    for (genvar c = 0; c < PARTS; c++) begin : g_copy
      (* keep *)
      always_ff @(posedge clk) begin
        if (rst) begin
          slot_upper[s][c] <= 1'b0;
        end else begin
          slot_upper[s][c] <= issue_valid[1] && issue_slot[7:4] == 4'(s);
        end
      end
    end
  end

  // Land read data in the position of its sequence number
  for (genvar s = 0; s < 16; s++) begin : g_slot
    rlb_icg u_gate (
      .clk     (clk),
      .en      (slot_load[s]),
      .test_en (scan_en),
      .gclk    (slot_clock[s])
    );

    logic [255:0] data;
    logic         last;
    logic [4:0]   bytes;
    logic [1:0]   plane;

    for (genvar c = 0; c < PARTS; c++) begin : g_part
      always_ff @(posedge slot_clock[s]) begin
        data[PART*c +: PART] <= slot_upper[s][c] ? lane_data[256 + PART*c +: PART] : lane_data[PART*c +: PART];
      end
    end

    always_ff @(posedge slot_clock[s]) begin
      last <= slot_upper[s][0] ? lane_last[1] : lane_last[0];
      bytes <= slot_upper[s][0] ? lane_bytes[9:5] : lane_bytes[4:0];
      plane <= slot_upper[s][0] ? lane_plane[3:2] : lane_plane[1:0];
    end

    assign slot_data[s] = data;
    assign slot_last[s] = last;
    assign slot_bytes[s] = bytes;
    assign slot_plane[s] = plane;
  end

  // Check that no landing cell overwrites a waiting one
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int l = 0; l < 2; l++) begin
        assert (!(lane_valid[l] && slot_valid[lane_seq[5*l +: 4]]));
      end
    end
  end

  // Offer the head row as one beat
  always_comb begin
    low_data = '0;
    high_data = '0;
    low_bytes = '0;
    high_bytes = '0;
    low_plane = '0;
    high_plane = '0;
    low_last = 1'b0;
    high_last = 1'b0;
    low_valid = 1'b0;
    high_valid = 1'b0;
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < PARTS; c++) begin
        low_data[PART*c +: PART] = low_data[PART*c +: PART] | ({PART{head_copy[c][r]}} & slot_data[2*r][PART*c +: PART]);
        high_data[PART*c +: PART] = high_data[PART*c +: PART]
                                    | ({PART{head_copy[PARTS+c][r]}} & slot_data[2*r+1][PART*c +: PART]);
      end
      low_bytes = low_bytes | ({5{head_row[r]}} & slot_bytes[2*r]);
      high_bytes = high_bytes | ({5{head_row[r]}} & slot_bytes[2*r+1]);
      low_plane = low_plane | ({2{head_row[r]}} & slot_plane[2*r]);
      high_plane = high_plane | ({2{head_row[r]}} & slot_plane[2*r+1]);
      low_last = low_last | (head_row[r] & slot_last[2*r]);
      high_last = high_last | (head_row[r] & slot_last[2*r+1]);
      low_valid = low_valid | (head_row[r] & slot_valid[2*r]);
      high_valid = high_valid | (head_row[r] & slot_valid[2*r+1]);
    end
  end

  // Every cell but a packet's last carries 32 bytes, so its keep is all ones
  assign beat_ready = low_valid && (low_last || high_valid);
  assign low_keep = 32'hffff_ffff >> (5'd31 - low_bytes);
  assign high_keep = low_last ? 32'd0 : 32'hffff_ffff >> (5'd31 - high_bytes);

  // Hold the waiting response in a register of its own
  // The configuration unit keeps its copy until resp_take, so its count of waiting responses
  // does not change.
  assign resp_held_next = !resp_take && (resp_valid || resp_held);
  assign in_packet_next = cell_beat ? !low_last && !high_last : in_packet;

  always_ff @(posedge clk) begin
    if (rst) begin
      resp_held <= 1'b0;
      response_wait <= 1'b0;
    end else begin
      resp_held <= resp_held_next;
      response_wait <= resp_held_next && !in_packet_next;
    end
  end

  for (genvar c = 0; c < PARTS; c++) begin : g_response_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        response_select[c] <= 1'b0;
      end else begin
        response_select[c] <= resp_held_next && !in_packet_next;
      end
    end
  end

  rlb_icg u_response_gate (
    .clk     (clk),
    .en      (resp_valid && !resp_held),
    .test_en (scan_en),
    .gclk    (resp_clock)
  );

  always_ff @(posedge resp_clock) begin
    resp_copy <= resp_data;
  end

  // Take a beat into the output stage from registered state alone
  // A waiting response stops the packets at their next boundary and goes out once the output
  // register is empty, so it never waits in the skid register and at most one response is
  // held past the configuration unit.
  assign response_beat = response_wait && !rel_tvalid;
  assign cell_beat = !response_wait && !skid_valid && beat_ready;
  assign take = response_beat || cell_beat;
  assign resp_take = response_beat;

  // A cell beat never leaves while a response waits, so the response select can be the wait flag
  always_comb begin
    beat_data[511:256] = high_data;
    for (int c = 0; c < PARTS; c++) begin
      beat_data[PART*c +: PART] = response_select[c] ? resp_copy[PART*c +: PART] : low_data[PART*c +: PART];
    end
  end

  assign beat_keep = response_beat ? {32'd0, 32'hffff_ffff} : {high_keep, low_keep};
  assign beat_last = response_beat || low_last || high_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 16'd0;
      rob_base <= 5'd0;
      head_row <= 8'd1;
      for (int c = 0; c < 2 * PARTS; c++) begin
        head_copy[c] <= 8'd1;
      end
      in_packet <= 1'b0;
      release_done <= 4'd0;
    end else begin
      in_packet <= in_packet_next;
      release_done <= 4'd0;
      if (cell_beat) begin
        for (int r = 0; r < 8; r++) begin
          if (head_row[r]) begin
            slot_valid[2*r] <= 1'b0;
            slot_valid[2*r+1] <= 1'b0;
          end
        end
        rob_base <= rob_base + 5'd2;
        head_row <= {head_row[6:0], head_row[7]};
        for (int c = 0; c < 2 * PARTS; c++) begin
          head_copy[c] <= {head_copy[c][6:0], head_copy[c][7]};
        end
        if (low_last) begin
          release_done[low_plane] <= 1'b1;
        end else if (high_last) begin
          release_done[high_plane] <= 1'b1;
        end
      end
      for (int s = 0; s < 16; s++) begin
        if (slot_load[s]) begin
          slot_valid[s] <= 1'b1;
        end
      end
    end
  end

  // Keep a taken beat that the port cannot accept yet
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (output_load) begin
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  for (genvar c = 0; c < 2 * PARTS; c++) begin : g_skid_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        skid_select[c] <= 1'b0;
      end else if (output_load) begin
        skid_select[c] <= 1'b0;
      end else if (take) begin
        skid_select[c] <= 1'b1;
      end
    end
  end

  rlb_icg u_skid_gate (
    .clk     (clk),
    .en      (take),
    .test_en (scan_en),
    .gclk    (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= beat_data;
  end

  always_ff @(posedge skid_clock) begin
    skid_keep <= beat_keep;
    skid_last <= beat_last;
    skid_user <= response_beat;
  end

  // Drive the release port
  // rel_tready reaches only the output register's load and the skid flag, as AXI4-Stream needs
  // it in the same cycle. The upper half of a response beat carries whatever the buffer holds,
  // because its tkeep is 0.
  assign output_load = !rel_tvalid || rel_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      rel_tvalid <= 1'b0;
    end else if (output_load) begin
      rel_tvalid <= skid_valid || take;
    end
  end

  rlb_icg u_output_gate (
    .clk     (clk),
    .en      (output_load && (skid_valid || take)),
    .test_en (scan_en),
    .gclk    (output_clock)
  );

  always_ff @(posedge output_clock) begin
    for (int c = 0; c < 2 * PARTS; c++) begin
      rel_tdata[PART*c +: PART] <= skid_select[c] ? skid_data[PART*c +: PART] : beat_data[PART*c +: PART];
    end
  end

  // Clear the port's control fields in reset through their own clock gate
  rlb_icg u_control_gate (
    .clk     (clk),
    .en      (rst || (output_load && (skid_valid || take))),
    .test_en (scan_en),
    .gclk    (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (rst) begin
      rel_tkeep <= 64'd0;
      rel_tlast <= 1'b0;
      rel_tuser <= 1'b0;
    end else begin
      for (int c = 0; c < 2 * PARTS; c++) begin
        rel_tkeep[8*c +: 8] <= skid_select[c] ? skid_keep[8*c +: 8] : beat_keep[8*c +: 8];
      end
      rel_tlast <= skid_valid ? skid_last : beat_last;
      rel_tuser <= skid_valid ? skid_user : response_beat;
    end
  end

endmodule
