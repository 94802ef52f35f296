// Plane cell packer
module rlb_cell_pack (
  input  logic         clk,
  input  logic         rst,

  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [4:0]   beat_bytes,
  input  logic         beat_bad,
  output logic         beat_ready,

  output logic         cell_valid,
  output logic [255:0] cell_data,
  output logic         cell_first,
  output logic         cell_last,
  output logic [5:0]   cell_bytes,
  output logic         cell_bad,
  input  logic         cell_ready
);

  logic         half_valid;
  logic [127:0] half_data;
  logic         half_first;
  logic         take;
  logic         complete;

  // A beat that completes a cell needs the output register, so ready
  // follows only the output register and never the incoming beat.
  assign beat_ready = !cell_valid || cell_ready;
  assign take = beat_valid && beat_ready;
  assign complete = take && (half_valid || beat_last);

  // Hold the first half of a cell
  always_ff @(posedge clk) begin
    if (rst) begin
      half_valid <= 1'b0;
      half_first <= 1'b0;
    end else if (take) begin
      half_valid <= !half_valid && !beat_last;
      half_first <= beat_first;
    end
  end

  always_ff @(posedge clk) begin
    if (take && !half_valid) begin
      half_data <= beat_data;
    end
  end

  // Load the output register
  // Only cell_valid takes the reset. A plane cut asserts asynchronously, so at its first edge each flop may take the
  // reset or the load, and admission sees the cut two cycles later. The fields always load, so that a valid cell is
  // whole: a cleared error flag would pass a bad packet.
  always_ff @(posedge clk) begin
    if (rst) begin
      cell_valid <= 1'b0;
    end else if (complete) begin
      cell_valid <= 1'b1;
    end else if (cell_ready) begin
      cell_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      cell_first <= half_valid ? half_first : beat_first;
      cell_last <= beat_last;
      cell_bytes <= half_valid ? 6'd16 + {1'b0, beat_bytes} : {1'b0, beat_bytes};
      cell_bad <= beat_last && beat_bad;
    end
  end

  // Place the first beat in bytes 0 to 15
  always_ff @(posedge clk) begin
    if (complete) begin
      cell_data[127:0] <= half_valid ? half_data : beat_data;
      cell_data[255:128] <= beat_data;
    end
  end

endmodule
