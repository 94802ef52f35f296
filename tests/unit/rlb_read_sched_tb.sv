// Read scheduler testbench
`timescale 1ns/1ps
module rlb_read_sched_tb;

  localparam int N = 8;
  localparam int ROW_COPIES = 2;
  localparam int COPY_BANKS = N / ROW_COPIES;
  localparam int PAGE_CELLS = 4 * N;
  localparam int PLANE_PAGES = 16;
  localparam int ROB_CELLS = 16;
  localparam int LATE_HELD = 4;
  localparam int SPILL_PLACES = 2;
  localparam int QUEUE_ENTRIES = 4;
  localparam real READ_RATE = 1.33;

  // A cell reaches the bank pins two cycles after it is requested or gains reorder room, and one cycle later if its
  // bank is written then, which the rotation allows in every other cycle only
  localparam int OLDEST_WAIT = 3;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // Inputs of both instances
  logic                 rq_valid = 1'b0;
  logic [1:0]           rq_plane = '0;
  logic [10:0]          rq_start = '0;
  logic [11:0]          rq_length = '0;
  logic [3:0]           write_plan = '0;
  logic [N*4-1:0]       write_owner = '0;
  logic [4:0]           rob_base = '0;

  // Late and spill inputs, of the checked instance only
  logic                 late_push = 1'b0;
  logic [1:0]           late_plane = '0;
  logic [10:0]          late_start = '0;
  logic [11:0]          late_length = '0;
  logic [255:0]         late_data = '0;
  logic [1:0]           buf_credit = '0;
  logic                 buf_cut = 1'b0;

  // Outputs of the checked instance
  logic                 rq_pop;
  logic                 late_room;
  logic [3:0]           late_done;
  logic [2*6-1:0]       lookup_page;
  logic [2*6-1:0]       lookup_next;
  logic [2*N-1:0]       read_bank;
  logic [ROW_COPIES*2*8-1:0] read_row;
  logic [1:0]           issue_valid;
  logic [2*4-1:0]       issue_slot;
  logic [1:0]           lane_valid;
  logic [2*5-1:0]       lane_seq;
  logic [1:0]           lane_last;
  logic [2*5-1:0]       lane_bytes;
  logic [2*2-1:0]       lane_plane;
  logic [1:0]           buf_reserve;
  logic                 buf_final;
  logic                 buf_valid;
  logic [255:0]         buf_data;
  logic [4:0]           buf_bytes;
  logic                 buf_last;
  logic                 buf_active;
  logic                 buf_held;
  logic                 evt_late_spilled;
  logic                 evt_late_freed;

  // Outputs of the instance without late packets
  logic                 quiet_rq_pop;
  logic                 quiet_late_room;
  logic [3:0]           quiet_late_done;
  logic [2*6-1:0]       quiet_lookup_page;
  logic [2*6-1:0]       quiet_lookup_next;
  logic [2*N-1:0]       quiet_read_bank;
  logic [ROW_COPIES*2*8-1:0] quiet_read_row;
  logic [1:0]           quiet_issue_valid;
  logic [2*4-1:0]       quiet_issue_slot;
  logic [1:0]           quiet_lane_valid;
  logic [2*5-1:0]       quiet_lane_seq;
  logic [1:0]           quiet_lane_last;
  logic [2*5-1:0]       quiet_lane_bytes;
  logic [2*2-1:0]       quiet_lane_plane;
  logic [1:0]           quiet_buf_reserve;
  logic                 quiet_buf_final;
  logic                 quiet_buf_valid;
  logic [255:0]         quiet_buf_data;
  logic [4:0]           quiet_buf_bytes;
  logic                 quiet_buf_last;
  logic                 quiet_buf_active;

  rlb_read_sched #(
    .N_BANKS    (N),
    .ROW_COPIES (ROW_COPIES)
  ) dut (
    .clk              (clk),
    .rst              (rst),
    .rq_valid         (rq_valid),
    .rq_plane         (rq_plane),
    .rq_start         (rq_start),
    .rq_length        (rq_length),
    .rq_pop           (rq_pop),
    .late_push        (late_push),
    .late_plane       (late_plane),
    .late_start       (late_start),
    .late_length      (late_length),
    .late_room        (late_room),
    .late_done        (late_done),
    .evt_late_spilled (evt_late_spilled),
    .evt_late_freed   (evt_late_freed),
    .lookup_page      (lookup_page),
    .lookup_next      (lookup_next),
    .write_plan       (write_plan),
    .write_owner      (write_owner),
    .rob_base         (rob_base),
    .read_bank        (read_bank),
    .read_row         (read_row),
    .issue_valid      (issue_valid),
    .issue_slot       (issue_slot),
    .lane_valid       (lane_valid),
    .lane_seq         (lane_seq),
    .lane_last        (lane_last),
    .lane_bytes       (lane_bytes),
    .lane_plane       (lane_plane),
    .late_data        (late_data),
    .buf_reserve      (buf_reserve),
    .buf_final        (buf_final),
    .buf_credit       (buf_credit),
    .buf_valid        (buf_valid),
    .buf_data         (buf_data),
    .buf_bytes        (buf_bytes),
    .buf_last         (buf_last),
    .buf_cut          (buf_cut),
    .buf_drop         (1'b0),
    .buf_active       (buf_active),
    .buf_held         (buf_held)
  );

  // A second instance sees the same release traffic and no late packet, so its release reads are those that late
  // reads must leave unchanged
  rlb_read_sched #(
    .N_BANKS    (N),
    .ROW_COPIES (ROW_COPIES)
  ) quiet (
    .clk              (clk),
    .rst              (rst),
    .rq_valid         (rq_valid),
    .rq_plane         (rq_plane),
    .rq_start         (rq_start),
    .rq_length        (rq_length),
    .rq_pop           (quiet_rq_pop),
    .late_push        (1'b0),
    .late_plane       (2'd0),
    .late_start       (11'd0),
    .late_length      (12'd0),
    .late_room        (quiet_late_room),
    .late_done        (quiet_late_done),
    .evt_late_spilled (),
    .evt_late_freed   (),
    .lookup_page      (quiet_lookup_page),
    .lookup_next      (quiet_lookup_next),
    .write_plan       (write_plan),
    .write_owner      (write_owner),
    .rob_base         (rob_base),
    .read_bank        (quiet_read_bank),
    .read_row         (quiet_read_row),
    .issue_valid      (quiet_issue_valid),
    .issue_slot       (quiet_issue_slot),
    .lane_valid       (quiet_lane_valid),
    .lane_seq         (quiet_lane_seq),
    .lane_last        (quiet_lane_last),
    .lane_bytes       (quiet_lane_bytes),
    .lane_plane       (quiet_lane_plane),
    .late_data        (256'd0),
    .buf_reserve      (quiet_buf_reserve),
    .buf_final        (quiet_buf_final),
    .buf_credit       (2'd0),
    .buf_valid        (quiet_buf_valid),
    .buf_data         (quiet_buf_data),
    .buf_bytes        (quiet_buf_bytes),
    .buf_last         (quiet_buf_last),
    .buf_cut          (1'b0),
    .buf_drop         (1'b0),
    .buf_active       (quiet_buf_active),
    .buf_held         ()
  );

  // Page chains
  // Every plane owns a fixed ring of 16 pages in random order. The bank data never changes, so a chain that is
  // read again after a lap still gives each cell its own data.
  logic [5:0] next_page [64];

  for (genvar k = 0; k < 2; k++) begin : g_lookup
    assign lookup_next[6*k +: 6] = next_page[lookup_page[6*k +: 6]];
    assign quiet_lookup_next[6*k +: 6] = next_page[quiet_lookup_page[6*k +: 6]];
  end

  // Protocol assertions
  always @(posedge clk) begin
    if (!rst) begin
      assert (!rq_pop || rq_valid) else fail("rq_pop without rq_valid");
      assert ($onehot0(late_done)) else fail($sformatf("late_done %b names more than one plane", late_done));
      assert ($onehot0(read_bank[N-1:0]) && $onehot0(read_bank[2*N-1:N]))
        else fail($sformatf("a lane reads several banks: %b", read_bank));
      assert ((read_bank[N-1:0] & read_bank[2*N-1:N]) == '0)
        else fail($sformatf("both lanes read one bank: %b", read_bank));
      assert (!buf_valid || buf_active) else fail("late cell lands while buf_active is low");
      assert (buf_reserve[1] == 1'b0) else fail("two late reads reserved in one cycle");
    end
  end

  // Records
  // Every read of release_cells is guarded by an exists() of its own statement, because a read of a missing key
  // inside a wider expression can add the key.
  typedef struct {
    int plane;
    int address;
    bit last;
    int bytes;
    int pop_cycle;
    int room_cycle;
    int access_cycle;
    bit landed;
  } release_cell_t;

  typedef struct {
    int plane;
    int start;
    int length;
    int cells;
    int push_cycle;
    int reserved;
    int landed;
    bit final_reserved;
    bit cut;
    int cut_cycle;
    bit done_seen;
    int done_expect_cycle;
    int last_end_cycle;
  } late_packet_t;

  typedef struct {
    int plane;
    int start;
    int length;
  } request_t;

  typedef struct {
    int packet;
    int index;
    int cycle;
    int address;
    bit last;
    int bytes;
  } late_read_t;

  int errors = 0;
  int cycle = 0;
  int salt;

  // Stimulus settings, set by each phase
  int release_percent;
  int late_percent;
  int write_percent;
  int rob_ready_percent;
  int spill_ready_percent;
  int spill_low_max;
  int spill_timeout;
  int long_percent;
  int short_percent;
  int end_percent;
  bit full_writes;
  bit rates_on;

  // Release model
  request_t       requests [$];
  release_cell_t  release_cells [int];
  int             next_position;
  int             base_position;
  int             ordered_next;
  int             ordered_access_max;
  int             plane_cursor [4];
  logic [5:0]     ring [4][PLANE_PAGES];

  // Late model
  late_packet_t   late_packets [$];
  late_read_t     late_reads [$];
  int             late_first;
  int             late_epoch_first;
  request_t       late_pending;
  bit             late_gap_open;
  bit             late_gap_seen;

  // Spill model
  int             spill_queue;
  int             spill_outstanding;
  bit             spill_final_seen;
  int             spill_low_count;
  int             spill_low_left;
  bit             spill_cut_block;
  bit             spill_close_pending;
  bit             spill_ready;

  // Histories, indexed by cycle modulo 4
  bit             access_valid [4][2];
  int             access_bank [4][2];
  int             access_row [4][2];
  bit             reserve_history [4];
  logic [N-1:0]   written [4];

  // Counts and figures
  int             release_cells_landed;
  int             late_cells_landed;
  int             late_packets_spilled;
  int             late_packets_freed;
  int             late_packets_cut;
  int             late_unread_cut;
  int             late_room_low_cycles;
  int             held_full_cycles;
  int             held_reading_cycles;
  int             push_room_cycles;
  int             push_full_cycles;
  int             compares;
  int             oldest_wait_max;
  int             page_crossings;
  int             rate_cycles;
  int             rate_cells;

  // Values for the next cycle
  logic [3:0]     plan_next;
  logic           push_next;
  logic [1:0]     credit_next;
  logic           cut_next;
  int             reset_left = 4;
  int             reset_edges = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, text);
    end
  endfunction

  // Cell address after the given one along its plane's chain
  function automatic int step_cell(input int address);
    if ((address % PAGE_CELLS) == PAGE_CELLS - 1) begin
      return int'(next_page[address / PAGE_CELLS]) * PAGE_CELLS;
    end
    return address + 1;
  endfunction

  function automatic int cell_address(input int start, input int index);
    int address;
    address = start;
    for (int k = 0; k < index; k++) begin
      address = step_cell(address);
    end
    return address;
  endfunction

  function automatic logic [255:0] bank_data(input int address);
    logic [255:0] data;
    for (int w = 0; w < 8; w++) begin
      data[32*w +: 32] = 32'(address) * 32'h9E37_79B1 ^ 32'(w) * 32'h85EB_CA77 ^ 32'(salt);
    end
    return data;
  endfunction

  function automatic int bank_of(input logic [N-1:0] banks);
    for (int b = 0; b < N; b++) begin
      if (banks[b]) begin
        return b;
      end
    end
    return -1;
  endfunction

  // Draw a packet of a plane at that plane's next cells, now and then moved near the end of a page
  function automatic request_t new_packet(input int plane);
    request_t packet;
    int roll;
    int bytes;
    if ($urandom_range(99) < end_percent) begin
      int target;
      target = $urandom_range(PAGE_CELLS - 3, PAGE_CELLS - 1);
      while ((plane_cursor[plane] % PAGE_CELLS) != target) begin
        plane_cursor[plane] = step_cell(plane_cursor[plane]);
      end
    end
    roll = $urandom_range(99);
    if (roll < short_percent) begin
      bytes = $urandom_range(20, 96);
    end else if (roll < short_percent + long_percent) begin
      bytes = $urandom_range(1024, 4096);
    end else begin
      bytes = $urandom_range(97, 1023);
    end
    packet.plane = plane;
    packet.start = plane_cursor[plane];
    packet.length = bytes - 1;
    plane_cursor[plane] = cell_address(plane_cursor[plane], (packet.length >> 5) + 1);
    return packet;
  endfunction

  // Tell whether a late packet finished before the given cycle
  // A packet finishes in the cycle in which its last read lands in the spill unit. A cut packet finishes at its cut,
  // or when the last read issued up to the cut cycle lands, whichever is later.
  function automatic bit finished_before(input int k, input int now);
    int finish;
    if (late_packets[k].cut) begin
      if (now <= late_packets[k].cut_cycle || late_packets[k].landed != late_packets[k].reserved) begin
        return 1'b0;
      end
      finish = late_packets[k].cut_cycle;
      if (late_packets[k].last_end_cycle > finish) begin
        finish = late_packets[k].last_end_cycle;
      end
      return finish < now;
    end
    return late_packets[k].final_reserved && late_packets[k].landed == late_packets[k].cells
           && late_packets[k].last_end_cycle < now;
  endfunction

  // Count the late packets held in a cycle: pushed by then and not finished before it
  function automatic int held_count(input int now);
    int count;
    count = 0;
    for (int k = late_first; k < late_packets.size(); k++) begin
      if (late_packets[k].push_cycle <= now && !finished_before(k, now)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Record a late packet that the head pushes in the given cycle
  function automatic void hold_late(input request_t packet, input int push_cycle);
    late_packet_t record;
    record.plane = packet.plane;
    record.start = packet.start;
    record.length = packet.length;
    record.cells = (packet.length >> 5) + 1;
    record.push_cycle = push_cycle;
    record.reserved = 0;
    record.landed = 0;
    record.final_reserved = 1'b0;
    record.cut = 1'b0;
    record.cut_cycle = -1;
    record.done_seen = 1'b0;
    record.done_expect_cycle = -1;
    record.last_end_cycle = -1;
    late_packets.push_back(record);
  endfunction

  // Clear every model for a new start after a reset
  task automatic clear_models();
    requests.delete();
    release_cells.delete();
    late_reads.delete();
    next_position = ((next_position + 31) / 32 + 1) * 32;
    base_position = next_position;
    ordered_next = next_position;
    ordered_access_max = -1;
    late_first = late_packets.size();
    late_epoch_first = late_packets.size();
    late_gap_open = 1'b0;
    late_gap_seen = 1'b1;
    spill_queue = 0;
    spill_outstanding = 0;
    spill_final_seen = 1'b0;
    spill_low_count = 0;
    spill_low_left = 0;
    spill_cut_block = 1'b0;
    spill_close_pending = 1'b0;
    for (int h = 0; h < 4; h++) begin
      access_valid[h] = '{1'b0, 1'b0};
      reserve_history[h] = 1'b0;
    end
  endtask

  // Decode each lane's bank and row in the access cycle
  task automatic record_access(input int now);
    for (int l = 0; l < 2; l++) begin
      logic [N-1:0] banks;
      int bank;
      banks = read_bank[N*l +: N];
      bank = bank_of(banks);
      access_valid[now % 4][l] = banks != '0;
      access_bank[now % 4][l] = bank;
      access_row[now % 4][l] = bank < 0 ? 0 : int'(read_row[16 * (bank / COPY_BANKS) + 8 * l +: 8]);
      if (bank >= 0 && written[now % 4][bank]) begin
        fail($sformatf("lane %0d reads bank %0d in a cycle in which a plane writes it", l, bank));
      end
    end
    reserve_history[now % 4] = buf_reserve[0];
  endtask

  // Check the lane tags of the access one and two cycles back
  task automatic check_release_lanes(input int now);
    int previous;
    int landed_count;
    previous = (now + 3) % 4;
    if (issue_valid[0] != access_valid[previous][0]) begin
      fail($sformatf("issue_valid[0] %b after a lane-0 access %b", issue_valid[0], access_valid[previous][0]));
    end
    if (issue_valid[1] && reserve_history[previous]) begin
      fail("lane 1 carries a release read and a late read in one cycle");
    end
    if (access_valid[previous][1] != (issue_valid[1] || reserve_history[previous])) begin
      fail($sformatf("lane-1 access %b, issue_valid[1] %b, late reserve %b", access_valid[previous][1], issue_valid[1],
                     reserve_history[previous]));
    end

    landed_count = 0;
    for (int l = 0; l < 2; l++) begin
      int twice;
      int seq;
      int position;
      int rank;
      twice = (now + 2) % 4;
      if (!lane_valid[l]) begin
        continue;
      end
      seq = int'(lane_seq[5*l +: 5]);
      position = base_position + ((seq - base_position) & 31);
      if (!access_valid[twice][l] || reserve_history[twice] && l == 1) begin
        fail($sformatf("lane %0d lands seq %0d without a release read two cycles before", l, seq));
        continue;
      end
      if (position - base_position >= ROB_CELLS) begin
        fail($sformatf("lane %0d lands seq %0d outside the reorder buffer at base %0d", l, seq, base_position & 31));
        continue;
      end
      if (!release_cells.exists(position)) begin
        fail($sformatf("lane %0d lands seq %0d, which no released packet holds", l, seq));
        continue;
      end
      if (release_cells[position].landed) begin
        fail($sformatf("seq %0d read twice", seq));
        continue;
      end

      // Rank among the cells not yet read, which must be one of the first four
      rank = 0;
      for (int a = ordered_next; a < position; a++) begin
        if (release_cells.exists(a)) begin
          if (!release_cells[a].landed) begin
            rank++;
          end
        end
      end
      if (rank >= 4) begin
        fail($sformatf("seq %0d read with %0d earlier cells unread", seq, rank));
      end

      if (access_bank[twice][l] != release_cells[position].address % N
          || access_row[twice][l] != release_cells[position].address / N) begin
        fail($sformatf("seq %0d read at bank %0d row %0d, its cell is at bank %0d row %0d", seq,
                       access_bank[twice][l], access_row[twice][l], release_cells[position].address % N,
                       release_cells[position].address / N));
      end
      if (lane_last[l] != release_cells[position].last || int'(lane_bytes[5*l +: 5]) != release_cells[position].bytes
          || int'(lane_plane[2*l +: 2]) != release_cells[position].plane) begin
        fail($sformatf("seq %0d tags last %b bytes %0d plane %0d, expected %b %0d %0d", seq, lane_last[l],
                       lane_bytes[5*l +: 5], lane_plane[2*l +: 2], release_cells[position].last,
                       release_cells[position].bytes, release_cells[position].plane));
      end
      release_cells[position].access_cycle = now - 2;
      landed_count++;
      release_cells_landed++;
    end

    // Mark this cycle's landings only now, so that both ranks count the cells unread before the access
    for (int l = 0; l < 2; l++) begin
      if (lane_valid[l]) begin
        int seq;
        int position;
        seq = int'(lane_seq[5*l +: 5]);
        position = base_position + ((seq - base_position) & 31);
        if (release_cells.exists(position)) begin
          release_cells[position].landed = 1'b1;
        end
      end
    end
    if (rates_on) begin
      rate_cells += landed_count;
    end

    // Each slot is named a cycle ahead of its landing
    for (int l = 0; l < 2; l++) begin
      if (issue_valid[l] && access_valid[previous][l]) begin
        int seq;
        seq = -1;
        foreach (release_cells[a]) begin
          if (!release_cells[a].landed && release_cells[a].address % N == access_bank[previous][l]
              && release_cells[a].address / N == access_row[previous][l] && a - base_position < ROB_CELLS
              && (a & 15) == int'(issue_slot[4*l +: 4])) begin
            seq = a;
          end
        end
        if (seq < 0) begin
          fail($sformatf("issue_slot %0d on lane %0d names no unread cell at the bank and row read", issue_slot[4*l +: 4],
                         l));
        end
      end
    end
  endtask

  // Measure how long the oldest unread cell waits once it has room
  task automatic measure_oldest();
    while (ordered_next < next_position) begin
      int ready;
      if (!release_cells.exists(ordered_next)) begin
        ordered_next++;
        continue;
      end
      if (!release_cells[ordered_next].landed) begin
        break;
      end
      ready = release_cells[ordered_next].pop_cycle;
      if (release_cells[ordered_next].room_cycle > ready) begin
        ready = release_cells[ordered_next].room_cycle;
      end
      if (ordered_access_max + 1 > ready) begin
        ready = ordered_access_max + 1;
      end
      if (release_cells[ordered_next].access_cycle - ready > oldest_wait_max) begin
        oldest_wait_max = release_cells[ordered_next].access_cycle - ready;
      end
      if (release_cells[ordered_next].access_cycle - ready > OLDEST_WAIT) begin
        fail($sformatf("the oldest unread cell, seq %0d, waited %0d cycles with room", ordered_next & 31,
                       release_cells[ordered_next].access_cycle - ready));
      end
      if (release_cells[ordered_next].access_cycle > ordered_access_max) begin
        ordered_access_max = release_cells[ordered_next].access_cycle;
      end
      ordered_next++;
    end
  endtask

  // Take one beat of two cells from the reorder buffer when it is whole
  task automatic advance_rob(input int now);
    bit ready;
    ready = 1'b0;
    if (!release_cells.exists(base_position)) begin
      if (base_position < next_position) begin
        fail("reorder buffer base on a place that holds no cell");
      end
    end else if (release_cells[base_position].landed) begin
      if (release_cells[base_position].last) begin
        ready = 1'b1;
      end else if (release_cells.exists(base_position + 1)) begin
        ready = release_cells[base_position + 1].landed;
      end
    end
    if (ready && $urandom_range(99) < rob_ready_percent) begin
      if (release_cells.exists(base_position - 2)) begin
        release_cells.delete(base_position - 2);
        release_cells.delete(base_position - 1);
      end
      base_position += 2;
      for (int a = base_position + ROB_CELLS - 2; a < base_position + ROB_CELLS; a++) begin
        if (release_cells.exists(a)) begin
          if (release_cells[a].room_cycle < 0) begin
            release_cells[a].room_cycle = now + 1;
          end
        end
      end
    end
  endtask

  // Take released packets from the head's queue
  task automatic take_request(input int now);
    request_t packet;
    int cells;
    int address;
    if (!rq_pop) begin
      return;
    end
    if (requests.size() == 0) begin
      fail("rq_pop with the bench queue empty");
      return;
    end
    packet = requests.pop_front();
    cells = (packet.length >> 5) + 1;
    address = packet.start;
    for (int k = 0; k < cells; k++) begin
      release_cell_t entry;
      entry.plane = packet.plane;
      entry.address = address;
      entry.last = k == cells - 1;
      entry.bytes = entry.last ? (packet.length & 31) : 31;
      entry.pop_cycle = now;
      entry.room_cycle = (next_position + k - base_position < ROB_CELLS) ? now : -1;
      entry.access_cycle = -1;
      entry.landed = 1'b0;
      release_cells[next_position + k] = entry;
      if (k > 0 && address % PAGE_CELLS == 0) begin
        page_crossings++;
      end
      address = step_cell(address);
    end
    next_position = (next_position + cells + 1) / 2 * 2;
  endtask

  // Follow late reads from their reserve to their landing in the spill unit
  task automatic check_late(input int now);
    int current;

    // Find the packet being read: the oldest one held whose reads are not all issued
    current = -1;
    for (int k = late_first; k < late_packets.size(); k++) begin
      if (!late_packets[k].final_reserved && !(late_packets[k].cut && now > late_packets[k].cut_cycle + 1)) begin
        current = k;
        break;
      end
    end

    // A late read reserves its spill place in its access cycle, on lane 1
    if (buf_reserve[0]) begin
      if (current < 0) begin
        fail("late read with no late packet held");
      end else begin
        late_read_t read;
        int address;
        address = cell_address(late_packets[current].start, late_packets[current].reserved);
        read.packet = current;
        read.index = late_packets[current].reserved;
        read.cycle = now;
        read.address = address;
        read.last = late_packets[current].reserved == late_packets[current].cells - 1;
        read.bytes = read.last ? (late_packets[current].length & 31) : 31;
        if (late_packets[current].reserved == 0 && late_gap_open && !late_gap_seen) begin
          fail("buf_active stayed high from one late packet to the next");
        end
        if (!access_valid[now % 4][1] || access_bank[now % 4][1] != address % N
            || access_row[now % 4][1] != address / N) begin
          fail($sformatf("late cell %0d of packet %0d read at bank %0d row %0d, its cell is at bank %0d row %0d",
                         read.index, current, access_bank[now % 4][1], access_row[now % 4][1], address % N,
                         address / N));
        end
        if (buf_final != read.last) begin
          fail($sformatf("buf_final %b on late cell %0d of %0d", buf_final, read.index, late_packets[current].cells));
        end
        if (evt_late_spilled != (read.index == 0)) begin
          fail($sformatf("evt_late_spilled %b on late cell %0d of packet %0d", evt_late_spilled, read.index, current));
        end
        late_packets[current].reserved++;
        if (read.last) begin
          late_packets[current].final_reserved = 1'b1;
          late_packets[current].done_expect_cycle = now;
        end
        late_reads.push_back(read);
        spill_outstanding++;
      end
    end else if (buf_final) begin
      fail("buf_final without a late read");
    end
    if (!buf_reserve[0] && evt_late_spilled) begin
      fail("evt_late_spilled without a late read");
    end

    // Each late read lands two cycles after its access, with the cell's own data
    if (late_reads.size() != 0 && late_reads[0].cycle == now - 2) begin
      late_read_t read;
      read = late_reads.pop_front();
      if (!buf_valid) begin
        fail($sformatf("late cell %0d of packet %0d did not land", read.index, read.packet));
      end else begin
        if (buf_data != bank_data(read.address) || buf_last != read.last || int'(buf_bytes) != read.bytes) begin
          fail($sformatf("late cell %0d of packet %0d lands with wrong data, last %b or bytes %0d", read.index,
                         read.packet, buf_last, buf_bytes));
        end
        late_cells_landed++;
        spill_outstanding--;
        late_packets[read.packet].landed++;
        late_packets[read.packet].last_end_cycle = now;
      end
    end else if (buf_valid) begin
      fail("late cell lands with no read two cycles before");
    end

    // Each late packet ends with one late_done for its plane, in the cycle of its last read or after its cut
    if (late_done == 4'd0 && evt_late_freed) begin
      fail("evt_late_freed with no late packet ended");
    end
    if (late_done != 4'd0) begin
      int ended;
      ended = -1;
      for (int k = late_first; k < late_packets.size(); k++) begin
        if (!late_packets[k].done_seen && (late_packets[k].final_reserved || late_packets[k].cut)) begin
          ended = k;
          break;
        end
      end
      if (ended < 0) begin
        fail($sformatf("late_done %b with no late packet ended", late_done));
      end else begin
        if (late_done != 4'(1 << late_packets[ended].plane) || late_packets[ended].done_expect_cycle != now) begin
          fail($sformatf("late_done %b in cycle %0d, expected plane %0d in cycle %0d", late_done, now,
                         late_packets[ended].plane, late_packets[ended].done_expect_cycle));
        end
        // A packet cut before its first read is freed without a transfer
        if (evt_late_freed != (late_packets[ended].cut && late_packets[ended].reserved == 0)) begin
          fail($sformatf("evt_late_freed %b as late packet %0d ends after %0d reads", evt_late_freed, ended,
                         late_packets[ended].reserved));
        end
        if (late_packets[ended].cut && late_packets[ended].reserved == 0) begin
          late_unread_cut++;
        end
        late_packets[ended].done_seen = 1'b1;
      end
    end

    // Leave behind the packets that ended and finished
    while (late_first < late_packets.size() && late_packets[late_first].done_seen && finished_before(late_first, now)) begin
      late_first++;
    end
  endtask

  // Model the spill unit's buffer source: two places, each held by a queued cell, a read in flight or a close
  task automatic run_spill(input int now);
    bit pop;
    bit final_read;
    int held;

    // Apply the cut of this cycle to the packet being read, unless its last read was issued already
    if (buf_cut) begin
      int current;
      current = -1;
      for (int k = late_first; k < late_packets.size(); k++) begin
        if (!late_packets[k].final_reserved && !late_packets[k].cut) begin
          current = k;
          break;
        end
      end
      if (current >= 0 && !spill_final_seen && !(buf_reserve[0] && buf_final)) begin
        late_packets[current].cut = 1'b1;
        late_packets[current].cut_cycle = now;
        late_packets[current].done_expect_cycle = now + 1;
        late_packets_cut++;
        spill_close_pending = 1'b1;
      end
    end

    final_read = buf_reserve[0] && buf_final;
    pop = spill_queue != 0 && spill_ready;
    spill_queue = spill_queue - (pop ? 1 : 0) + (buf_valid ? 1 : 0);
    if (spill_close_pending && spill_outstanding == 0 && spill_queue < SPILL_PLACES && !buf_valid) begin
      spill_close_pending = 1'b0;
      spill_queue++;
    end
    if (spill_queue > SPILL_PLACES) begin
      fail($sformatf("late cell lands in a full spill queue (%0d cells)", spill_queue));
      spill_queue = SPILL_PLACES;
    end
    held = spill_queue + spill_outstanding + (spill_close_pending ? 1 : 0);
    credit_next = held >= SPILL_PLACES ? 2'd0 : 2'(SPILL_PLACES - held);

    // Count low cycles of spill_tready while a packet is in progress, and cut it at the timeout
    if (!buf_active) begin
      spill_final_seen = 1'b0;
      spill_cut_block = 1'b0;
    end else if (final_read) begin
      spill_final_seen = 1'b1;
    end
    if (!spill_ready && buf_active && !spill_final_seen && !final_read && !spill_cut_block && spill_timeout > 0) begin
      spill_low_count++;
    end else begin
      spill_low_count = 0;
    end
    cut_next = spill_low_count >= spill_timeout && spill_timeout > 0 && !buf_cut;
    if (cut_next) begin
      spill_cut_block = 1'b1;
      spill_low_count = 0;
    end

    // Hold spill_tready low in runs
    if (spill_low_left > 0) begin
      spill_low_left--;
      spill_ready = 1'b0;
    end else if ($urandom_range(99) >= spill_ready_percent) begin
      spill_low_left = $urandom_range(0, spill_low_max);
      spill_ready = 1'b0;
    end else begin
      spill_ready = 1'b1;
    end
  endtask

  // Check late_room against the packets held, then pop late packets as the head does
  task automatic run_late_queue(input int now);
    int held;
    held = held_count(now);
    if (late_room != (held < LATE_HELD)) begin
      fail($sformatf("late_room %b with %0d late packets held", late_room, held));
    end
    if (held > LATE_HELD) begin
      fail($sformatf("%0d late packets held", held));
    end
    if (held == 0 && !late_push && buf_active && spill_outstanding == 0) begin
      fail("buf_active high with no late packet held");
    end
    if (spill_outstanding > 0 && !buf_active) begin
      fail("buf_active low with late reads in flight");
    end
    if (!late_room) begin
      late_room_low_cycles++;
    end
    if (held == LATE_HELD) begin
      held_full_cycles++;
    end
    if (held == LATE_HELD && buf_active) begin
      held_reading_cycles++;
    end
    if (late_push && held == LATE_HELD - 1) begin
      push_room_cycles++;
    end
    if (late_push && held == LATE_HELD) begin
      push_full_cycles++;
    end

    // Track the low cycle that must separate two late packets on buf_active
    if (!buf_active) begin
      late_gap_seen = 1'b1;
    end
    if (buf_reserve[0] && buf_final) begin
      late_gap_open = 1'b1;
      late_gap_seen = 1'b0;
    end

    // Pop a late packet in this cycle: pushed next cycle if there is room, freed if not
    push_next = 1'b0;
    if ($urandom_range(99) < late_percent) begin
      request_t packet;
      packet = new_packet($urandom_range(3));
      if (late_room) begin
        hold_late(packet, now + 1);
        late_pending = packet;
        push_next = 1'b1;
        late_packets_spilled++;
      end else begin
        late_packets_freed++;
      end
    end
  endtask

  // Main cycle: check the outputs of this cycle, then form the inputs of the next
  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      reset_edges++;
      if (reset_edges > 1 && (lane_valid != 2'd0 || issue_valid != 2'd0 || buf_valid || late_done != 4'd0
                              || read_bank != '0 || buf_reserve != 2'd0 || buf_active || !late_room || rq_pop)) begin
        fail("outputs not cleared by the reset");
      end
      clear_models();
      push_next = 1'b0;
      credit_next = 2'd0;
      cut_next = 1'b0;

      // Offer a packet and a late packet in the first cycle after the reset
      if (reset_left == 0) begin
        requests.push_back(new_packet(0));
        late_pending = new_packet(1);
        hold_late(late_pending, cycle + 1);
        late_packets_spilled++;
        push_next = 1'b1;
      end
    end else begin
      reset_edges = 0;
      // Compare the release reads of the two instances
      compares++;
      if (rq_pop != quiet_rq_pop || issue_valid != quiet_issue_valid || lane_valid != quiet_lane_valid
          || read_bank[N-1:0] != quiet_read_bank[N-1:0]
          || quiet_read_bank[2*N-1:N] != '0 && read_bank[2*N-1:N] != quiet_read_bank[2*N-1:N]
          || quiet_buf_valid || quiet_buf_reserve != 2'd0 || quiet_late_done != 4'd0 || quiet_buf_active
          || !quiet_late_room) begin
        fail($sformatf("release reads differ from those without late packets: rq_pop %b/%b banks %b/%b", rq_pop,
                       quiet_rq_pop, read_bank, quiet_read_bank));
      end
      for (int l = 0; l < 2; l++) begin
        int bank;
        bank = bank_of(quiet_read_bank[N*l +: N]);
        if (bank >= 0 && read_row[16 * (bank / COPY_BANKS) + 8 * l +: 8]
                         != quiet_read_row[16 * (bank / COPY_BANKS) + 8 * l +: 8]) begin
          fail($sformatf("lane %0d row differs from that without late packets", l));
        end
        if (quiet_issue_valid[l] && issue_slot[4*l +: 4] != quiet_issue_slot[4*l +: 4]
            || quiet_lane_valid[l] && (lane_seq[5*l +: 5] != quiet_lane_seq[5*l +: 5]
                                       || lane_last[l] != quiet_lane_last[l]
                                       || lane_bytes[5*l +: 5] != quiet_lane_bytes[5*l +: 5]
                                       || lane_plane[2*l +: 2] != quiet_lane_plane[2*l +: 2])) begin
          fail($sformatf("lane %0d tags differ from those without late packets", l));
        end
      end
      if (quiet_read_bank[2*N-1:N] == '0 && read_bank[2*N-1:N] != '0 && !buf_reserve[0]) begin
        fail("lane-1 read that is neither a release read nor a late read");
      end

      record_access(cycle);
      check_release_lanes(cycle);
      measure_oldest();
      check_late(cycle);
      run_spill(cycle);
      run_late_queue(cycle);
      take_request(cycle);
      advance_rob(cycle);

      // Offer released packets as the head's queue of four does
      if (requests.size() < QUEUE_ENTRIES && $urandom_range(99) < release_percent) begin
        requests.push_back(new_packet($urandom_range(3)));
      end
    end

    // Plan the writes of the cycle after next, one slot a plane, the rotation stepping a bank a cycle
    for (int p = 0; p < 4; p++) begin
      plan_next[p] = full_writes || $urandom_range(99) < write_percent;
    end
    written[(cycle + 2) % 4] = '0;
    for (int p = 0; p < 4; p++) begin
      if (plan_next[p]) begin
        written[(cycle + 2) % 4][(cycle + 2 + 2 * p) % N] = 1'b1;
      end
    end
    if (rates_on) begin
      rate_cycles++;
    end
  end

  // Drive the next cycle's inputs away from the clock edge
  always @(negedge clk) begin
    rst = reset_left != 0;
    if (reset_left != 0) begin
      reset_left--;
    end
    if (rst) begin
      rq_valid = 1'b0;
      late_push = 1'b0;
      buf_cut = 1'b0;
      buf_credit = 2'd0;
    end else begin
      rq_valid = requests.size() != 0;
      if (requests.size() != 0) begin
        rq_plane = 2'(requests[0].plane);
        rq_start = 11'(requests[0].start);
        rq_length = 12'(requests[0].length);
      end else begin
        rq_plane = 2'($urandom);
        rq_start = 11'($urandom);
        rq_length = 12'($urandom);
      end
      late_push = push_next;
      buf_credit = credit_next;
      buf_cut = cut_next;
      if (push_next) begin
        late_plane = 2'(late_pending.plane);
        late_start = 11'(late_pending.start);
        late_length = 12'(late_pending.length);
      end
    end
    rob_base = 5'(base_position);
    write_plan = plan_next;
    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < N; b++) begin
        write_owner[4*b + p] = ((cycle + 2 + 2 * p) % N) == b;
      end
    end

    // The lane register holds the lane-1 read of two cycles back, or whatever the banks left there
    late_data = access_valid[(cycle + 3) % 4][1] ? bank_data(access_row[(cycle + 3) % 4][1] * N
                                                            + access_bank[(cycle + 3) % 4][1])
                                                  : {8{$urandom}};
  end

  // Run the cycles of one phase
  task automatic run_phase(input string name, input int cycles);
    $display("phase %s, %0d cycles", name, cycles);
    repeat (cycles) @(posedge clk);
    $display("  %0d release cells, %0d late cells landed, %0d late packets spilled, %0d freed, %0d cut, four held %0d cycles",
             release_cells_landed, late_cells_landed, late_packets_spilled, late_packets_freed, late_packets_cut,
             held_full_cycles);
  endtask

  // Stop new traffic and let every held packet finish
  task automatic drain(input string name);
    release_percent = 0;
    late_percent = 0;
    rob_ready_percent = 100;
    spill_ready_percent = 100;
    spill_low_max = 0;
    repeat (3000) @(posedge clk);
    if (requests.size() != 0 || held_count(cycle) != 0 || late_reads.size() != 0) begin
      fail($sformatf("%s: %0d requests, %0d late packets and %0d late reads left after the drain", name,
                     requests.size(), held_count(cycle), late_reads.size()));
    end
    foreach (release_cells[a]) begin
      if (a >= base_position && !release_cells[a].landed) begin
        fail($sformatf("%s: seq %0d never read (cell %0d, base %0d, next %0d, ordered %0d)", name, a & 31, a, base_position, next_position, ordered_next));
        break;
      end
    end
    for (int k = late_epoch_first; k < late_packets.size(); k++) begin
      if (!late_packets[k].done_seen) begin
        fail($sformatf("%s: late packet %0d ended without late_done", name, k));
      end
      if (!late_packets[k].cut && late_packets[k].landed != late_packets[k].cells) begin
        fail($sformatf("%s: late packet %0d landed %0d of %0d cells", name, k, late_packets[k].landed,
                       late_packets[k].cells));
      end
    end
    if (buf_active) begin
      fail($sformatf("%s: buf_active high after the drain", name));
    end
    $display("drain %s done", name);
  endtask

  task automatic set_traffic(input int release_rate, input int late_rate, input int write_rate, input int rob_rate,
                             input int spill_rate, input int low_max, input int timeout);
    release_percent = release_rate;
    late_percent = late_rate;
    write_percent = write_rate;
    rob_ready_percent = rob_rate;
    spill_ready_percent = spill_rate;
    spill_low_max = low_max;
    spill_timeout = timeout;
  endtask

  initial begin
    int seed;
    logic [5:0] order [64];
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    salt = int'($urandom);
    $display("rlb_read_sched_tb: seed %0d", seed);

    // Deal the pages to the planes in random order, each plane's sixteen in a ring
    for (int k = 0; k < 64; k++) begin
      order[k] = 6'(k);
    end
    for (int k = 63; k > 0; k--) begin
      int j;
      logic [5:0] swap;
      j = $urandom_range(k);
      swap = order[k];
      order[k] = order[j];
      order[j] = swap;
    end
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < PLANE_PAGES; k++) begin
        ring[p][k] = order[PLANE_PAGES * p + k];
      end
      for (int k = 0; k < PLANE_PAGES; k++) begin
        next_page[ring[p][k]] = ring[p][(k + 1) % PLANE_PAGES];
      end
      plane_cursor[p] = int'(ring[p][0]) * PAGE_CELLS + $urandom_range(PAGE_CELLS - 1);
    end

    next_position = 0;
    short_percent = 40;
    long_percent = 15;
    end_percent = 25;
    full_writes = 1'b0;
    rates_on = 1'b0;
    set_traffic(0, 0, 50, 100, 100, 0, 0);
    wait (reset_left == 0);

    // About 1.2 release cells a cycle are offered at a release_percent of 6, with packets of 21 cells on average
    set_traffic(6, 3, 33, 90, 85, 4, 0);
    run_phase("release near line rate, late packets, spill_tready mostly high", 6000);
    set_traffic(6, 8, 50, 70, 40, 30, 0);
    run_phase("late packets with long spill_tready lows, no cut", 6000);
    set_traffic(3, 40, 33, 80, 30, 60, 0);
    short_percent = 80;
    run_phase("short late packets back to back", 4000);
    short_percent = 40;
    set_traffic(40, 10, 50, 70, 50, 20, 0);
    run_phase("release saturated, late packets only in free slots", 4000);
    set_traffic(6, 10, 50, 70, 30, 60, 12);
    run_phase("late packets cut at a spill timeout of 12", 6000);
    set_traffic(6, 10, 50, 70, 50, 20, 1);
    run_phase("late packets cut at a spill timeout of 1", 3000);
    drain("after cuts");

    // Measure the release read rate with every plane writing in every cycle
    set_traffic(100, 0, 100, 100, 100, 0, 0);
    full_writes = 1'b1;
    short_percent = 0;
    long_percent = 100;
    end_percent = 0;
    repeat (200) @(posedge clk);
    rates_on = 1'b1;
    run_phase("release rate, every plane writing", 4000);
    rates_on = 1'b0;
    $display("FIGURE read_cells_per_cycle %0.3f", real'(rate_cells) / real'(rate_cycles));
    if (real'(rate_cells) / real'(rate_cycles) < READ_RATE) begin
      fail($sformatf("release reads %0.3f cells a cycle against %0.2f", real'(rate_cells) / real'(rate_cycles),
                     READ_RATE));
    end
    set_traffic(100, 20, 100, 100, 60, 10, 0);
    run_phase("release rate with late packets beside it", 3000);
    full_writes = 1'b0;
    short_percent = 40;
    long_percent = 15;
    end_percent = 25;
    drain("after the rate run");

    // Reset in mid-traffic, then offer a packet and a late packet in the first cycle after it
    set_traffic(8, 20, 50, 70, 50, 10, 20);
    run_phase("traffic before a reset", 3000);
    $display("reset in mid-traffic for 3 cycles");
    reset_left = 3;
    wait (reset_left == 0);
    run_phase("traffic from the first cycle after the reset", 3000);
    drain("after the reset");

    $display("%0d release cells and %0d late cells checked, %0d page crossings, %0d cycles compared", release_cells_landed,
             late_cells_landed, page_crossings, compares);
    $display("late packets: %0d spilled, %0d freed, %0d cut (%0d before a read); late_room low %0d cycles, four held %0d cycles",
             late_packets_spilled, late_packets_freed, late_packets_cut, late_unread_cut, late_room_low_cycles,
             held_full_cycles);
    $display("four held with one being read %0d cycles; a push on its way making three %0d and four %0d cycles",
             held_reading_cycles, push_room_cycles, push_full_cycles);
    $display("FIGURE oldest_cell_wait_max %0d", oldest_wait_max);
    if (late_packets_freed == 0 || late_packets_cut == 0 || held_reading_cycles == 0 || push_room_cycles == 0
        || push_full_cycles == 0 || page_crossings == 0) begin
      fail("freed or cut late packets, four held, a push on its way, or page crossings not exercised");
    end
    if (errors == 0) begin
      $display("PASS rlb_read_sched_tb");
    end else begin
      $display("FAIL rlb_read_sched_tb: %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #200000;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
