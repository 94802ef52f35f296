// Plane CRC-32
module rlb_crc32 (
  input  logic         clk,
  input  logic         rst,

  input  logic [127:0] in_data,
  input  logic [15:0]  in_keep,

  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic         beat_last,

  output logic         crc_good
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB8_8320;
  localparam logic [31:0] RESIDUE = 32'hDEBB_20E3;

  // Step the reflected register over the low bits of data
  function automatic logic [31:0] advance(input logic [31:0] state, input logic [127:0] data, input int bits);
    logic [31:0] value;
    value = state;
    for (int k = 0; k < bits; k++) begin
      value = {1'b0, value[31:1]} ^ ((value[0] ^ data[k]) ? POLYNOMIAL : 32'd0);
    end
    return value;
  endfunction

  // Data bits that feed each register bit over one beat
  function automatic logic [32*128-1:0] data_masks();
    logic [32*128-1:0] masks;
    logic [31:0] column;
    masks = '0;
    for (int k = 0; k < 128; k++) begin
      column = advance(32'd0, 128'd1 << k, 128);
      for (int j = 0; j < 32; j++) begin
        masks[j*128+k] = column[j];
      end
    end
    return masks;
  endfunction

  // Register bits that feed each register bit over one beat
  function automatic logic [32*32-1:0] state_masks();
    logic [32*32-1:0] masks;
    logic [31:0] column;
    masks = '0;
    for (int m = 0; m < 32; m++) begin
      column = advance(32'd1 << m, 128'd0, 128);
      for (int j = 0; j < 32; j++) begin
        masks[j*32+m] = column[j];
      end
    end
    return masks;
  endfunction

  // Residue of a good packet after zero padding to a whole beat
  function automatic logic [16*32-1:0] padded_residues();
    logic [16*32-1:0] values;
    for (int b = 1; b <= 16; b++) begin
      values[(b-1)*32 +: 32] = advance(RESIDUE, 128'd0, 8 * (16 - b));
    end
    return values;
  endfunction

  localparam logic [32*128-1:0] DATA_MASK = data_masks();
  localparam logic [32*32-1:0] STATE_MASK = state_masks();
  localparam logic [16*32-1:0] PADDED_RESIDUE = padded_residues();
  localparam logic [31:0] FIRST_STATE = advance(32'hFFFF_FFFF, 128'd0, 128);

  logic [127:0] masked_data;
  logic [31:0]  data_term;
  logic [31:0]  end_residue;
  logic [31:0]  data_term_q;
  logic [31:0]  end_residue_q;
  logic [31:0]  state_term;
  logic [31:0]  state_next;
  logic [31:0]  state;

  // Clear the bytes beyond tkeep
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      masked_data[8*i +: 8] = in_data[8*i +: 8] & {8{in_keep[i]}};
    end
  end

  // Fold the beat's data into one term
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      data_term[j] = ^(masked_data & DATA_MASK[j*128 +: 128]);
    end
  end

  // Select the residue for the valid byte count of a last beat. A good packet
  // whose last beat is padded with zeros to 16 bytes leaves the good-packet
  // residue advanced by the padding, so the register is compared with zero
  // after that value is folded in.
  always_comb begin
    end_residue = in_keep[15] ? PADDED_RESIDUE[15*32 +: 32] : 32'd0;
    for (int b = 1; b < 16; b++) begin
      if (in_keep[b-1] && !in_keep[b]) begin
        end_residue = end_residue | PADDED_RESIDUE[(b-1)*32 +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    data_term_q <= data_term;
    end_residue_q <= end_residue;
  end

  // Advance the register by one beat
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      state_term[j] = ^(state & STATE_MASK[j*32 +: 32]);
    end
  end

  assign state_next = (beat_first ? FIRST_STATE : state_term)
                      ^ data_term_q
                      ^ (beat_last ? end_residue_q : 32'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= '0;
    end else if (beat_valid) begin
      state <= state_next;
    end
  end

  assign crc_good = state == 32'd0;

endmodule
