// Bank write crossbar and read select
module rlb_crossbar #(
  parameter int N_BANKS = 8,
  parameter int ROW_COPIES = 1
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic [3:0]             cell_plan,
  input  logic [4*11-1:0]        cell_aux,
  input  logic [4*256-1:0]       cell_data,
  output logic [4*3-1:0]         slot_bank,

  output logic [3:0]             write_plan,
  output logic [N_BANKS*4-1:0]   write_owner,
  input  logic [2*N_BANKS-1:0]   read_bank,
  input  logic [ROW_COPIES*2*8-1:0] read_row,

  output logic [N_BANKS-1:0]     ram_ce,
  output logic [N_BANKS-1:0]     ram_we,
  output logic [N_BANKS*8-1:0]   ram_addr,
  output logic [N_BANKS*256-1:0] ram_wdata,
  input  logic [N_BANKS*256-1:0] ram_rdata,

  output logic [2*256-1:0]       lane_data
);

  localparam int WEST = N_BANKS / 2;
  localparam int COPIES = 4;
  localparam int PART = 256 / COPIES;
  localparam int COPY_BANKS = (N_BANKS + ROW_COPIES - 1) / ROW_COPIES;

  logic [3:0]         plan_q;
  logic [N_BANKS-1:0] own_next [4];
  logic [3:0]         select_d [N_BANKS];
  logic [3:0]         select_q [N_BANKS];

  // Register the write plans
  always_ff @(posedge clk) begin
    if (rst) begin
      plan_q <= 4'd0;
    end else begin
      plan_q <= cell_plan;
    end
  end

  // Step the bank rotation
  // own_next holds, one-hot, the bank that each plane owns in the next cycle.
  for (genvar p = 0; p < 4; p++) begin : g_plane
    localparam int OFFSET = p * N_BANKS / 4;
    localparam logic [N_BANKS-1:0] OWN_RESET = N_BANKS'(1) << ((1 + OFFSET) % N_BANKS);
    localparam logic [2:0] SLOT_RESET = 3'((3 + OFFSET) % N_BANKS);

    always_ff @(posedge clk) begin
      if (rst) begin
        own_next[p] <= OWN_RESET;
        slot_bank[3*p +: 3] <= SLOT_RESET;
      end else begin
        own_next[p] <= {own_next[p][N_BANKS-2:0], own_next[p][N_BANKS-1]};
        slot_bank[3*p +: 3] <= (slot_bank[3*p +: 3] == 3'(N_BANKS - 1)) ? 3'd0 : slot_bank[3*p +: 3] + 3'd1;
      end
    end

    for (genvar b = 0; b < N_BANKS; b++) begin : g_owner
      assign write_owner[4*b + p] = own_next[p][b];
    end
  end

  assign write_plan = plan_q;

  // Select the plane of each bank pair one cycle ahead
  if (N_BANKS == 8) begin : g_pairs
    logic [3:0]   pair_select [4];
    logic [255:0] pair_data [4];

    always_ff @(posedge clk) begin
      if (rst) begin
        for (int k = 0; k < 4; k++) begin
          pair_select[k] <= 4'd0;
        end
      end else begin
        for (int k = 0; k < 4; k++) begin
          for (int p = 0; p < 4; p++) begin
            pair_select[k][p] <= own_next[p][2*k] || own_next[p][2*k+1];
          end
        end
      end
    end

    // Merge the planes' cells toward each pair, from both ends of the partition row
    // Pair k stands over partition k. Each plane's term is taken in at the partition that sends it, and every link
    // is kept as a net of its own, so that each pair's data runs along the band once, toward the pair. Merged in
    // one tree, the last gate of a pair stood up to 240 um from its banks, and the write data of all pairs ran
    // across the middle of the band.
    for (genvar k = 0; k < 4; k++) begin : g_pair
      logic [255:0] term [4];
      logic [255:0] west;
      logic [255:0] east;

      for (genvar p = 0; p < 4; p++) begin : g_term
        assign term[p] = {256{pair_select[k][p]}} & cell_data[256*p +: 256];
      end

      for (genvar p = 0; p < k; p++) begin : g_west
        (* keep *) logic [255:0] link;
        if (p == 0) begin : g_first
          assign link = term[p];
        end else begin : g_next
          assign link = g_west[p - 1].link | term[p];
        end
      end

      for (genvar p = 3; p > k; p--) begin : g_east
        (* keep *) logic [255:0] link;
        if (p == 3) begin : g_first
          assign link = term[p];
        end else begin : g_next
          assign link = g_east[p + 1].link | term[p];
        end
      end

      if (k > 0) begin : g_from_west
        assign west = g_west[k - 1].link;
      end else begin : g_no_west
        assign west = 256'd0;
      end

      if (k < 3) begin : g_from_east
        assign east = g_east[k + 1].link;
      end else begin : g_no_east
        assign east = 256'd0;
      end

      assign pair_data[k] = west | term[k] | east;
    end
  end

  // Select the writing plane of each bank one cycle ahead
  // A read comes on one of two lanes, each naming its bank one-hot and its row. Each group of
  // COPY_BANKS banks takes the rows from its own copy in read_row, the last group holding the rest with seven banks.
  for (genvar b = 0; b < N_BANKS; b++) begin : g_bank
    localparam int ROW_BASE = 16 * (b / COPY_BANKS);

    logic [7:0]   write_row;
    logic [255:0] write_data;
    logic         read_en;
    logic [7:0]   read_address;

    assign read_en = read_bank[b] || read_bank[N_BANKS + b];
    assign read_address = ({8{read_bank[b]}} & read_row[ROW_BASE +: 8])
                          | ({8{read_bank[N_BANKS + b]}} & read_row[ROW_BASE + 8 +: 8]);

    for (genvar p = 0; p < 4; p++) begin : g_owner
      assign select_d[b][p] = plan_q[p] && own_next[p][b];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        select_q[b] <= 4'd0;
      end else begin
        select_q[b] <= select_d[b];
      end
    end

    // Merge the owner's row onto the bank pins, from both ends of the partition row
    // The bank stands over partition LOCAL, and each link is kept, as for the write data of the pairs.
    localparam int LOCAL = b * 4 / N_BANKS;
    logic [7:0] row_term [4];
    logic [7:0] row_west;
    logic [7:0] row_east;

    for (genvar p = 0; p < 4; p++) begin : g_row_term
      assign row_term[p] = {8{select_q[b][p]}} & cell_aux[11*p+3 +: 8];
    end

    for (genvar p = 0; p < LOCAL; p++) begin : g_row_west
      (* keep *) logic [7:0] link;
      if (p == 0) begin : g_first
        assign link = row_term[p];
      end else begin : g_next
        assign link = g_row_west[p - 1].link | row_term[p];
      end
    end

    for (genvar p = 3; p > LOCAL; p--) begin : g_row_east
      (* keep *) logic [7:0] link;
      if (p == 3) begin : g_first
        assign link = row_term[p];
      end else begin : g_next
        assign link = g_row_east[p + 1].link | row_term[p];
      end
    end

    if (LOCAL > 0) begin : g_row_from_west
      assign row_west = g_row_west[LOCAL - 1].link;
    end else begin : g_row_no_west
      assign row_west = 8'd0;
    end

    if (LOCAL < 3) begin : g_row_from_east
      assign row_east = g_row_east[LOCAL + 1].link;
    end else begin : g_row_no_east
      assign row_east = 8'd0;
    end

    assign write_row = row_west | row_term[LOCAL] | row_east;

    // With eight banks, banks 2k and 2k+1 have the same owner in turn and are never written in
    // one cycle, so they share one select of the write data.
    if (N_BANKS == 8) begin : g_pair
      assign write_data = g_pairs.pair_data[b/2];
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
        assert (!(|select_q[b] && read_en));
        assert (!(read_bank[b] && read_bank[N_BANKS + b]));
      end
    end

    assign ram_we[b] = |select_q[b];
    assign ram_ce[b] = |select_q[b] || read_en;
    assign ram_addr[8*b +: 8] = (|select_q[b]) ? write_row : read_address;
    assign ram_wdata[256*b +: 256] = write_data;
  end

  // Gate each bank's read data onto the lanes
  // The lane selects are registered per bank and per 64 bits from the access cycle's lane
  // banks, so that each bank's gate sits at its own pins. Banks 0 to N/2-1 chain eastward and the others westward to the middle of the
  // row, so only the two lanes run along the row.
  logic [COPIES-1:0] select_copy [2][N_BANKS];
  logic [255:0]      gated [2][N_BANKS];

  // Keep every select copy as a flop of its own, which synthesis would otherwise merge
  for (genvar l = 0; l < 2; l++) begin : g_select
    for (genvar b = 0; b < N_BANKS; b++) begin : g_bank
      for (genvar c = 0; c < COPIES; c++) begin : g_copy
        (* keep *)
        always_ff @(posedge clk) begin
          if (rst) begin
            select_copy[l][b][c] <= 1'b0;
          end else begin
            select_copy[l][b][c] <= read_bank[N_BANKS*l + b];
          end
        end
      end
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_lane
    for (genvar b = 0; b < N_BANKS; b++) begin : g_gate
      for (genvar c = 0; c < COPIES; c++) begin : g_part
        assign gated[l][b][PART*c +: PART] = {PART{select_copy[l][b][c]}} & ram_rdata[256*b + PART*c +: PART];
      end
    end

    // Chain the gates from bank to bank, keeping each link as a net of its own
    // Synthesis would otherwise rebuild each lane as one OR tree over all banks, whose inputs are the banks' read
    // data, and the read data of every bank would then run along the row to the middle.
    for (genvar b = 0; b < WEST; b++) begin : g_west
      (* keep *) logic [255:0] link;
      if (b == 0) begin : g_first
        assign link = gated[l][b];
      end else begin : g_next
        assign link = g_west[b - 1].link | gated[l][b];
      end
    end

    for (genvar b = N_BANKS - 1; b >= WEST; b--) begin : g_east
      (* keep *) logic [255:0] link;
      if (b == N_BANKS - 1) begin : g_first
        assign link = gated[l][b];
      end else begin : g_next
        assign link = g_east[b + 1].link | gated[l][b];
      end
    end

    // Register the lanes where the two chains meet, because the reorder buffer and the spill unit lie far north
    always_ff @(posedge clk) begin
      lane_data[256*l +: 256] <= g_west[WEST - 1].link | g_east[WEST].link;
    end
  end

endmodule
