// Spill and configuration cell routing
module rlb_cell_route (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic [4*2-1:0]   cell_kind,
  input  logic [3:0]       cell_last,
  input  logic [4*11-1:0]  cell_aux,
  input  logic [4*256-1:0] cell_data,

  output logic [3:0]       src_valid,
  output logic [4*256-1:0] src_data,
  output logic [4*5-1:0]   src_bytes,
  output logic [3:0]       src_first,
  output logic [3:0]       src_last,
  output logic [3:0]       src_error,
  output logic [3:0]       src_late,
  output logic [3:0]       src_null,

  output logic             cfg_valid,
  output logic [1:0]       cfg_plane,
  output logic [255:0]     cfg_data,
  output logic             cfg_error
);

  localparam logic [1:0] KIND_SPILL = 2'd2;
  localparam logic [1:0] KIND_CONFIG = 2'd3;

  logic [3:0]   in_packet;
  logic [3:0]   config_held;
  logic [3:0]   config_take;
  logic [3:0]   config_error;
  logic [3:0]   data_clock;

  // Register spill cells
  always_ff @(posedge clk) begin
    if (rst) begin
      src_valid <= 4'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        src_valid[p] <= cell_kind[2*p +: 2] == KIND_SPILL;
      end
    end
  end

  // Register spill and configuration cell data, both kinds having bit 1 of the kind set
  for (genvar p = 0; p < 4; p++) begin : g_data
    rlb_icg u_gate (
      .clk     (clk),
      .en      (cell_kind[2*p+1]),
      .test_en (scan_en),
      .gclk    (data_clock[p])
    );

    logic [255:0] data;

    always_ff @(posedge data_clock[p]) begin
      data <= cell_data[256*p +: 256];
    end

    assign src_data[256*p +: 256] = data;
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (cell_kind[2*p +: 2] == KIND_SPILL) begin
        src_bytes[5*p +: 5] <= cell_aux[11*p +: 5];
        src_last[p] <= cell_last[p];
        src_error[p] <= cell_aux[11*p+5];
        src_late[p] <= cell_aux[11*p+6];
        src_null[p] <= cell_aux[11*p+7];
      end
    end
  end

  // Mark the first cell of each spilled packet
  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet <= 4'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (src_valid[p]) begin
          in_packet[p] <= !src_last[p];
        end
      end
    end
  end

  assign src_first = ~in_packet;

  // Hold configuration cells until the configuration unit takes them
  // Only plane 0 commands are executed, and plane 0 goes first, so its cell is taken while the
  // input register still holds it. The other planes keep only their flags for the drop count.
  always_comb begin
    config_take = config_held & ~(config_held - 4'd1);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      config_held <= 4'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (cell_kind[2*p +: 2] == KIND_CONFIG) begin
          config_held[p] <= 1'b1;
        end else if (config_take[p]) begin
          config_held[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (cell_kind[2*p +: 2] == KIND_CONFIG) begin
        config_error[p] <= cell_aux[11*p+5];
      end
    end
  end

  always_comb begin
    cfg_valid = config_held != 4'd0;
    cfg_plane = 2'd0;
    cfg_data = src_data[255:0];
    cfg_error = config_error[0];
    for (int p = 3; p >= 0; p--) begin
      if (config_take[p]) begin
        cfg_plane = 2'(p);
        cfg_error = config_error[p];
      end
    end
  end

endmodule
