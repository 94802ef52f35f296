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
  logic [15:0][PARTS-1:0] slot_lower;
  logic [15:0]  slot_clock;
  logic [15:0][255:0] slot_data;
  logic [15:0]  slot_last;
  logic [15:0][4:0] slot_bytes;
  logic [15:0][1:0] slot_plane;

  // Beat assembly
  logic [7:0]   head_row;
  logic [7:0]   head_control;
  logic [PARTS-1:0][7:0] low_copy;
  logic [PARTS-1:0][7:0] high_copy;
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
  logic         cell_ready;
  logic [7:0]   head_step;
  logic         packet_step;
  logic [4:0]   base_step;
  logic [3:0]   done_step;
  logic [15:0]  valid_step;

  // Output stage
  logic         response_wait;
  logic [PARTS-1:0] response_select;
  logic         response_step;
  logic         response_hold;
  logic         response_next;
  logic         response_beat;
  logic         stage_room;
  logic         cell_take;
  logic         skid_full;
  logic         skid_clock;
  logic [511:0] skid_data;
  logic [63:0]  skid_keep;
  logic         skid_last;
  logic [511:0] beat_data;
  logic [63:0]  beat_keep;
  logic         beat_last;
  logic         beat_user;
  logic         output_load;
  logic         output_fill;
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

  // Keep every lane select copy as a flop of its own, which synthesis would otherwise merge
  // Both polarities are registered so that each landing bit is a single AND-OR of the two lanes.
  for (genvar s = 0; s < 16; s++) begin : g_lane_select
    for (genvar c = 0; c < PARTS; c++) begin : g_copy
      (* keep *)
      always_ff @(posedge clk) begin
        if (rst) begin
          slot_upper[s][c] <= 1'b0;
          slot_lower[s][c] <= 1'b0;
        end else begin
          slot_upper[s][c] <= issue_valid[1] && issue_slot[7:4] == 4'(s);
          slot_lower[s][c] <= !(issue_valid[1] && issue_slot[7:4] == 4'(s));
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
        data[PART*c +: PART] <= ({PART{slot_upper[s][c]}} & lane_data[256 + PART*c +: PART])
                                | ({PART{slot_lower[s][c]}} & lane_data[PART*c +: PART]);
      end
    end

    always_ff @(posedge slot_clock[s]) begin
      last <= (slot_upper[s][0] && lane_last[1]) || (slot_lower[s][0] && lane_last[0]);
      bytes <= ({5{slot_upper[s][0]}} & lane_bytes[9:5]) | ({5{slot_lower[s][0]}} & lane_bytes[4:0]);
      plane <= ({2{slot_upper[s][0]}} & lane_plane[3:2]) | ({2{slot_lower[s][0]}} & lane_plane[1:0]);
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

  // Offer the head row, or the waiting response in the lower half, as one beat
  always_comb begin
    for (int c = 0; c < PARTS; c++) begin
      low_data[PART*c +: PART] = {PART{response_select[c]}} & resp_data[PART*c +: PART];
    end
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
        low_data[PART*c +: PART] = low_data[PART*c +: PART] | ({PART{low_copy[c][r]}} & slot_data[2*r][PART*c +: PART]);
        high_data[PART*c +: PART] = high_data[PART*c +: PART] | ({PART{high_copy[c][r]}} & slot_data[2*r+1][PART*c +: PART]);
      end
      low_bytes = low_bytes | ({5{head_row[r]}} & slot_bytes[2*r]);
      high_bytes = high_bytes | ({5{head_row[r]}} & slot_bytes[2*r+1]);
      low_plane = low_plane | ({2{head_row[r]}} & slot_plane[2*r]);
      high_plane = high_plane | ({2{head_row[r]}} & slot_plane[2*r+1]);
      low_last = low_last | (head_control[r] & slot_last[2*r]);
      high_last = high_last | (head_control[r] & slot_last[2*r+1]);
      low_valid = low_valid | (head_control[r] & slot_valid[2*r]);
      high_valid = high_valid | (head_control[r] & slot_valid[2*r+1]);
    end
  end

  // Every cell but a packet's last carries 32 bytes, so its keep is all ones
  assign beat_ready = low_valid && (low_last || high_valid);
  assign low_keep = 32'hffff_ffff >> (5'd31 - low_bytes);
  assign high_keep = low_last ? 32'd0 : 32'hffff_ffff >> (5'd31 - high_bytes);

  // Choose the next beat from registered state
  // A waiting response stops the packets at their next boundary and is taken only into an empty
  // output register, so resp_take does not depend on rel_tready.
  // The buffer advances whenever the skid register is empty, so rel_tready reaches none of its state.
  assign cell_ready = !response_wait && beat_ready;
  assign stage_room = !skid_full;
  assign cell_take = stage_room && cell_ready;
  assign response_beat = response_wait && !rel_tvalid;
  assign resp_take = response_beat;

  // Form every pointer's next value for a take and for a hold
  // The wait stays set for the cycle after a take, in which the output register is full, so that
  // a second response that the configuration unit shows then still goes ahead of the next packet.
  // The configuration unit holds resp_data until resp_take, so the response needs no copy here.
  assign head_step = cell_ready ? {head_row[6:0], head_row[7]} : head_row;
  assign packet_step = cell_ready ? !low_last && !high_last : in_packet;
  assign response_step = response_beat || (resp_valid && !packet_step);
  assign response_hold = response_beat || (resp_valid && !in_packet);
  assign response_next = stage_room ? response_step : response_hold;
  assign base_step = cell_ready ? rob_base + 5'd2 : rob_base;

  always_comb begin
    done_step = 4'd0;
    if (cell_ready && low_last) begin
      done_step[low_plane] = 1'b1;
    end else if (cell_ready && high_last) begin
      done_step[high_plane] = 1'b1;
    end
    for (int r = 0; r < 8; r++) begin
      valid_step[2*r] = slot_valid[2*r] && !(cell_ready && head_control[r]);
      valid_step[2*r+1] = slot_valid[2*r+1] && !(cell_ready && head_control[r]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet <= 1'b0;
      head_row <= 8'd1;
      rob_base <= 5'd0;
      release_done <= 4'd0;
      slot_valid <= 16'd0;
    end else begin
      in_packet <= stage_room ? packet_step : in_packet;
      head_row <= stage_room ? head_step : head_row;
      rob_base <= stage_room ? base_step : rob_base;
      release_done <= stage_room ? done_step : 4'd0;
      slot_valid <= slot_load | (stage_room ? valid_step : slot_valid);
    end
  end

  // Keep a copy of the head row for the beat's valid and last flags, apart from the wide selects
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      head_control <= 8'd1;
    end else if (cell_take) begin
      head_control <= {head_control[6:0], head_control[7]};
    end
  end

  // Keep the wait flag and every select copy as flops of their own
  // The lower half's copies are 0 while the response is next, so the response joins their AND-OR.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      response_wait <= 1'b0;
    end else begin
      response_wait <= response_next;
    end
  end

  for (genvar c = 0; c < PARTS; c++) begin : g_select_copy
    logic [7:0] low_step;
    logic [7:0] low_hold;
    logic [7:0] high_step;

    assign low_step = response_step ? 8'd0 : head_step;
    assign low_hold = response_hold ? 8'd0 : head_row;
    assign high_step = cell_ready ? {high_copy[c][6:0], high_copy[c][7]} : high_copy[c];

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        response_select[c] <= 1'b0;
      end else begin
        response_select[c] <= response_next;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        low_copy[c] <= 8'd1;
      end else begin
        low_copy[c] <= stage_room ? low_step : low_hold;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        high_copy[c] <= 8'd1;
      end else if (stage_room) begin
        high_copy[c] <= high_step;
      end
    end
  end

  // Keep a beat taken while the port is stalled
  rlb_icg u_skid_gate (
    .clk     (clk),
    .en      (cell_take),
    .test_en (scan_en),
    .gclk    (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= {high_data, low_data};
    skid_keep <= {high_keep, low_keep};
    skid_last <= low_last || high_last;
  end

  // Pick the skid beat, a response or the buffer's beat
  // The upper half of a response beat carries whatever the buffer holds, because its tkeep is 0.
  assign beat_data = skid_full ? skid_data : {high_data, low_data};
  assign beat_keep = skid_full ? skid_keep : response_wait ? {32'd0, 32'hffff_ffff} : {high_keep, low_keep};
  assign beat_last = skid_full ? skid_last : response_wait || low_last || high_last;
  assign beat_user = !skid_full && response_wait;

  // Drive the release port
  // The output register holds its beat through a select on D, not through its clock gate, because
  // a gate enable from rel_tready missed setup by up to 282 ps. The gates open on registered state.
  assign output_load = !rel_tvalid || rel_tready;
  assign output_fill = skid_full || response_beat || cell_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      rel_tvalid <= 1'b0;
      skid_full <= 1'b0;
    end else begin
      rel_tvalid <= output_load ? output_fill : rel_tvalid;
      skid_full <= !output_load && (skid_full || cell_ready);
    end
  end

  rlb_icg u_output_gate (
    .clk     (clk),
    .en      (output_fill),
    .test_en (scan_en),
    .gclk    (output_clock)
  );

  always_ff @(posedge output_clock) begin
    rel_tdata <= output_load ? beat_data : rel_tdata;
  end

  // Clear the port's control fields in reset through their own clock gate
  rlb_icg u_control_gate (
    .clk     (clk),
    .en      (rst || output_fill),
    .test_en (scan_en),
    .gclk    (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (rst) begin
      rel_tkeep <= 64'd0;
      rel_tlast <= 1'b0;
      rel_tuser <= 1'b0;
    end else if (output_load) begin
      rel_tkeep <= beat_keep;
      rel_tlast <= beat_last;
      rel_tuser <= beat_user;
    end
  end

  // Check that the skid register fills only behind a held beat
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!skid_full || rel_tvalid);
      assert (!(skid_full && response_beat));
    end
  end

endmodule
