// Bank read scheduler
module rlb_read_sched #(
  parameter int N_BANKS = 8
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 rq_valid,
  input  logic [1:0]           rq_plane,
  input  logic [10:0]          rq_start,
  input  logic [11:0]          rq_length,
  output logic                 rq_pop,

  input  logic                 late_push,
  input  logic [1:0]           late_plane,
  input  logic [10:0]          late_start,
  input  logic [11:0]          late_length,
  output logic                 late_room,
  output logic [3:0]           late_done,

  output logic [2*6-1:0]       lookup_page,
  input  logic [2*6-1:0]       lookup_next,

  input  logic [N_BANKS-1:0]   bank_busy,
  input  logic [4:0]           rob_base,
  output logic [N_BANKS-1:0]   read_en,
  output logic [N_BANKS*8-1:0] read_row,

  output logic [1:0]           issue_valid,
  output logic [2*4-1:0]       issue_slot,
  output logic [2*3-1:0]       lane_bank,
  output logic [1:0]           lane_valid,
  output logic [2*5-1:0]       lane_seq,
  output logic [1:0]           lane_last,
  output logic [2*5-1:0]       lane_bytes,
  output logic [2*2-1:0]       lane_plane,
  input  logic [255:0]         late_data,

  output logic [1:0]           buf_reserve,
  output logic                 buf_final,
  input  logic [1:0]           buf_credit,
  output logic                 buf_valid,
  output logic [255:0]         buf_data,
  output logic [4:0]           buf_bytes,
  output logic                 buf_last,
  input  logic                 buf_cut,
  output logic                 buf_active
);

  localparam int ROB_CELLS = 16;

  typedef struct packed {
    logic [1:0]  plane;
    logic [10:0] address;
    logic [4:0]  seq;
    logic        last;
    logic [4:0]  bytes;
  } cell_t;

  // Generator
  logic        generate_active;
  logic [1:0]  generate_plane;
  logic [10:0] generate_address;
  logic [6:0]  generate_left;
  logic [4:0]  generate_low;
  logic [4:0]  generate_seq;
  logic        source_valid;
  logic [1:0]  source_plane;
  logic [10:0] source_address;
  logic [6:0]  source_left;
  logic [4:0]  source_low;
  logic [10:0] step_one;
  logic [10:0] step_two;
  logic [1:0]  emit;
  logic [4:0]  seq_after;
  cell_t       emitted [2];

  // Window of cells in release order, the first four of them candidates
  cell_t       window [6];
  logic [5:0]  window_valid;
  logic [2:0]  window_count;
  logic [3:0]  candidate;
  logic [3:0]  pick_first;
  logic [3:0]  pick_second;
  logic        first_valid;
  logic        second_valid;
  cell_t       first_cell;
  cell_t       second_cell;

  // Late reader
  logic [1:0]  late_plane_q [4];
  logic [10:0] late_start_q [4];
  logic [11:0] late_length_q [4];
  logic [1:0]  late_read;
  logic [1:0]  late_write;
  logic [2:0]  late_count;
  logic        late_active;
  logic [1:0]  late_cursor_plane;
  logic [10:0] late_address;
  logic [7:0]  late_left;
  logic [4:0]  late_low;
  logic [1:0]  late_flight;
  logic        late_load;
  logic        late_issue;
  logic [10:0] late_step;

  // Lane stages
  logic        issue_late_q;
  logic        issue_valid_q [2];
  cell_t       issue_cell_q [2];
  logic        data_late_q;
  logic        data_valid_q [2];
  cell_t       data_cell_q [2];

  function automatic logic [10:0] step_address(input logic [10:0] address, input logic [5:0] next_page);
    if (address[2:0] != 3'(N_BANKS - 1)) begin
      return {address[10:3], address[2:0] + 3'd1};
    end else if (address[4:3] != 2'd3) begin
      return {address[10:3] + 8'd1, 3'd0};
    end else begin
      return {next_page, 5'd0};
    end
  endfunction

  // Expand released packets into cells
  assign source_valid = generate_active || rq_valid;
  assign source_plane = generate_active ? generate_plane : rq_plane;
  assign source_address = generate_active ? generate_address : rq_start;
  assign source_left = generate_active ? generate_left : rq_length[11:5];
  assign source_low = generate_active ? generate_low : rq_length[4:0];

  assign lookup_page[0 +: 6] = source_address[10:5];
  assign step_one = step_address(source_address, lookup_next[0 +: 6]);
  assign step_two = step_address(step_one, lookup_next[0 +: 6]);

  always_comb begin
    if (!source_valid || window_count == 3'd6) begin
      emit = 2'd0;
    end else if (window_count == 3'd5 || source_left == 7'd0) begin
      emit = 2'd1;
    end else begin
      emit = 2'd2;
    end
  end

  always_comb begin
    emitted[0] = '{plane: source_plane, address: source_address, seq: generate_seq,
                   last: source_left == 7'd0, bytes: (source_left == 7'd0) ? source_low : 5'd31};
    emitted[1] = '{plane: source_plane, address: step_one, seq: generate_seq + 5'd1,
                   last: source_left == 7'd1, bytes: (source_left == 7'd1) ? source_low : 5'd31};
  end

  assign rq_pop = !generate_active && rq_valid && emit != 2'd0;

  // Start every packet at an even position, so that its beats fill whole rows of the reorder buffer
  assign seq_after = generate_seq + {3'd0, emit};

  always_ff @(posedge clk) begin
    if (rst) begin
      generate_active <= 1'b0;
      generate_seq <= 5'd0;
    end else if (emit != 2'd0) begin
      generate_active <= source_left >= {5'd0, emit};
      if (source_left >= {5'd0, emit}) begin
        generate_seq <= seq_after;
      end else begin
        generate_seq <= seq_after + {4'd0, seq_after[0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit != 2'd0) begin
      generate_plane <= source_plane;
      generate_address <= (emit == 2'd1) ? step_one : step_two;
      generate_left <= source_left - {5'd0, emit};
      generate_low <= source_low;
    end
  end

  // Pick two cells of the window whose banks are free
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      candidate[i] = window_valid[i] && !bank_busy[window[i].address[2:0]]
                     && (window[i].seq - rob_base) < 5'(ROB_CELLS);
    end
    pick_first = candidate & ~(candidate - 4'd1);
    pick_second = 4'd0;
    first_cell = window[0];
    for (int i = 3; i >= 0; i--) begin
      if (pick_first[i]) begin
        first_cell = window[i];
      end
    end
    // Compare banks pairwise so that the second pick need not wait for the first cell's bank
    for (int j = 3; j >= 1; j--) begin
      logic other_bank;
      other_bank = 1'b0;
      for (int i = 0; i < j; i++) begin
        other_bank = other_bank || (pick_first[i] && window[i].address[2:0] != window[j].address[2:0]);
      end
      if (candidate[j] && other_bank) begin
        pick_second = 4'd0;
        pick_second[j] = 1'b1;
      end
    end
    second_cell = window[0];
    for (int i = 3; i >= 0; i--) begin
      if (pick_second[i]) begin
        second_cell = window[i];
      end
    end
  end

  assign first_valid = pick_first != 4'd0;
  assign second_valid = pick_second != 4'd0;

  // Close up the window and append the new cells
  always_ff @(posedge clk) begin
    logic [5:0] keep;
    logic [2:0] kept;
    keep = window_valid & {2'b11, ~pick_first & ~pick_second};
    kept = 3'd0;
    for (int i = 0; i < 6; i++) begin
      if (keep[i]) begin
        window[kept] <= window[i];
        kept = kept + 3'd1;
      end
    end
    for (int k = 0; k < 2; k++) begin
      if (emit > 2'(k)) begin
        window[kept + 3'(k)] <= emitted[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [2:0] filled;
    if (rst) begin
      window_valid <= 6'd0;
      window_count <= 3'd0;
    end else begin
      filled = window_count - {2'd0, first_valid} - {2'd0, second_valid} + {1'b0, emit};
      window_count <= filled;
      for (int i = 0; i < 6; i++) begin
        window_valid[i] <= 3'(i) < filled;
      end
    end
  end

  // Queue late packets, keeping a place for the push that the head registered last cycle
  assign late_room = late_count < 3'd3;

  always_ff @(posedge clk) begin
    if (late_push) begin
      late_plane_q[late_write] <= late_plane;
      late_start_q[late_write] <= late_start;
      late_length_q[late_write] <= late_length;
    end
  end

  assign late_load = !late_active && late_flight == 2'd0 && late_count != 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      late_read <= 2'd0;
      late_write <= 2'd0;
      late_count <= 3'd0;
    end else begin
      if (late_push) begin
        late_write <= late_write + 2'd1;
      end
      if (late_load) begin
        late_read <= late_read + 2'd1;
      end
      late_count <= late_count + {2'd0, late_push} - {2'd0, late_load};
    end
  end

  // Read late cells in slots that release reads leave free
  assign lookup_page[6 +: 6] = late_address[10:5];
  assign late_step = step_address(late_address, lookup_next[6 +: 6]);
  assign late_issue = late_active && !buf_cut && !second_valid && buf_credit != 2'd0
                      && !bank_busy[late_address[2:0]]
                      && !(first_valid && first_cell.address[2:0] == late_address[2:0]);
  assign buf_reserve = {1'b0, late_issue};
  assign buf_final = late_left == 8'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      late_active <= 1'b0;
      late_done <= 4'd0;
    end else begin
      late_done <= 4'd0;
      if (late_load) begin
        late_active <= 1'b1;
      end else if (late_active && buf_cut) begin
        late_active <= 1'b0;
        late_done[late_cursor_plane] <= 1'b1;
      end else if (late_issue && late_left == 8'd1) begin
        late_active <= 1'b0;
        late_done[late_cursor_plane] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (late_load) begin
      late_cursor_plane <= late_plane_q[late_read];
      late_address <= late_start_q[late_read];
      late_left <= {1'b0, late_length_q[late_read][11:5]} + 8'd1;
      late_low <= late_length_q[late_read][4:0];
    end else if (late_issue) begin
      late_address <= late_step;
      late_left <= late_left - 8'd1;
    end
  end

  // Drive the bank read pins
  always_ff @(posedge clk) begin
    if (rst) begin
      read_en <= '0;
    end else begin
      for (int b = 0; b < N_BANKS; b++) begin
        read_en[b] <= (first_valid && first_cell.address[2:0] == 3'(b))
                      || (second_valid && second_cell.address[2:0] == 3'(b))
                      || (late_issue && late_address[2:0] == 3'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < N_BANKS; b++) begin
      if (first_valid && first_cell.address[2:0] == 3'(b)) begin
        read_row[8*b +: 8] <= first_cell.address[10:3];
      end else if (second_valid && second_cell.address[2:0] == 3'(b)) begin
        read_row[8*b +: 8] <= second_cell.address[10:3];
      end else if (late_issue && late_address[2:0] == 3'(b)) begin
        read_row[8*b +: 8] <= late_address[10:3];
      end
    end
  end

  // Carry lane tags to the read data
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid_q[0] <= 1'b0;
      issue_valid_q[1] <= 1'b0;
      issue_late_q <= 1'b0;
      data_valid_q[0] <= 1'b0;
      data_valid_q[1] <= 1'b0;
      data_late_q <= 1'b0;
      late_flight <= 2'd0;
    end else begin
      issue_valid_q[0] <= first_valid;
      issue_valid_q[1] <= second_valid;
      issue_late_q <= late_issue;
      data_valid_q[0] <= issue_valid_q[0];
      data_valid_q[1] <= issue_valid_q[1];
      data_late_q <= issue_late_q;
      late_flight <= late_flight + {1'b0, late_issue} - {1'b0, buf_valid};
    end
  end

  always_ff @(posedge clk) begin
    issue_cell_q[0] <= first_cell;
    if (second_valid) begin
      issue_cell_q[1] <= second_cell;
    end else begin
      issue_cell_q[1] <= '{plane: late_cursor_plane, address: late_address, seq: 5'd0,
                           last: late_left == 8'd1, bytes: (late_left == 8'd1) ? late_low : 5'd31};
    end
    data_cell_q[0] <= issue_cell_q[0];
    data_cell_q[1] <= issue_cell_q[1];
  end

  for (genvar l = 0; l < 2; l++) begin : g_lane
    assign issue_valid[l] = issue_valid_q[l];
    assign issue_slot[4*l +: 4] = issue_cell_q[l].seq[3:0];
    assign lane_bank[3*l +: 3] = data_cell_q[l].address[2:0];
    assign lane_valid[l] = data_valid_q[l];
    assign lane_seq[5*l +: 5] = data_cell_q[l].seq;
    assign lane_last[l] = data_cell_q[l].last;
    assign lane_bytes[5*l +: 5] = data_cell_q[l].bytes;
    assign lane_plane[2*l +: 2] = data_cell_q[l].plane;
  end

  // Hand late cells to the spill unit
  always_ff @(posedge clk) begin
    if (rst) begin
      buf_valid <= 1'b0;
    end else begin
      buf_valid <= data_late_q;
    end
  end

  always_ff @(posedge clk) begin
    if (data_late_q) begin
      buf_data <= late_data;
      buf_bytes <= data_cell_q[1].bytes;
      buf_last <= data_cell_q[1].last;
    end
  end

  assign buf_active = late_active || late_flight != 2'd0;

endmodule
