// Bank read scheduler
module rlb_read_sched #(
  parameter int N_BANKS = 8,
  parameter int ROW_COPIES = 1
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
  output logic                 evt_late_spilled,
  output logic                 evt_late_freed,

  output logic [2*6-1:0]       lookup_page,
  input  logic [2*6-1:0]       lookup_next,

  input  logic [3:0]           write_plan,
  input  logic [N_BANKS*4-1:0] write_owner,
  input  logic [4:0]           rob_base,
  output logic [2*N_BANKS-1:0] read_bank,
  output logic [ROW_COPIES*2*8-1:0] read_row,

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
  input  logic                 buf_drop,
  output logic                 buf_active,
  output logic                 buf_held
);

  localparam int ROB_CELLS = 16;
  localparam int SIZE = 6;
  localparam int PAGE_CELLS = 4 * N_BANKS;
  localparam int COPY_BANKS = (N_BANKS + ROW_COPIES - 1) / ROW_COPIES;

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

  // Whether a cell address lies at the given place of its page
  function automatic logic at_place(input logic [4:0] address, input int place);
    return address[4:3] == 2'(place / N_BANKS) && address[2:0] == 3'(place % N_BANKS);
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

  // Lowest candidate
  function automatic logic [SIZE-1:0] first_of(input logic [SIZE-1:0] candidate);
    logic [SIZE-1:0] result;
    for (int j = 0; j < SIZE; j++) begin
      result[j] = candidate[j];
      for (int m = 0; m < j; m++) begin
        result[j] = result[j] && !candidate[m];
      end
    end
    return result;
  endfunction

  // Lowest candidate above the first whose bank differs from the first's
  function automatic logic [SIZE-1:0] second_of(input logic [SIZE-1:0] candidate, input logic [SIZE-1:0] first,
                                               input logic [SIZE*SIZE-1:0] apart);
    logic [SIZE-1:0] result;
    logic            term;
    for (int j = 0; j < SIZE; j++) begin
      result[j] = 1'b0;
      for (int f = 0; f < j; f++) begin
        term = first[f] && apart[SIZE*f + j];
        for (int m = f + 1; m < j; m++) begin
          term = term && !(candidate[m] && apart[SIZE*f + m]);
        end
        result[j] = result[j] || term;
      end
      result[j] = result[j] && candidate[j];
    end
    return result;
  endfunction

  // Generator
  logic        generate_active;
  logic [1:0]  generate_copy;
  logic        generate_stop;
  logic        generate_single;
  logic [1:0]  generate_plane;
  logic [10:0] generate_address;
  banks_t      generate_bank;
  logic [6:0]  generate_left;
  logic [4:0]  generate_low;
  logic [4:0]  generate_seq;
  logic [5:0]  generate_next_page;
  (* keep *) logic request_more;
  (* keep *) logic request_plenty;
  (* keep *) logic request_double;
  logic        source_double;
  logic        two_room;
  logic        source_valid;
  logic        source_more;
  logic        source_plenty;
  logic [1:0]  source_plane;
  logic [6:0]  source_left;
  logic [4:0]  source_low;
  logic [4:0]  seq_one;
  logic [4:0]  seq_two;
  logic [4:0]  seq_one_even;
  logic [4:0]  seq_two_even;
  logic [6:0]  left_one;
  logic [6:0]  left_two;
  logic        emit_two;
  logic        emit_one;
  cell_t       emitted [2];
  banks_t      emitted_bank [2];

  // Window of cells in release order
  // Cells picked in one cycle stay a cycle longer marked done, and are removed by the next
  // cycle's compaction, so that the wide shift depends only on registers.
  cell_t       window [SIZE];
  banks_t      window_bank [SIZE];
  logic [3:0]  window_owner [2][SIZE];
  logic [SIZE-1:0] window_valid;
  logic [SIZE-1:0] window_done;
  logic [SIZE-1:0] eligible [2];
  logic [1:0]  done_count;
  logic [SIZE-1:0] kept;
  logic [SIZE-1:0] append [2];
  logic [2:0]  move [SIZE];
  cell_t       window_next [SIZE];
  banks_t      bank_next [SIZE];
  logic [3:0]  owner_next [SIZE];
  logic [SIZE-1:0] room_next;
  logic [SIZE-1:0] valid_next;
  logic [SIZE-1:0] picked;
  logic [SIZE-1:0] leading_next;

  // Picks
  logic [SIZE-1:0] busy [2];
  logic [SIZE-1:0] candidate [2];
  logic [SIZE*SIZE-1:0] apart;
  logic [SIZE-1:0] later_apart;
  logic [SIZE-1:0] pick_first;
  logic [SIZE-1:0] pick_second;
  logic [SIZE-1:0] select_first;
  logic [SIZE-1:0] select_second;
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
  logic [2:0]  late_count;
  logic [2:0]  count_next;
  logic        late_reading;
  logic        reading_next;
  logic [3:0]  held_next;
  logic        room_one;
  logic        room_two;
  logic        late_active;
  logic [1:0]  late_cursor_plane;
  logic [10:0] late_address;
  banks_t      late_bank;
  logic [5:0]  late_next_page;
  logic [5:0]  late_after_page;
  logic [7:0]  late_left;
  logic [4:0]  late_low;
  logic [1:0]  late_flight;
  logic        late_load;
  logic        late_discard;
  logic        late_take;
  logic        late_started;
  logic        late_crossing;
  logic [10:0] cursor_address;
  banks_t      cursor_bank;
  logic        cursor_last;
  logic        late_ready;
  logic        late_busy;
  logic [SIZE-1:0] late_clash;
  logic        late_blocked;
  logic        late_ending;
  logic [1:0]  flight_kept;
  logic [1:0]  flight_added;
  logic        late_issue;
  cell_t       late_cell;

  // Lane stages
  logic        issue_late_q;
  logic        issue_late_data_q;
  logic        issue_late_spill_q;
  logic [ROW_COPIES-1:0] issue_late_select_q;
  logic [ROW_COPIES*8-1:0] issue_late_row_q;
  logic [ROW_COPIES*8-1:0] issue_second_row_q;
  logic        issue_valid_q [2];
  cell_t       issue_cell_q [2];
  banks_t      issue_bank_q [2];
  cell_t       issue_late_cell_q;
  banks_t      issue_late_bank_q;
  logic        data_late_q;
  logic        data_valid_q [2];
  cell_t       data_cell_q [2];
  logic        land_valid_q [2];
  cell_t       land_cell_q [2];

  // Expand released packets into cells
  // The next page is looked up from the generator's own address, so in the cycle after a
  // packet is taken its cells must stay inside the start page (generate_stop and
  // generate_single, set from the request's start address).
  assign lookup_page[0 +: 6] = generate_address[10:5];

  assign request_more = rq_length[11:5] != 7'd0;
  assign request_plenty = rq_length[11:6] != 6'd0;
  assign request_double = request_more && !at_place(rq_start[4:0], PAGE_CELLS - 1);

  assign source_valid = generate_active ? !generate_stop : rq_valid;
  assign source_double = generate_active ? generate_left != 7'd0 && !generate_single : request_double;
  assign source_more = generate_active ? generate_left != 7'd0 : request_more;
  assign source_plenty = generate_active ? generate_left[6:1] != 6'd0 : request_plenty;
  assign source_plane = generate_copy[1] ? generate_plane : rq_plane;
  assign source_left = generate_copy[1] ? generate_left : rq_length[11:5];
  assign source_low = generate_copy[1] ? generate_low : rq_length[4:0];

  always_comb begin
    if (generate_copy[0]) begin
      emitted[0].address = step_one(generate_address, generate_next_page);
      emitted[1].address = step_two(generate_address, generate_next_page);
      emitted_bank[0] = rotate(generate_bank, 1);
      emitted_bank[1] = rotate(generate_bank, 2);
    end else begin
      emitted[0].address = rq_start;
      emitted[1].address = step_one(rq_start, rq_start[10:5]);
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
  // The counts of a new request are formed from the request itself, so that its fields
  // reach the emit decision through no arithmetic.
  assign seq_one = generate_seq + 5'd1;
  assign seq_two = generate_seq + 5'd2;
  assign seq_one_even = {generate_seq[4:1] + 4'd1, 1'b0};
  assign seq_two_even = {generate_seq[4:1] + {3'd0, generate_seq[0]} + 4'd1, 1'b0};
  assign left_one = generate_active ? generate_left - 7'd1 : rq_length[11:5] - 7'd1;
  assign left_two = generate_active ? generate_left - 7'd2 : rq_length[11:5] - 7'd2;

  // Decide the cells emitted this cycle from flags of registers
  // A new request's fields arrive late through the head's queue select, so its only say in
  // the decision is source_double, kept as a net of its own and applied last.
  assign two_room = source_valid && !kept[SIZE-2];
  assign emit_two = two_room && source_double;
  assign emit_one = source_valid && !kept[SIZE-1];

  assign rq_pop = !generate_active && rq_valid && !kept[SIZE-1];

  // Start every packet at an even position, so that its beats fill whole rows of the reorder buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      generate_active <= 1'b0;
      generate_stop <= 1'b0;
      generate_single <= 1'b0;
      generate_seq <= 5'd0;
    end else begin
      generate_stop <= emit_one && !generate_active
                       && (emit_two ? at_place(rq_start[4:0], PAGE_CELLS - 2) : at_place(rq_start[4:0], PAGE_CELLS - 1));
      generate_single <= emit_one && !generate_active
                         && (emit_two ? at_place(rq_start[4:0], PAGE_CELLS - 3) : at_place(rq_start[4:0], PAGE_CELLS - 2));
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
  // Each place's eligibility (valid, not done, among the first four not done, reorder room)
  // is registered, so only the write plan and the bank comparisons remain in the pick. A
  // second copy of the eligibility and owners drives the wide cell selects, to keep their
  // load off the pick decision.
  always_comb begin
    for (int i = 0; i < SIZE; i++) begin
      for (int c = 0; c < 2; c++) begin
        busy[c][i] = |(window_owner[c][i] & write_plan);
      end
      for (int j = 0; j < SIZE; j++) begin
        apart[SIZE*i + j] = (window_bank[i] & window_bank[j]) == '0;
      end
    end
    for (int c = 0; c < 2; c++) begin
      candidate[c] = eligible[c] & ~busy[c];
    end

    pick_first = first_of(candidate[0]);
    pick_second = second_of(candidate[0], pick_first, apart);
    select_first = first_of(candidate[1]);
    select_second = second_of(candidate[1], select_first, apart);

    // Tell whether any candidate above each place has a bank apart from it
    for (int f = 0; f < SIZE; f++) begin
      later_apart[f] = 1'b0;
      for (int j = f + 1; j < SIZE; j++) begin
        later_apart[f] = later_apart[f] || (candidate[0][j] && apart[SIZE*f + j]);
      end
    end

    first_cell = '0;
    second_cell = '0;
    first_bank = '0;
    second_bank = '0;
    for (int i = 0; i < SIZE; i++) begin
      first_cell = first_cell | ({$bits(cell_t){select_first[i]}} & window[i]);
      second_cell = second_cell | ({$bits(cell_t){select_second[i]}} & window[i]);
      first_bank = first_bank | ({N_BANKS{select_first[i]}} & window_bank[i]);
      second_bank = second_bank | ({N_BANKS{select_second[i]}} & window_bank[i]);
    end
  end

  assign first_valid = candidate[0] != '0;
  assign second_valid = (pick_first & later_apart) != '0;

  // Close up the window, mark this cycle's picks done and append the new cells
  // Place k takes the cell at k + d when exactly d cells below that one are done. The new
  // cells are written behind the kept ones whether or not they are emitted, so the selects
  // depend on registers only.
  always_comb begin
    logic [2:0] removed;
    for (int k = 0; k < SIZE; k++) begin
      move[k] = 3'd0;
    end
    removed = 3'd0;
    for (int i = 0; i < SIZE; i++) begin
      for (int d = 0; d < 3; d++) begin
        if (i >= d) begin
          move[i - d][d] = window_valid[i] && !window_done[i] && removed == 3'(d);
        end
      end
      removed = removed + {2'd0, window_done[i]};
    end

    for (int k = 0; k < SIZE; k++) begin
      window_next[k] = '0;
      bank_next[k] = '0;
      owner_next[k] = '0;
      room_next[k] = 1'b0;
      picked[k] = 1'b0;
      for (int d = 0; d < 3; d++) begin
        if (k + d < SIZE) begin
          window_next[k] = window_next[k] | ({$bits(cell_t){move[k][d]}} & window[k + d]);
          bank_next[k] = bank_next[k] | ({N_BANKS{move[k][d]}} & window_bank[k + d]);
          owner_next[k] = owner_next[k] | ({4{move[k][d]}} & owner_ahead(window_bank[k + d], write_owner));
          room_next[k] = room_next[k] | (move[k][d] && seq_room(window[k + d].seq, rob_base));
          picked[k] = picked[k] | (move[k][d] && (pick_first[k + d] || pick_second[k + d]));
        end
      end
      for (int e = 0; e < 2; e++) begin
        window_next[k] = window_next[k] | ({$bits(cell_t){append[e][k]}} & emitted[e]);
        bank_next[k] = bank_next[k] | ({N_BANKS{append[e][k]}} & emitted_bank[e]);
        owner_next[k] = owner_next[k] | ({4{append[e][k]}} & owner_ahead(emitted_bank[e], write_owner));
        room_next[k] = room_next[k] | (append[e][k] && seq_room(emitted[e].seq, rob_base));
      end
    end

    valid_next = kept | ({SIZE{emit_one}} & append[0]) | ({SIZE{emit_two}} & append[1]);
    leading_next = {second_valid, first_valid, 4'b1111};
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SIZE; k++) begin
      window[k] <= window_next[k];
      window_bank[k] <= bank_next[k];
    end
  end

  // Keep each owner copy as flops of its own, one for the pick decision and one for the selects
  for (genvar c = 0; c < 2; c++) begin : g_owner
    (* keep *)
    always_ff @(posedge clk) begin
      for (int k = 0; k < SIZE; k++) begin
        window_owner[c][k] <= owner_next[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= '0;
      window_done <= '0;
      done_count <= 2'd0;
    end else begin
      window_done <= picked;
      done_count <= {second_valid, first_valid && !second_valid};
      window_valid <= valid_next;
    end
  end

  // Keep each eligibility copy as flops of its own, which synthesis would otherwise merge
  for (genvar c = 0; c < 2; c++) begin : g_eligible
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        eligible[c] <= '0;
      end else begin
        eligible[c] <= valid_next & room_next & leading_next & ~picked;
      end
    end
  end

  // Hold at most four late packets, the one being read among them
  // A packet is read from its load until its last read lands in the spill unit. The push that the head
  // registered in the cycle before is not yet counted, so it takes a place through late_push. Both room
  // flags are registered from next-state values formed from registers, which leaves one select on the
  // head's release path.
  // While the spill unit drops late packets after a stall, the queued ones leave one a cycle without a
  // read and the head frees new ones at their pop. The room flags follow the drop a cycle late, so that
  // it reaches no further than these flops, and a packet pushed in that cycle leaves with the queued ones.
  assign late_load = !late_active && late_flight == 2'd0 && late_count != 3'd0 && !buf_drop;
  assign late_discard = !late_active && late_count != 3'd0 && buf_drop;
  assign late_take = late_load || late_discard;
  assign late_reading = late_active || late_flight != 2'd0;
  assign count_next = late_count + {2'd0, late_push} - {2'd0, late_take};
  assign reading_next = late_load || (late_active && !buf_cut) || flight_kept != 2'd0;
  assign held_next = {1'b0, count_next} + {3'd0, reading_next};

  always_ff @(posedge clk) begin
    if (rst) begin
      room_one <= 1'b1;
      room_two <= 1'b1;
    end else begin
      room_one <= held_next < 4'd4 && !buf_drop;
      room_two <= held_next < 4'd3 && !buf_drop;
    end
  end

  assign late_room = late_push ? room_two : room_one;

  // Shift the queue down as the oldest packet leaves, so that it always sits in place 0
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (late_push && late_count - {2'd0, late_take} == 3'(i)) begin
        late_plane_q[i] <= late_plane;
        late_start_q[i] <= late_start;
        late_length_q[i] <= late_length;
      end else if (late_take && i < 3) begin
        late_plane_q[i] <= late_plane_q[(i + 1) % 4];
        late_start_q[i] <= late_start_q[(i + 1) % 4];
        late_length_q[i] <= late_length_q[(i + 1) % 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      late_count <= 3'd0;
    end else begin
      late_count <= count_next;
    end
  end

  // Read late cells in slots that release reads leave free
  // The cursor registers take a read a cycle after it is issued, so late_issue loads few
  // registers. The spill unit likewise learns of a read a cycle after it is issued
  // (buf_reserve), so its credit does not yet count the read of the last cycle.
  assign cursor_address = issue_late_q ? step_one(late_address, late_next_page) : late_address;
  assign cursor_bank = issue_late_q ? rotate(late_bank, 1) : late_bank;
  assign cursor_last = issue_late_q ? late_left == 8'd2 : late_left == 8'd1;

  // Look up the page after the cursor's next page while reading, and the start page's next
  // page while idle, so that the lookup address comes from registers. The cursor leaves a
  // page at most once every PAGE_CELLS reads, long before the next crossing needs the lookup.
  assign lookup_page[6 +: 6] = late_active ? late_next_page : late_start_q[0][10:5];
  assign late_crossing = issue_late_q && at_place(late_address[4:0], PAGE_CELLS - 1);
  assign late_ready = late_active && !buf_cut && buf_credit > {1'b0, issue_late_q};

  // Leave the slot to a late read only if the first pick leaves no second pick and no clash
  always_comb begin
    logic [3:0] owner;
    owner = 4'd0;
    for (int b = 0; b < N_BANKS; b++) begin
      owner = owner | ({4{cursor_bank[b]}} & write_owner[4*b +: 4]);
    end
    late_busy = |(owner & write_plan);
    for (int i = 0; i < SIZE; i++) begin
      late_clash[i] = (window_bank[i] & cursor_bank) != '0;
    end
  end

  assign late_blocked = (pick_first & (later_apart | late_clash)) != '0;
  assign late_issue = late_ready && !late_busy && !late_blocked;
  assign late_ending = (late_active && buf_cut) || (late_issue && cursor_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      late_active <= 1'b0;
      late_done <= 4'd0;
    end else begin
      late_active <= late_load || (late_active && !late_ending);
      if (late_ending) begin
        late_done <= 4'd1 << late_cursor_plane;
      end else if (late_discard) begin
        late_done <= 4'd1 << late_plane_q[0];
      end else begin
        late_done <= 4'd0;
      end
    end
  end

  // Count a late packet as spilled at its first read, and as freed when it is dropped before one
  // A packet cut before its first read leaves no transfer, as the spill unit withdraws its closing transfer.
  always_ff @(posedge clk) begin
    if (rst) begin
      late_started <= 1'b0;
      evt_late_spilled <= 1'b0;
      evt_late_freed <= 1'b0;
    end else begin
      late_started <= !late_load && (late_started || late_issue);
      evt_late_spilled <= late_issue && !late_started;
      evt_late_freed <= late_discard || (late_active && buf_cut && !late_started);
    end
  end

  always_ff @(posedge clk) begin
    late_after_page <= lookup_next[6 +: 6];
    if (late_load) begin
      late_next_page <= lookup_next[6 +: 6];
    end else if (late_crossing) begin
      late_next_page <= late_after_page;
    end
    if (late_load) begin
      late_cursor_plane <= late_plane_q[0];
      late_address <= late_start_q[0];
      late_bank <= bank_bit(late_start_q[0][2:0]);
      late_left <= {1'b0, late_length_q[0][11:5]} + 8'd1;
      late_low <= late_length_q[0][4:0];
    end else if (issue_late_q) begin
      late_address <= cursor_address;
      late_bank <= cursor_bank;
      late_left <= late_left - 8'd1;
    end
  end

  assign late_cell = '{plane: late_cursor_plane, address: cursor_address, seq: 5'd0,
                       last: cursor_last, bytes: cursor_last ? late_low : 5'd31};

  // Count late reads in flight, with the issue choosing between two sums formed beforehand
  assign flight_kept = late_flight - {1'b0, buf_valid};
  assign flight_added = late_flight + 2'd1 - {1'b0, buf_valid};

  // Carry lane tags to the read data
  // The second lane carries either the second pick or a late read, never both.
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid_q[0] <= 1'b0;
      issue_valid_q[1] <= 1'b0;
      data_valid_q[0] <= 1'b0;
      data_valid_q[1] <= 1'b0;
      data_late_q <= 1'b0;
      land_valid_q[0] <= 1'b0;
      land_valid_q[1] <= 1'b0;
      late_flight <= 2'd0;
    end else begin
      issue_valid_q[0] <= first_valid;
      issue_valid_q[1] <= second_valid;
      data_valid_q[0] <= issue_valid_q[0];
      data_valid_q[1] <= issue_valid_q[1];
      data_late_q <= issue_late_data_q;
      land_valid_q[0] <= data_valid_q[0];
      land_valid_q[1] <= data_valid_q[1];
      late_flight <= late_issue ? flight_added : flight_kept;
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
    data_cell_q[1] <= issue_late_data_q ? issue_late_cell_q : issue_cell_q[1];
    land_cell_q[0] <= data_cell_q[0];
    land_cell_q[1] <= data_cell_q[1];
  end

  // Register the late select for the cursor loop alone
  // The copies below equal issue_late_q in every cycle and take the far and wide loads off the
  // loop, which then closes within the scheduler. Every copy, this one too, is kept, because
  // synthesis merges equal flops into any one of them that is not.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_late_q <= 1'b0;
    end else begin
      issue_late_q <= late_issue;
    end
  end

  // Copy it for the data stage and the spill unit
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_late_data_q <= 1'b0;
    end else begin
      issue_late_data_q <= late_issue;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_late_spill_q <= 1'b0;
    end else begin
      issue_late_spill_q <= late_issue;
    end
  end

  // Copy the late select and the lane-1 rows for each group of banks
  // Every group's address select reads its own flops, which stand with the group's banks.
  for (genvar g = 0; g < ROW_COPIES; g++) begin : g_row_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        issue_late_select_q[g] <= 1'b0;
      end else begin
        issue_late_select_q[g] <= late_issue;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      issue_late_row_q[8*g +: 8] <= cursor_address[10:3];
    end

    (* keep *)
    always_ff @(posedge clk) begin
      issue_second_row_q[8*g +: 8] <= second_cell.address[10:3];
    end

    // Name the banks and rows to read in the access cycle
    for (genvar b = g * COPY_BANKS; b < (g + 1) * COPY_BANKS && b < N_BANKS; b++) begin : g_bank
      assign read_bank[b] = issue_valid_q[0] && issue_bank_q[0][b];
      assign read_bank[N_BANKS + b] = (issue_valid_q[1] && issue_bank_q[1][b])
                                      || (issue_late_select_q[g] && issue_late_bank_q[b]);
    end

    assign read_row[16*g +: 8] = issue_cell_q[0].address[10:3];
    assign read_row[16*g + 8 +: 8] = issue_late_select_q[g] ? issue_late_row_q[8*g +: 8]
                                                              : issue_second_row_q[8*g +: 8];
  end

  // Name each landing a cycle ahead of its data, which the crossbar registers once in the middle of the row
  for (genvar l = 0; l < 2; l++) begin : g_lane
    assign issue_valid[l] = data_valid_q[l];
    assign issue_slot[4*l +: 4] = data_cell_q[l].seq[3:0];
    assign lane_valid[l] = land_valid_q[l];
    assign lane_seq[5*l +: 5] = land_cell_q[l].seq;
    assign lane_last[l] = land_cell_q[l].last;
    assign lane_bytes[5*l +: 5] = land_cell_q[l].bytes;
    assign lane_plane[2*l +: 2] = land_cell_q[l].plane;
  end

  // Hand late cells to the spill unit
  assign buf_reserve = {1'b0, issue_late_spill_q};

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
      buf_bytes <= data_cell_q[1].bytes;
      buf_last <= data_cell_q[1].last;
    end
  end

  // The crossbar's lane register holds a late cell in the cycle of buf_valid, so the spill unit takes
  // it from there
  assign buf_data = late_data;

  assign buf_active = late_reading;
  assign buf_held = late_active || late_count != 3'd0;

  // Check the room flags against the count that they stand for
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (room_one == ({1'b0, late_count} + {3'd0, late_reading} < 4'd4 && !$past(buf_drop)));
      assert (room_two == ({1'b0, late_count} + {3'd0, late_reading} < 4'd3 && !$past(buf_drop)));
      assert ({1'b0, late_count} + {3'd0, late_reading} + {3'd0, late_push} <= 4'd4);
    end
  end

endmodule
