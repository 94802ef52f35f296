// Bank write crossbar and read select
module rlb_crossbar #(
  parameter int N_BANKS = 8
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic [3:0]             cell_plan,
  input  logic [4*11-1:0]        cell_aux,
  input  logic [4*256-1:0]       cell_data,
  output logic [4*3-1:0]         slot_bank,

  output logic [N_BANKS-1:0]     bank_busy,
  input  logic [N_BANKS-1:0]     read_en,
  input  logic [N_BANKS*8-1:0]   read_row,

  output logic [N_BANKS-1:0]     ram_ce,
  output logic [N_BANKS-1:0]     ram_we,
  output logic [N_BANKS*8-1:0]   ram_addr,
  output logic [N_BANKS*256-1:0] ram_wdata,
  input  logic [N_BANKS*256-1:0] ram_rdata,

  input  logic [2*3-1:0]         lane_bank,
  output logic [2*256-1:0]       lane_data
);

  logic [3:0]         plan_q;
  logic [2:0]         own_next [4];
  logic [3:0]         select_d [N_BANKS];
  logic [3:0]         select_q [N_BANKS];
  logic [3:0]         pair_select [4];
  logic [255:0]       pair_data [4];

  // Register the write plans
  always_ff @(posedge clk) begin
    if (rst) begin
      plan_q <= 4'd0;
    end else begin
      plan_q <= cell_plan;
    end
  end

  // Step the bank rotation
  for (genvar p = 0; p < 4; p++) begin : g_plane
    localparam int OFFSET = p * N_BANKS / 4;
    localparam logic [2:0] OWN_RESET = 3'((1 + OFFSET) % N_BANKS);
    localparam logic [2:0] SLOT_RESET = 3'((3 + OFFSET) % N_BANKS);

    always_ff @(posedge clk) begin
      if (rst) begin
        own_next[p] <= OWN_RESET;
        slot_bank[3*p +: 3] <= SLOT_RESET;
      end else begin
        own_next[p] <= (own_next[p] == 3'(N_BANKS - 1)) ? 3'd0 : own_next[p] + 3'd1;
        slot_bank[3*p +: 3] <= (slot_bank[3*p +: 3] == 3'(N_BANKS - 1)) ? 3'd0 : slot_bank[3*p +: 3] + 3'd1;
      end
    end
  end

  // Select the plane of each bank pair one cycle ahead
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 4; k++) begin
        pair_select[k] <= 4'd0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        for (int p = 0; p < 4; p++) begin
          pair_select[k][p] <= own_next[p][2:1] == 2'(k);
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pair_data[k] = 256'd0;
      for (int p = 0; p < 4; p++) begin
        pair_data[k] = pair_data[k] | ({256{pair_select[k][p]}} & cell_data[256*p +: 256]);
      end
    end
  end

  // Select the writing plane of each bank one cycle ahead
  for (genvar b = 0; b < N_BANKS; b++) begin : g_bank
    logic [7:0]   write_row;
    logic [255:0] write_data;

    for (genvar p = 0; p < 4; p++) begin : g_owner
      assign select_d[b][p] = plan_q[p] && own_next[p] == 3'(b);
    end

    assign bank_busy[b] = |select_d[b];

    always_ff @(posedge clk) begin
      if (rst) begin
        select_q[b] <= 4'd0;
      end else begin
        select_q[b] <= select_d[b];
      end
    end

    // Merge the owner's cell onto the bank pins
    always_comb begin
      write_row = 8'd0;
      for (int p = 0; p < 4; p++) begin
        write_row = write_row | ({8{select_q[b][p]}} & cell_aux[11*p+3 +: 8]);
      end
    end

    // With eight banks, banks 2k and 2k+1 have the same owner in turn and are never written in
    // one cycle, so they share one select of the write data.
    if (N_BANKS == 8) begin : g_pair
      assign write_data = pair_data[b/2];
    end else begin : g_single
      always_comb begin
        write_data = 256'd0;
        for (int p = 0; p < 4; p++) begin
          write_data = write_data | ({256{select_q[b][p]}} & cell_data[256*p +: 256]);
        end
      end
    end

    // Check that reads avoid the bank being written
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(|select_q[b] && read_en[b]));
      end
    end

    assign ram_we[b] = |select_q[b];
    assign ram_ce[b] = |select_q[b] || read_en[b];
    assign ram_addr[8*b +: 8] = (|select_q[b]) ? write_row : read_row[8*b +: 8];
    assign ram_wdata[256*b +: 256] = write_data;
  end

  // Select the read data of each lane
  for (genvar l = 0; l < 2; l++) begin : g_lane
    always_comb begin
      lane_data[256*l +: 256] = 256'd0;
      for (int b = 0; b < N_BANKS; b++) begin
        lane_data[256*l +: 256] = lane_data[256*l +: 256]
                                  | ({256{lane_bank[3*l +: 3] == 3'(b)}} & ram_rdata[256*b +: 256]);
      end
    end
  end

endmodule
