// Release reorder and output
module rlb_release_out (
  input  logic           clk,
  input  logic           rst,

  input  logic [1:0]     lane_valid,
  input  logic [2*5-1:0] lane_seq,
  input  logic [1:0]     lane_last,
  input  logic [2*5-1:0] lane_bytes,
  input  logic [2*2-1:0] lane_plane,
  input  logic [2*256-1:0] lane_data,
  output logic [4:0]     rob_base,
  output logic [3:0]     release_done,

  input  logic           resp_valid,
  input  logic [255:0]   resp_data,
  output logic           resp_take,

  output logic [511:0]   rel_tdata,
  output logic [63:0]    rel_tkeep,
  output logic           rel_tlast,
  output logic [0:0]     rel_tuser,
  output logic           rel_tvalid,
  input  logic           rel_tready
);

  typedef struct packed {
    logic [511:0] data;
    logic [63:0]  keep;
    logic         last;
    logic         user;
  } beat_t;

  // Reorder buffer
  logic [15:0]  slot_valid;
  logic [255:0] slot_data [16];
  logic [15:0]  slot_last;
  logic [4:0]   slot_bytes [16];
  logic [1:0]   slot_plane [16];
  logic [3:0]   head_slot;
  logic [3:0]   pair_slot;

  // Beat assembly
  logic         in_packet;
  logic         cell_beat;
  logic         response_beat;
  logic         assemble;
  logic         single;
  beat_t        beat;
  logic [31:0]  first_keep;
  logic [31:0]  second_keep;

  // Output queue
  beat_t        queue [4];
  logic [1:0]   queue_read;
  logic [1:0]   queue_write;
  logic [2:0]   queue_count;
  logic         queue_pop;
  logic         output_load;

  // Land read data in the slot of its sequence number
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (lane_valid[l]) begin
        slot_data[lane_seq[5*l +: 4]] <= lane_data[256*l +: 256];
        slot_last[lane_seq[5*l +: 4]] <= lane_last[l];
        slot_bytes[lane_seq[5*l +: 4]] <= lane_bytes[5*l +: 5];
        slot_plane[lane_seq[5*l +: 4]] <= lane_plane[2*l +: 2];
      end
    end
  end

  // Take one or two cells in order when the queue has room
  assign head_slot = rob_base[3:0];
  assign pair_slot = rob_base[3:0] + 4'd1;
  assign single = slot_last[head_slot];
  assign response_beat = !in_packet && resp_valid && !queue_count[2];
  assign cell_beat = !response_beat && !queue_count[2] && slot_valid[head_slot]
                     && (single || slot_valid[pair_slot]);
  assign assemble = response_beat || cell_beat;
  assign resp_take = response_beat;

  assign first_keep = 32'hffff_ffff >> (5'd31 - slot_bytes[head_slot]);
  assign second_keep = 32'hffff_ffff >> (5'd31 - slot_bytes[pair_slot]);

  always_comb begin
    if (response_beat) begin
      beat = '{data: {256'd0, resp_data}, keep: {32'd0, 32'hffff_ffff}, last: 1'b1, user: 1'b1};
    end else if (single) begin
      beat = '{data: {slot_data[pair_slot], slot_data[head_slot]}, keep: {32'd0, first_keep},
               last: 1'b1, user: 1'b0};
    end else begin
      beat = '{data: {slot_data[pair_slot], slot_data[head_slot]},
               keep: {slot_last[pair_slot] ? second_keep : 32'hffff_ffff, 32'hffff_ffff},
               last: slot_last[pair_slot], user: 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 16'd0;
      rob_base <= 5'd0;
      in_packet <= 1'b0;
      release_done <= 4'd0;
    end else begin
      release_done <= 4'd0;
      if (cell_beat) begin
        slot_valid[head_slot] <= 1'b0;
        if (!single) begin
          slot_valid[pair_slot] <= 1'b0;
        end
        rob_base <= rob_base + (single ? 5'd1 : 5'd2);
        in_packet <= !beat.last;
        if (beat.last) begin
          release_done[single ? slot_plane[head_slot] : slot_plane[pair_slot]] <= 1'b1;
        end
      end
      for (int l = 0; l < 2; l++) begin
        if (lane_valid[l]) begin
          slot_valid[lane_seq[5*l +: 4]] <= 1'b1;
        end
      end
    end
  end

  // Check that no landing cell overwrites a waiting one
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int l = 0; l < 2; l++) begin
        assert (!(lane_valid[l] && slot_valid[lane_seq[5*l +: 4]]));
      end
    end
  end

  // Queue beats in front of the output register
  assign output_load = !rel_tvalid || rel_tready;
  assign queue_pop = output_load && queue_count != 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_read <= 2'd0;
      queue_write <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (assemble && !(output_load && queue_count == 3'd0)) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + {2'd0, assemble && !(output_load && queue_count == 3'd0)}
                     - {2'd0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (assemble) begin
      queue[queue_write] <= beat;
    end
  end

  // Drive the release port
  always_ff @(posedge clk) begin
    if (rst) begin
      rel_tvalid <= 1'b0;
    end else if (output_load) begin
      rel_tvalid <= queue_count != 3'd0 || assemble;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      if (queue_count != 3'd0) begin
        {rel_tdata, rel_tkeep, rel_tlast, rel_tuser} <= queue[queue_read];
      end else if (assemble) begin
        {rel_tdata, rel_tkeep, rel_tlast, rel_tuser} <= beat;
      end
    end
  end

endmodule
