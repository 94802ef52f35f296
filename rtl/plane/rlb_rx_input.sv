// Plane input register
module rlb_rx_input (
  input  logic         clk,
  input  logic [127:0] rx_tdata,
  input  logic [15:0]  rx_tkeep,
  input  logic         rx_tlast,
  input  logic         rx_tvalid,
  output logic [127:0] in_data,
  output logic [15:0]  in_keep,
  output logic         in_last,
  output logic         in_valid
);

  // Capture the pins in every cycle, reset included. The parser needs the beat
  // of the last reset cycle to find the first packet boundary after reset.
  always_ff @(posedge clk) begin
    in_data <= rx_tdata;
    in_keep <= rx_tkeep;
    in_last <= rx_tlast;
    in_valid <= rx_tvalid;
  end

endmodule
