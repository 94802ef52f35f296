// Plane partition input-side testbench
`timescale 1ps/1ps
// Allow delays held in variables, which set the clock phases and reset lengths
/* verilator lint_off ZERODLY */
module rlb_plane_tb;

  localparam int PLANE_HALF = 640;
  localparam int RESET_MIN = 20480;
  localparam int EPISODES = 30;
  localparam int SHIFT_EPISODES = 6;
  localparam int RESET_END = 16;

  typedef struct packed {
    logic [127:0] data;
    logic         first;
    logic         last;
    logic [4:0]   bytes;
    logic         bad;
  } beat_t;

  typedef struct packed {
    logic         valid;
    logic         last;
    logic [15:0]  keep;
    logic [127:0] data;
  } cycle_t;

  logic         plane_clk = 1'b0;
  logic         core_clk = 1'b0;
  logic         plane_rst_n = 1'b1;
  logic         core_rst_n = 1'b1;
  logic [127:0] rx_tdata = '0;
  logic [15:0]  rx_tkeep = '0;
  logic         rx_tlast = 1'b0;
  logic         rx_tvalid = 1'b0;

  logic [1:0]   cell_kind;
  logic         cell_last;
  logic [10:0]  cell_aux;
  logic [255:0] cell_data;
  logic         cell_plan;
  logic         desc_valid;
  logic [33:0]  desc_data;
  logic         desc_pend;
  logic [9:0]   desc_pend_psn;
  logic         page_req;
  logic         page_valid = 1'b0;
  logic [5:0]   page_id = '0;
  logic [2:0]   slot_bank = '0;
  logic [6:0]   resv_held;
  logic         ahead_valid;
  logic [23:0]  ahead_psn;
  logic         mark_valid;
  logic [7:0]   mark_id;
  logic         evt_admit;
  logic         evt_spill;
  logic         evt_drop;
  logic         evt_error;
  logic [1:0]   scan_out;

  rlb_plane dut (
    .plane_clk   (plane_clk),
    .plane_rst_n (plane_rst_n),
    .rx_tdata    (rx_tdata),
    .rx_tkeep    (rx_tkeep),
    .rx_tlast    (rx_tlast),
    .rx_tvalid   (rx_tvalid),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .cell_kind   (cell_kind),
    .cell_last   (cell_last),
    .cell_aux    (cell_aux),
    .cell_data   (cell_data),
    .cell_plan   (cell_plan),
    .desc_valid  (desc_valid),
    .desc_data   (desc_data),
    .desc_free   (1'b1),
    .desc_pend   (desc_pend),
    .desc_pend_psn (desc_pend_psn),
    .page_req    (page_req),
    .page_valid  (page_valid),
    .page_id     (page_id),
    .slot_bank   (slot_bank),
    .free_cells  (2'd0),
    .resv_pages  (7'd16),
    .resv_held   (resv_held),
    .head_psn    (24'd0),
    .head_valid  (1'b0),
    .spill_room  (1'b1),
    .ahead_valid (ahead_valid),
    .ahead_psn   (ahead_psn),
    .mark_valid  (mark_valid),
    .mark_id     (mark_id),
    .evt_admit   (evt_admit),
    .evt_spill   (evt_spill),
    .evt_drop    (evt_drop),
    .evt_error   (evt_error),
    .scan_en     (1'b0),
    .scan_in     (2'b00),
    .scan_out    (scan_out)
  );

  int  failures = 0;
  bit  traffic_on = 1'b1;
  bit  align_release = 1'b0;
  int  aligned_starts = 0;
  int  episode_kind = 0;

  // Clocks with a random phase between them
  int  plane_half = PLANE_HALF;
  int  core_high = 427;
  int  core_low = 426;
  int  reset_min = RESET_MIN;

  int  core_stretch = 0;
  longint core_rise_time = 0;

  // Keep plane edges on even picoseconds and reset edges on odd ones, so that
  // no reset input changes at a plane edge
  initial begin
    #(2 * $urandom_range(0, 639));
    forever #(plane_half) plane_clk = ~plane_clk;
  end

  initial begin
    forever begin
      #(core_high) core_clk = 1'b1;
      #(core_low) core_clk = 1'b0;
      if (core_stretch != 0) begin
        #(core_stretch);
        core_stretch = 0;
      end
    end
  end

  always @(posedge core_clk) begin
    core_rise_time = $time;
  end

  task automatic odd_time();
    if ($time % 2 == 0) begin
      #1;
    end
  endtask

  task automatic fail(string text);
    failures++;
    $display("FAIL at %0t ps: %s", $time, text);
  endtask

  // Answer the top-side ports: bank rotation and page grants
  int page_delay [$];
  int next_page = 0;

  always @(posedge core_clk) begin
    slot_bank <= (slot_bank == 3'd7) ? 3'd0 : slot_bank + 3'd1;
    page_valid <= 1'b0;
    for (int i = 0; i < page_delay.size(); i++) begin
      page_delay[i]--;
    end
    if (page_delay.size() != 0 && page_delay[0] == 0) begin
      void'(page_delay.pop_front());
      page_valid <= 1'b1;
      page_id <= 6'(next_page);
      next_page = (next_page + 1) % 64;
    end
    if (page_req) begin
      page_delay.push_back(3);
    end
    if (!core_rst_n) begin
      page_delay.delete();
    end
  end

  // Bitwise IEEE 802.3 CRC-32
  function automatic logic [31:0] crc32(byte unsigned bytes [$], int length);
    logic [31:0] value;
    value = 32'hFFFF_FFFF;
    for (int i = 0; i < length; i++) begin
      value = value ^ {24'd0, bytes[i]};
      for (int k = 0; k < 8; k++) begin
        value = {1'b0, value[31:1]} ^ (value[0] ? 32'hEDB8_8320 : 32'd0);
      end
    end
    return ~value;
  endfunction

  function automatic logic [4:0] keep_bytes(logic [15:0] keep);
    logic [4:0] count;
    count = 5'd16;
    for (int i = 0; i < 16; i++) begin
      if (keep[i]) begin
        count = 5'(i + 1);
      end
    end
    return count;
  endfunction

  function automatic bit keep_contiguous(logic [15:0] keep);
    return keep != 16'd0 && (keep & (keep + 16'd1)) == 16'd0;
  endfunction

  // Build one packet's cycles, good or with one fault
  cycle_t drive [$];
  int kind_count [12];

  task automatic make_packet();
    byte unsigned bytes [$];
    int length;
    int header_length;
    int kind;
    int type_code;
    logic [31:0] crc;
    int beats;
    int base;
    cycle_t cycle;

    kind = $urandom_range(0, 11);
    kind_count[kind]++;
    length = ($urandom_range(0, 9) == 0) ? $urandom_range(20, 4096) : $urandom_range(20, 200);
    type_code = ($urandom_range(0, 3) == 0) ? 1 : 0;
    case (kind)
      2: begin
        type_code = 2;
        length = 32;
      end
      4: length = $urandom_range(4, 19);
      5: length = $urandom_range(4097, 4200);
      10: type_code = $urandom_range(3, 15);
      11: begin
        type_code = 2;
        length = $urandom_range(20, 100);
        if (length == 32) begin
          length = 33;
        end
      end
      default: ;
    endcase
    header_length = length;
    if (kind == 6) begin
      header_length = length + $urandom_range(1, 40) * (($urandom_range(0, 1) == 0) ? 1 : -1);
      if (header_length == length) begin
        header_length = length + 1;
      end
    end
    if (kind == 7) begin
      header_length = 4097 + $urandom_range(0, 9000);
    end

    for (int i = 0; i < length - 4; i++) begin
      bytes.push_back(8'($urandom));
    end
    if (length >= 16) begin
      bytes[0] = {4'($urandom), 4'(type_code)};
      bytes[1] = 8'(header_length);
      bytes[2] = 8'(header_length >> 8);
    end
    crc = crc32(bytes, length - 4);
    for (int i = 0; i < 4; i++) begin
      bytes.push_back(crc[8*i +: 8]);
    end
    // Pick the byte once, because an index with a side effect may be evaluated again for the write
    if (kind == 3) begin
      int place;
      place = $urandom_range(0, length - 1);
      bytes[place] ^= 8'(1 << $urandom_range(0, 7));
    end

    beats = (length + 15) / 16;
    base = drive.size();
    for (int b = 0; b < beats; b++) begin
      cycle.valid = 1'b1;
      cycle.last = b == beats - 1;
      for (int i = 0; i < 16; i++) begin
        cycle.keep[i] = 16*b + i < length;
        cycle.data[8*i +: 8] = (16*b + i < length) ? bytes[16*b + i] : 8'($urandom);
      end
      drive.push_back(cycle);
    end

    // Damage tkeep or insert a gap
    if (kind == 8) begin
      case ($urandom_range(0, 2))
        0: drive[drive.size() - 1].keep = 16'd0;
        1: drive[drive.size() - 1].keep = drive[drive.size() - 1].keep ^ 16'h0001;
        default: if (beats > 1) drive[base + $urandom_range(0, beats - 2)].keep[$urandom_range(0, 15)] = 1'b0;
      endcase
    end
    if (kind == 9 && beats > 1) begin
      cycle = '0;
      drive.insert(base + $urandom_range(1, beats - 1), cycle);
    end

    // Idle cycles or back-to-back
    for (int i = $urandom_range(0, 3) - 1; i > 0; i--) begin
      drive.push_back('0);
    end
  endtask

  int  since_rise = 0;
  int  low_edges = 0;

  // Drive the plane pins. Before an aligned release, leave edge 14 idle,
  // place the chosen beat at edge 15, the last reset cycle, and start a new
  // packet at edge 16, the first cycle after it.
  int align_variant = 0;
  bit align_armed = 1'b0;

  always @(negedge plane_clk) begin
    cycle_t cycle;
    if (align_release && since_rise == RESET_END - 3 && !align_armed) begin
      drive.delete();
      align_armed = 1'b1;
      align_variant = $urandom_range(0, 2);
      drive.push_back('0);
      cycle = '0;
      cycle.valid = align_variant != 0;
      cycle.last = align_variant == 1;
      cycle.keep = 16'hFFFF;
      cycle.data = {4{$urandom}};
      drive.push_back(cycle);
      make_packet();
    end
    if (drive.size() == 0 && traffic_on) begin
      make_packet();
    end
    if (drive.size() != 0) begin
      // Copy the head, then delete it. Verilator 5.046 returns zero when
      // pop_front takes the last element of a queue of wide packed values.
      cycle = drive[0];
      drive.delete(0);
    end else begin
      cycle = '0;
    end
    rx_tvalid <= cycle.valid;
    rx_tlast <= cycle.last;
    rx_tkeep <= cycle.keep;
    rx_tdata <= cycle.data;
  end

  // Reference model of the plane side, from the specification's packet rules
  cycle_t      held;
  bit          open_packet = 1'b0;
  bit          skipping = 1'b0;
  bit          skip_to_last = 1'b0;
  int          beat_count = 0;
  beat_t       pending;
  bit          pending_valid = 1'b0;
  cycle_t      packet_cycles [$];
  beat_t       expected [$];
  int          packets_expected = 0;
  int          good_expected = 0;
  bit          side_rst_before = 1'b1;
  bit          first_after_reset = 1'b0;

  function automatic bit packet_bad(cycle_t cycles [$], bit ended_early);
    byte unsigned bytes [$];
    int length;
    int header_length;
    int type_code;
    logic [31:0] crc;
    if (ended_early) begin
      return 1'b1;
    end
    for (int b = 0; b < cycles.size(); b++) begin
      if (b < cycles.size() - 1 && cycles[b].keep != 16'hFFFF) begin
        return 1'b1;
      end
      if (b == cycles.size() - 1 && !keep_contiguous(cycles[b].keep)) begin
        return 1'b1;
      end
      for (int i = 0; i < 16; i++) begin
        if (cycles[b].keep[i]) begin
          bytes.push_back(cycles[b].data[8*i +: 8]);
        end
      end
    end
    length = bytes.size();
    if (length < 20 || length > 4096) begin
      return 1'b1;
    end
    type_code = int'(bytes[0][3:0]);
    header_length = int'(bytes[1]) + 256 * int'(bytes[2]);
    if (header_length != length || type_code > 2 || (type_code == 2 && length != 32)) begin
      return 1'b1;
    end
    crc = {bytes[length - 1], bytes[length - 2], bytes[length - 3], bytes[length - 4]};
    return crc32(bytes, length - 4) != crc;
  endfunction

  task automatic close_packet(bit ended_early);
    pending.last = 1'b1;
    pending.bad = packet_bad(packet_cycles, ended_early);
    expected.push_back(pending);
    pending_valid = 1'b0;
    packets_expected++;
    if (!pending.bad) begin
      good_expected++;
    end
    open_packet = 1'b0;
  endtask

  // Count plane edges since the later reset input rose, 1 at the first edge
  // after it. The plane side enters reset at the third edge with a reset
  // input low and leaves it after edge RESET_END, so the beat sampled at that
  // edge is the first that may start a packet.
  bit          model_rst = 1'b1;

  always @(posedge plane_clk) begin
    bit side_rst;
    if (!plane_rst_n || !core_rst_n) begin
      since_rise = 0;
      low_edges++;
    end else begin
      since_rise++;
      low_edges = 0;
    end
    model_rst = low_edges >= 3 || (low_edges == 0 && since_rise <= RESET_END);
    side_rst = model_rst;
    first_after_reset = side_rst_before && !side_rst;
    side_rst_before = side_rst;

    if (side_rst) begin
      open_packet = 1'b0;
      pending_valid = 1'b0;
      skipping = held.valid && !held.last;
      skip_to_last = 1'b0;
    end else if (skip_to_last) begin
      skip_to_last = !(held.valid && held.last);
    end else if (skipping) begin
      skipping = held.valid && !held.last;
    end else if (held.valid) begin
      if (!open_packet) begin
        packet_cycles.delete();
        beat_count = 0;
        open_packet = 1'b1;
        if (first_after_reset) begin
          aligned_starts++;
        end
      end else begin
        expected.push_back(pending);
      end
      packet_cycles.push_back(held);
      beat_count++;
      pending.data = held.data;
      pending.first = beat_count == 1;
      pending.last = 1'b0;
      pending.bytes = held.last ? keep_bytes(held.keep) : 5'd16;
      pending.bad = 1'b0;
      pending_valid = 1'b1;
      if (beat_count == 257) begin
        close_packet(1'b1);
        skip_to_last = !held.last;
      end else if (held.last) begin
        close_packet(1'b0);
      end
    end else if (open_packet) begin
      close_packet(1'b1);
      skip_to_last = 1'b1;
    end

    held.valid = rx_tvalid;
    held.last = rx_tlast;
    held.keep = rx_tkeep;
    held.data = rx_tdata;
  end

  // Compare the beats that leave the FIFO with the model
  int  beats_seen = 0;
  int  packets_seen = 0;
  int  good_seen = 0;
  bit  read_rst_before = 1'b0;

  always @(posedge core_clk) begin
    beat_t seen;
    beat_t want;
    if (read_rst_before && dut.beat_valid) begin
      fail("beat offered in the cycle after a read-side reset");
    end
    read_rst_before = dut.read_rst;
    if (dut.read_rst) begin
      expected.delete();
    end else if (dut.beat_valid && dut.beat_ready) begin
      seen.data = dut.beat_data;
      seen.first = dut.beat_first;
      seen.last = dut.beat_last;
      seen.bytes = dut.beat_bytes;
      seen.bad = dut.beat_bad;
      beats_seen++;
      if (expected.size() == 0) begin
        fail("unexpected beat");
      end else begin
        // Copy the head, then delete it. Verilator 5.046 returns zero when
        // pop_front takes the last element of a queue of wide packed values.
        want = expected[0];
        expected.delete(0);
        if (seen !== want) begin
          fail($sformatf("beat %0d: first %b last %b bytes %0d bad %b, expected first %b last %b bytes %0d bad %b%s",
                         beats_seen, seen.first, seen.last, seen.bytes, seen.bad,
                         want.first, want.last, want.bytes, want.bad,
                         seen.data !== want.data ? ", data differs" : ""));
        end
      end
      if (seen.last) begin
        packets_seen++;
        if (!seen.bad) begin
          good_seen++;
        end
      end
    end
  end

  // Check the reset handshake: the plane side follows either reset within three
  // plane cycles, leaves reset only after the read side has, and leaves it
  // exactly at edge RESET_END after the later reset input rose. The registers
  // start random, so the first three plane edges are not judged.
  int  raw_low_cycles = 0;
  int  raw_high_cycles = 0;
  bit  plane_side_before = 1'b0;
  int  plane_edges = 0;
  int  release_checks = 0;

  always @(posedge plane_clk) begin
    if (!plane_rst_n || !core_rst_n) begin
      raw_low_cycles++;
      raw_high_cycles = 0;
    end else begin
      raw_low_cycles = 0;
      raw_high_cycles++;
    end
    if (raw_low_cycles > 3 && !dut.plane_side_rst) begin
      fail("plane side out of reset while a reset input is low");
    end
    plane_edges++;
    if (plane_edges > 3 && plane_side_before && !dut.plane_side_rst && dut.read_rst) begin
      fail("plane side left reset before the read side");
    end
    if (plane_edges > 3 && raw_high_cycles >= 1 && raw_high_cycles <= RESET_END + 1) begin
      if (dut.plane_side_rst && raw_high_cycles > RESET_END) begin
        fail($sformatf("plane side still in reset at edge %0d after the later reset rose, expected out after edge %0d",
                       raw_high_cycles, RESET_END));
      end
      if (!dut.plane_side_rst && raw_high_cycles <= RESET_END) begin
        fail($sformatf("plane side out of reset at edge %0d after the later reset rose, expected in until edge %0d",
                       raw_high_cycles, RESET_END));
      end
      if (raw_high_cycles == RESET_END + 1) begin
        release_checks++;
      end
    end
    plane_side_before = dut.plane_side_rst;
  end

  // Reset episodes at random phases of the traffic
  task automatic wait_for_plane_side();
    int waited;
    waited = 0;
    while (dut.plane_side_rst && waited < 40) begin
      @(posedge plane_clk);
      waited++;
    end
    if (dut.plane_side_rst) begin
      fail("plane side still in reset 40 cycles after both resets rose");
    end
  endtask

  initial begin
    int length;
    int offset;
    int second;
    int seed_beats;

    $display("power-up reset from random state");
    #1;
    odd_time();
    plane_rst_n = 1'b0;
    odd_time();
    core_rst_n = 1'b0;
    #($urandom_range(RESET_MIN, 2 * RESET_MIN));
    fork
      begin
        #($urandom_range(0, 3000));
        odd_time();
        plane_rst_n = 1'b1;
      end
      begin
        #($urandom_range(0, 3000));
        odd_time();
        core_rst_n = 1'b1;
      end
    join
    wait_for_plane_side();

    // Release the resets at every phase of both clocks: eight plane phases,
    // eight core phases, plane or core reset alone, or both with either one
    // later, and check the end at edge RESET_END with a packet aligned to it
    $display("release sweep over the clock phases");
    for (int sweep = 0; sweep < 256; sweep++) begin
      int  plane_phase;
      int  core_phase;
      int  kind;
      int  hold;
      int  early;
      int  now_phase;
      int  starts_before;
      longint rise;
      kind = sweep % 4;
      plane_phase = 1 + 160 * ((sweep / 4) % 8);
      core_phase = 1 + 106 * (sweep / 32);
      hold = kind < 2 ? RESET_MIN : 2 * RESET_MIN;
      early = 2 * $urandom_range(1, 1500);
      #($urandom_range(100000, 200000));
      align_release = 1'b1;
      align_armed = 1'b0;
      starts_before = aligned_starts;
      seed_beats = beats_seen;
      @(posedge plane_clk);
      rise = $time + longint'(plane_phase) + longint'(hold);
      now_phase = int'((rise - core_rise_time) % 853);
      core_stretch = (now_phase - core_phase + 853) % 853;
      #(plane_phase);
      if (kind != 1) begin
        plane_rst_n = 1'b0;
      end
      if (kind != 0) begin
        core_rst_n = 1'b0;
      end
      if (kind == 2) begin
        #(hold - early);
        core_rst_n = 1'b1;
        #(early);
        plane_rst_n = 1'b1;
      end else if (kind == 3) begin
        #(hold - early);
        plane_rst_n = 1'b1;
        #(early);
        core_rst_n = 1'b1;
      end else begin
        #(hold);
        plane_rst_n = 1'b1;
        core_rst_n = 1'b1;
      end
      if ((($time - core_rise_time) % 853) != longint'(core_phase)) begin
        fail($sformatf("sweep %0d: reset rose at core phase %0d ps, planned %0d", sweep, ($time - core_rise_time) % 853,
                       core_phase));
      end
      wait_for_plane_side();
      #(80 * 2 * PLANE_HALF);
      align_release = 1'b0;
      if (align_variant != 2 && aligned_starts == starts_before) begin
        fail($sformatf("sweep %0d: no packet started at edge %0d", sweep, RESET_END));
      end
      if (align_variant != 2 && beats_seen == seed_beats) begin
        fail($sformatf("sweep %0d: no beat delivered after the reset", sweep));
      end
    end
    $display("release sweep done, %0d plane-side releases checked", release_checks);

    for (int episode = 0; episode < EPISODES; episode++) begin
      // Run the last episodes with the shift-mode clocks, both at 10 ns
      if (episode == EPISODES - SHIFT_EPISODES) begin
        $display("clocks at the shift-mode period from here");
        plane_half = 5000;
        core_high = 5000;
        core_low = 5000;
        reset_min = 160000;
      end
      #($urandom_range(300000, 900000) * (reset_min / RESET_MIN));
      seed_beats = beats_seen;
      episode_kind = episode % 3;
      align_release = $urandom_range(0, 2) != 0;
      align_armed = 1'b0;
      length = ($urandom_range(0, 1) == 0) ? reset_min : $urandom_range(reset_min, 3 * reset_min);
      $display("episode %0d: %s reset for %0d ps at %0t ps%s", episode,
               episode_kind == 0 ? "plane" : episode_kind == 1 ? "core" : "plane and core",
               length, $time, align_release ? ", packet at release" : "");
      case (episode_kind)
        0: begin
          odd_time();
          plane_rst_n = 1'b0;
          #(length);
          odd_time();
          plane_rst_n = 1'b1;
        end
        1: begin
          odd_time();
          core_rst_n = 1'b0;
          #(length);
          odd_time();
          core_rst_n = 1'b1;
        end
        default: begin
          offset = $urandom_range(0, length);
          second = $urandom_range(reset_min, 2 * reset_min);
          fork
            begin
              odd_time();
              plane_rst_n = 1'b0;
              #(length);
              odd_time();
              plane_rst_n = 1'b1;
            end
            begin
              #(offset);
              odd_time();
              core_rst_n = 1'b0;
              #(second);
              odd_time();
              core_rst_n = 1'b1;
            end
          join
        end
      endcase
      wait_for_plane_side();
      #(600000 * (reset_min / RESET_MIN));
      align_release = 1'b0;
      if (beats_seen == seed_beats) begin
        fail("no beat delivered after the reset");
      end
    end

    // Drain and close
    traffic_on = 1'b0;
    #10000000;
    if (expected.size() != 0) begin
      fail($sformatf("%0d expected beats never left the FIFO", expected.size()));
    end
    if (aligned_starts == 0) begin
      fail("no packet started in the first cycle after a reset");
    end
    for (int k = 0; k < 12; k++) begin
      if (kind_count[k] == 0) begin
        fail($sformatf("packet kind %0d never sent", k));
      end
    end
    $display("packets out %0d (%0d good), beats out %0d, first-cycle starts %0d",
             packets_seen, good_seen, beats_seen, aligned_starts);
    if (failures == 0) begin
      $display("PASS rlb_plane_tb");
    end else begin
      $display("FAIL (%0d)", failures);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2000000000;
    fail("watchdog");
    $display("FAIL (%0d)", failures);
    $finish;
  end

endmodule
