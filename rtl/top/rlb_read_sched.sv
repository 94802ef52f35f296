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

  input  logic [3:0]           write_plan,
  input  logic [N_BANKS*4-1:0] write_owner,
  input  logic [4:0]           rob_base,
  output logic [2*N_BANKS-1:0] read_bank,
  output logic [2*8-1:0]       read_row,

  output logic [1:0]           issue_valid,
  output logic [2*4-1:0]       issue_slot,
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
  localparam int SIZE = 6;

  typedef struct packed {
    logic [1:0]  plane;
    logic [10:0] address;
    logic [4:0]  seq;
    logic        last;
    logic [4:0]  bytes;
  } cell_t;

  typedef logic [N_BANKS-1:0] banks_t;

  function automatic banks_t bank_bit(input logic [2:0] bank);
    return banks_t'(1) << bank;
  endfunction

  function automatic banks_t rotate(input banks_t banks, input int steps);
    banks_t result;
    for (int b = 0; b < N_BANKS; b++) begin
      result[(b + steps) % N_BANKS] = banks[b];
    end
    return result;
  endfunction

  // Next row of the page, or row 0 of the following page
  function automatic logic [7:0] next_row(input logic [7:0] row, input logic [5:0] next_page);
    if (row[1:0] != 2'd3) begin
      return {row[7:2], row[1:0] + 2'd1};
    end else begin
      return {next_page, 2'd0};
    end
  endfunction

  function automatic logic [10:0] step_one(input logic [10:0] address, input logic [5:0] next_page);
    if (address[2:0] < 3'(N_BANKS - 1)) begin
      return {address[10:3], address[2:0] + 3'd1};
    end else begin
      return {next_row(address[10:3], next_page), 3'd0};
    end
  endfunction

  function automatic logic [10:0] step_two(input logic [10:0] address, input logic [5:0] next_page);
    if (address[2:0] < 3'(N_BANKS - 2)) begin
      return {address[10:3], address[2:0] + 3'd2};
    end else begin
      return {next_row(address[10:3], next_page), address[2:0] - 3'(N_BANKS - 2)};
    end
  endfunction

  // Owner of each bank in the cycle after next: the rotation steps one bank a cycle
  function automatic logic [3:0] owner_ahead(input banks_t banks, input logic [N_BANKS*4-1:0] owner);
    logic [3:0] result;
    result = 4'd0;
    for (int b = 0; b < N_BANKS; b++) begin
      result = result | ({4{banks[b]}} & owner[4*((b + N_BANKS - 1) % N_BANKS) +: 4]);
    end
    return result;
  endfunction

  function automatic logic seq_room(input logic [4:0] seq, input logic [4:0] base);
    return (seq - base) < 5'(ROB_CELLS);
  endfunction

  // Generator
  logic        generate_active;
  logic        generate_fresh;
  logic [1:0]  generate_copy;
  logic        page_last;
  logic        page_near;
  logic [1:0]  generate_plane;
  logic [10:0] generate_address;
  banks_t      generate_bank;
  logic [6:0]  generate_left;
  logic [4:0]  generate_low;
  logic [4:0]  generate_seq;
  logic [5:0]  generate_next_page;
  logic        source_valid;
  logic        source_two;
  logic [1:0]  source_plane;
  logic [6:0]  source_left;
  logic [4:0]  source_low;
  logic        source_more;
  logic [4:0]  seq_one;
  logic [4:0]  seq_two;
  logic [4:0]  seq_one_even;
  logic [4:0]  seq_two_even;
  logic [6:0]  left_one;
  logic [6:0]  left_two;
  logic        source_plenty;
  logic        emit_two;
  logic        emit_one;
  cell_t       emitted [2];
  banks_t      emitted_bank [2];

  // Window of cells in release order
  // Cells picked in one cycle stay a cycle longer marked done, and are removed by the next
  // cycle's compaction, so that the wide shift depends only on registers.
  cell_t       window [SIZE];
  banks_t      window_bank [SIZE];
  logic [3:0]  window_owner [SIZE];
  logic [SIZE-1:0] window_room;
  logic [SIZE-1:0] window_valid;
  logic [SIZE-1:0] window_done;
  logic [1:0]  done_count;
  logic [SIZE-1:0] kept;
  logic [SIZE-1:0] append [2];
  logic [2:0]  position [SIZE];

  // Picks
  logic [SIZE-1:0] busy;
  logic [SIZE-1:0] leading;
  logic [SIZE-1:0] candidate;
  logic [SIZE-1:0] pick_first;
  logic [SIZE-1:0] pick_second;
  logic [SIZE-1:0] second_ok;
  logic        first_valid;
  logic        second_valid;
  cell_t       first_cell;
  cell_t       second_cell;
  banks_t      first_bank;
  banks_t      second_bank;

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
  banks_t      late_bank;
  logic [5:0]  late_next_page;
  logic [7:0]  late_left;
  logic [4:0]  late_low;
  logic [1:0]  late_flight;
  logic        late_load;
  logic [10:0] cursor_address;
  banks_t      cursor_bank;
  logic        cursor_last;
  logic        late_ready;
  logic        late_busy;
  logic        late_clash;
  logic        late_issue;
  cell_t       late_cell;

  // Lane stages
  logic        issue_late_q;
  logic        issue_valid_q [2];
  cell_t       issue_cell_q [2];
  banks_t      issue_bank_q [2];
  cell_t       issue_late_cell_q;
  banks_t      issue_late_bank_q;
  logic        data_late_q;
  logic        data_valid_q [2];
  cell_t       data_cell_q [2];

  // Expand released packets into cells
  // The next page is looked up from the generator's own address, so in the cycle after a
  // packet is taken its cells must stay inside the start page.
  assign lookup_page[0 +: 6] = generate_address[10:5];
  assign page_last = generate_address[2:0] == 3'(N_BANKS - 1) && generate_address[4:3] == 2'd3;
  assign page_near = generate_address[2:0] == 3'(N_BANKS - 2) && generate_address[4:3] == 2'd3;

  assign source_valid = generate_active ? !(generate_fresh && page_last) : rq_valid;
  assign source_plane = generate_active ? generate_plane : rq_plane;
  assign source_left = generate_active ? generate_left : rq_length[11:5];
  assign source_low = generate_active ? generate_low : rq_length[4:0];
  assign source_two = generate_active ? !(generate_fresh && page_near)
                                      : rq_start[2:0] != 3'(N_BANKS - 1) || rq_start[4:3] != 2'd3;

  always_comb begin
    if (generate_copy[0]) begin
      emitted[0].address = step_one(generate_address, generate_next_page);
      emitted[1].address = step_two(generate_address, generate_next_page);
    end else begin
      emitted[0].address = rq_start;
      emitted[1].address = step_one(rq_start, rq_start[10:5]);
    end
    if (generate_copy[1]) begin
      emitted_bank[0] = rotate(generate_bank, 1);
      emitted_bank[1] = rotate(generate_bank, 2);
    end else begin
      emitted_bank[0] = bank_bit(rq_start[2:0]);
      emitted_bank[1] = rotate(bank_bit(rq_start[2:0]), 1);
    end
    emitted[0].plane = source_plane;
    emitted[0].seq = generate_seq;
    emitted[0].last = source_left == 7'd0;
    emitted[0].bytes = (source_left == 7'd0) ? source_low : 5'd31;
    emitted[1].plane = source_plane;
    emitted[1].seq = generate_seq + 5'd1;
    emitted[1].last = source_left == 7'd1;
    emitted[1].bytes = (source_left == 7'd1) ? source_low : 5'd31;
  end

  // Count the places kept by this cycle's compaction, as a thermometer
  always_comb begin
    logic [2:0] removed;
    removed = 3'd0;
    for (int i = 0; i < SIZE; i++) begin
      position[i] = 3'(i) - removed;
      removed = removed + {2'd0, window_done[i]};
    end
    for (int k = 0; k < SIZE; k++) begin
      kept[k] = done_count[1] ? (k + 2 < SIZE && window_valid[(k + 2) % SIZE])
                : done_count[0] ? (k + 1 < SIZE && window_valid[(k + 1) % SIZE]) : window_valid[k];
    end
    for (int k = 0; k < SIZE; k++) begin
      append[0][k] = (k == 0 || kept[(k + SIZE - 1) % SIZE]) && !kept[k];
      append[1][k] = k > 0 && append[0][(k + SIZE - 1) % SIZE];
    end
  end

  // Form the generator's next values beside the emit decision
  assign seq_one = generate_seq + 5'd1;
  assign seq_two = generate_seq + 5'd2;
  assign seq_one_even = {generate_seq[4:1] + 4'd1, 1'b0};
  assign seq_two_even = {generate_seq[4:1] + {3'd0, generate_seq[0]} + 4'd1, 1'b0};
  assign left_one = source_left - 7'd1;
  assign left_two = source_left - 7'd2;

  // Decide the cells emitted this cycle from flags of registers
  assign source_more = generate_active ? generate_left != 7'd0 : rq_length[11:5] != 7'd0;
  assign source_plenty = generate_active ? generate_left[6:1] != 6'd0 : rq_length[11:6] != 6'd0;
  assign emit_two = source_valid && !kept[SIZE-2] && source_more && source_two;
  assign emit_one = source_valid && !kept[SIZE-1];

  assign rq_pop = !generate_active && rq_valid && emit_one;

  // Start every packet at an even position, so that its beats fill whole rows of the reorder buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      generate_active <= 1'b0;
      generate_fresh <= 1'b0;
      generate_seq <= 5'd0;
    end else begin
      generate_fresh <= emit_one && !generate_active;
      if (emit_two) begin
        generate_active <= source_plenty;
        generate_seq <= source_plenty ? seq_two : seq_two_even;
      end else if (emit_one) begin
        generate_active <= source_more;
        generate_seq <= source_more ? seq_one : seq_one_even;
      end
    end
  end

  // Keep each select copy as a flop of its own, which synthesis would otherwise merge
  for (genvar c = 0; c < 2; c++) begin : g_generate_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        generate_copy[c] <= 1'b0;
      end else if (emit_one) begin
        generate_copy[c] <= emit_two ? source_plenty : source_more;
      end
    end
  end

  always_ff @(posedge clk) begin
    generate_next_page <= lookup_next[0 +: 6];
    if (emit_one) begin
      generate_plane <= source_plane;
      generate_left <= emit_two ? left_two : left_one;
      generate_low <= source_low;
      generate_address <= emit_two ? emitted[1].address : emitted[0].address;
      generate_bank <= emit_two ? emitted_bank[1] : emitted_bank[0];
    end
  end

  // Pick two of the first four cells not yet read whose banks are free
  // Last cycle's picks lie in the first four places, so places 4 and 5 lead only behind them
  assign leading = {done_count[1], done_count != 2'd0, 4'b1111};

  always_comb begin
    for (int i = 0; i < SIZE; i++) begin
      busy[i] = |(window_owner[i] & write_plan);
      candidate[i] = window_valid[i] && !window_done[i] && leading[i] && window_room[i] && !busy[i];
    end

    pick_first = candidate & ~(candidate - SIZE'(1));

    // Compare banks pairwise so that the second pick need not wait for the first cell's bank
    for (int j = 0; j < SIZE; j++) begin
      second_ok[j] = 1'b0;
      for (int i = 0; i < j; i++) begin
        second_ok[j] = second_ok[j] || (pick_first[i] && (window_bank[i] & window_bank[j]) == '0);
      end
      second_ok[j] = second_ok[j] && candidate[j];
    end
    pick_second = second_ok & ~(second_ok - SIZE'(1));

    first_cell = '0;
    second_cell = '0;
    first_bank = '0;
    second_bank = '0;
    for (int i = 0; i < SIZE; i++) begin
      first_cell = first_cell | ({$bits(cell_t){pick_first[i]}} & window[i]);
      second_cell = second_cell | ({$bits(cell_t){pick_second[i]}} & window[i]);
      first_bank = first_bank | ({N_BANKS{pick_first[i]}} & window_bank[i]);
      second_bank = second_bank | ({N_BANKS{pick_second[i]}} & window_bank[i]);
    end
  end

  assign first_valid = pick_first != '0;
  assign second_valid = pick_second != '0;

  // Close up the window, mark this cycle's picks done and append the new cells
  // The new cells are written behind the kept ones whether or not they are emitted, so the
  // selects depend on registers only.
  always_ff @(posedge clk) begin
    for (int k = 0; k < SIZE; k++) begin
      for (int i = k; i < SIZE && i <= k + 2; i++) begin
        if (window_valid[i] && !window_done[i] && position[i] == 3'(k)) begin
          window[k] <= window[i];
          window_bank[k] <= window_bank[i];
          window_owner[k] <= owner_ahead(window_bank[i], write_owner);
          window_room[k] <= seq_room(window[i].seq, rob_base);
        end
      end
      for (int e = 0; e < 2; e++) begin
        if (append[e][k]) begin
          window[k] <= emitted[e];
          window_bank[k] <= emitted_bank[e];
          window_owner[k] <= owner_ahead(emitted_bank[e], write_owner);
          window_room[k] <= seq_room(emitted[e].seq, rob_base);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [SIZE-1:0] picked;
    if (rst) begin
      window_valid <= '0;
      window_done <= '0;
      done_count <= 2'd0;
    end else begin
      picked = '0;
      for (int i = 0; i < SIZE; i++) begin
        if (window_valid[i] && !window_done[i]) begin
          picked[position[i]] = pick_first[i] || pick_second[i];
        end
      end
      window_done <= picked;
      done_count <= {1'b0, first_valid} + {1'b0, second_valid};
      window_valid <= kept | ({SIZE{emit_one}} & append[0]) | ({SIZE{emit_two}} & append[1]);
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
  // The cursor registers take a read a cycle after it is issued, so late_issue loads few
  // registers. The spill unit likewise learns of a read a cycle after it is issued
  // (buf_reserve), so its credit does not yet count the read of the last cycle.
  assign cursor_address = issue_late_q ? step_one(late_address, late_next_page) : late_address;
  assign cursor_bank = issue_late_q ? rotate(late_bank, 1) : late_bank;
  assign cursor_last = issue_late_q ? late_left == 8'd2 : late_left == 8'd1;

  assign lookup_page[6 +: 6] = late_load ? late_start_q[late_read][10:5] : cursor_address[10:5];
  assign late_ready = late_active && !buf_cut && buf_credit > {1'b0, issue_late_q};

  always_comb begin
    logic [3:0] owner;
    owner = 4'd0;
    late_clash = 1'b0;
    for (int b = 0; b < N_BANKS; b++) begin
      owner = owner | ({4{cursor_bank[b]}} & write_owner[4*b +: 4]);
    end
    late_busy = |(owner & write_plan);
    for (int i = 0; i < SIZE; i++) begin
      late_clash = late_clash || (pick_first[i] && (window_bank[i] & cursor_bank) != '0);
    end
  end

  assign late_issue = late_ready && !late_busy && !second_valid && !late_clash;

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
      end else if (late_issue && cursor_last) begin
        late_active <= 1'b0;
        late_done[late_cursor_plane] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    late_next_page <= lookup_next[6 +: 6];
    if (late_load) begin
      late_cursor_plane <= late_plane_q[late_read];
      late_address <= late_start_q[late_read];
      late_bank <= bank_bit(late_start_q[late_read][2:0]);
      late_left <= {1'b0, late_length_q[late_read][11:5]} + 8'd1;
      late_low <= late_length_q[late_read][4:0];
    end else if (issue_late_q) begin
      late_address <= cursor_address;
      late_bank <= cursor_bank;
      late_left <= late_left - 8'd1;
    end
  end

  assign late_cell = '{plane: late_cursor_plane, address: cursor_address, seq: 5'd0,
                       last: cursor_last, bytes: cursor_last ? late_low : 5'd31};

  // Carry lane tags to the read data
  // The second lane carries either the second pick or a late read, never both.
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
    issue_bank_q[0] <= first_bank;
    issue_cell_q[1] <= second_cell;
    issue_bank_q[1] <= second_bank;
    issue_late_cell_q <= late_cell;
    issue_late_bank_q <= cursor_bank;
    data_cell_q[0] <= issue_cell_q[0];
    data_cell_q[1] <= issue_late_q ? issue_late_cell_q : issue_cell_q[1];
  end

  // Name the banks and rows to read in the access cycle
  assign read_bank[0 +: N_BANKS] = {N_BANKS{issue_valid_q[0]}} & issue_bank_q[0];
  assign read_bank[N_BANKS +: N_BANKS] = ({N_BANKS{issue_valid_q[1]}} & issue_bank_q[1])
                                         | ({N_BANKS{issue_late_q}} & issue_late_bank_q);
  assign read_row[0 +: 8] = issue_cell_q[0].address[10:3];
  assign read_row[8 +: 8] = issue_late_q ? issue_late_cell_q.address[10:3] : issue_cell_q[1].address[10:3];

  for (genvar l = 0; l < 2; l++) begin : g_lane
    assign issue_valid[l] = issue_valid_q[l];
    assign issue_slot[4*l +: 4] = issue_cell_q[l].seq[3:0];
    assign lane_valid[l] = data_valid_q[l];
    assign lane_seq[5*l +: 5] = data_cell_q[l].seq;
    assign lane_last[l] = data_cell_q[l].last;
    assign lane_bytes[5*l +: 5] = data_cell_q[l].bytes;
    assign lane_plane[2*l +: 2] = data_cell_q[l].plane;
  end

  // Hand late cells to the spill unit
  assign buf_reserve = {1'b0, issue_late_q};

  always_ff @(posedge clk) begin
    if (rst) begin
      buf_final <= 1'b0;
      buf_valid <= 1'b0;
    end else begin
      buf_final <= late_issue && cursor_last;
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
