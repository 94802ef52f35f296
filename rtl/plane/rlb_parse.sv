// Plane header parser and packet checks
module rlb_parse (
  input  logic         clk,
  input  logic         rst,

  input  logic [127:0] in_data,
  input  logic [15:0]  in_keep,
  input  logic         in_last,
  input  logic         in_valid,

  output logic         beat_valid,
  output logic         beat_first,
  output logic         beat_last,
  input  logic         crc_good,

  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_first,
  output logic         out_last,
  output logic [4:0]   out_bytes,
  output logic         out_bad
);

  localparam logic [3:0] TYPE_CONFIG = 4'd2;
  localparam logic [8:0] MAX_BEATS = 9'd256;

  // Packet state
  logic         in_packet;
  logic         dropping;
  logic         skipping;
  logic [8:0]   beat_count;
  logic [7:0]   final_index;
  logic [15:0]  final_keep;
  logic         packet_bad;

  // Stage 1 and 2 beats
  logic [127:0] beat_data;
  logic [4:0]   beat_bytes;
  logic         beat_bad;
  logic         stage_valid;
  logic [127:0] stage_data;
  logic         stage_first;
  logic         stage_last;
  logic [4:0]   stage_bytes;
  logic         stage_bad;

  logic [3:0]   header_type;
  logic [15:0]  header_length;
  logic [11:0]  length_less_one;
  logic         header_bad;
  logic         start;
  logic         extend;
  logic         cut;
  logic         gap;
  logic         ends;
  logic         error;
  logic [4:0]   keep_count;
  logic [15:0]  keep_expected;

  // Decode the header of a first beat
  assign header_type = in_data[3:0];
  assign header_length = in_data[23:8];
  assign length_less_one = header_length[11:0] - 12'd1;
  assign header_bad = header_length < 16'd20
                      || header_length > 16'd4096
                      || header_type > TYPE_CONFIG
                      || (header_type == TYPE_CONFIG && header_length != 16'd32);

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      keep_expected[i] = 4'(i) <= length_less_one[3:0];
    end
  end

  // Classify the beat
  assign start = in_valid && !in_packet && !dropping && !skipping;
  assign extend = in_valid && in_packet;
  assign cut = extend && beat_count == MAX_BEATS;
  assign gap = in_packet && !in_valid;
  assign ends = in_last || cut;

  // Check tkeep, the header length and the beat count. A single beat holds
  // under 20 bytes, so a packet that starts and ends in one beat is a runt.
  always_comb begin
    if (start) begin
      error = in_last || header_bad || in_keep != 16'hFFFF;
    end else if (cut) begin
      error = 1'b1;
    end else if (in_last) begin
      error = in_keep != final_keep || beat_count[7:0] != final_index;
    end else begin
      error = in_keep != 16'hFFFF;
    end
  end

  // Count the bytes of a last beat from its highest tkeep bit
  always_comb begin
    keep_count = 5'd16;
    for (int i = 0; i < 16; i++) begin
      if (in_keep[i]) begin
        keep_count = 5'(i + 1);
      end
    end
  end

  // Track packet boundaries. A packet under way when the reset ends is
  // dropped up to its tlast or the next idle cycle, whichever comes first. The
  // rest of a packet cut at a gap or at the beat limit is dropped up to its
  // tlast beat, idle cycles included.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet <= 1'b0;
      dropping <= in_valid && !in_last;
      skipping <= 1'b0;
    end else if (skipping) begin
      skipping <= !(in_valid && in_last);
    end else if (dropping) begin
      dropping <= in_valid && !in_last;
    end else if (in_valid) begin
      in_packet <= !ends;
      skipping <= cut && !in_last;
    end else begin
      in_packet <= 1'b0;
      skipping <= in_packet;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      beat_count <= 9'd1;
      final_index <= length_less_one[11:4];
      final_keep <= keep_expected;
    end else if (extend) begin
      beat_count <= beat_count + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      packet_bad <= error;
    end else if (extend) begin
      packet_bad <= packet_bad || error;
    end
  end

  // Register stage 1 beside the first CRC stage
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= start || extend;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= in_data;
    beat_first <= start;
    beat_last <= ends;
    beat_bytes <= in_last ? keep_count : 5'd16;
    beat_bad <= error || (extend && packet_bad);
  end

  // End the open packet at a gap while its latest beat is in stage 1
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_data <= beat_data;
    stage_first <= beat_first;
    stage_last <= beat_last || gap;
    stage_bytes <= beat_bytes;
    stage_bad <= beat_bad || gap;
  end

  // Join the CRC result on the last beat
  assign out_valid = stage_valid;
  assign out_data = stage_data;
  assign out_first = stage_first;
  assign out_last = stage_last;
  assign out_bytes = stage_bytes;
  assign out_bad = stage_last && (stage_bad || !crc_good);

endmodule
