// Spill port testbench
`timescale 1ns/1ps
module rlb_spill_tb;

  localparam int MAX_PACKETS = 4096;

  logic           clk = 1'b0;
  logic           rst = 1'b1;
  logic           scan_en = 1'b0;
  logic [3:0]     src_valid;
  logic [1023:0]  src_data;
  logic [19:0]    src_bytes;
  logic [3:0]     src_first;
  logic [3:0]     src_last;
  logic [3:0]     src_error;
  logic [3:0]     src_late;
  logic [3:0]     src_null = '0;
  logic [3:0]     spill_room;
  logic [1:0]     buf_reserve;
  logic           buf_final;
  logic [1:0]     buf_credit;
  logic           buf_valid;
  logic [255:0]   buf_data;
  logic [4:0]     buf_bytes;
  logic           buf_last;
  logic           buf_cut;
  logic           buf_drop;
  logic           buf_active;
  logic           buf_held;
  logic [15:0]    spill_timeout;
  logic [255:0]   spill_tdata;
  logic [31:0]    spill_tkeep;
  logic           spill_tlast;
  logic [2:0]     spill_tid;
  logic [1:0]     spill_tuser;
  logic           spill_tvalid;
  logic           spill_tready;
  logic           evt_spill_cut;

  rlb_spill dut (.*);

  always #0.5 clk = ~clk;

  int errors = 0;

  // Plane packet records
  int     plane_length [4][MAX_PACKETS];
  logic   plane_bad [4][MAX_PACKETS];
  logic   plane_late [4][MAX_PACKETS];
  logic [4:0] plane_tail_bytes [4][MAX_PACKETS];
  int     plane_sent [4];
  int     plane_index [4];
  int     plane_rate [4];
  int     plane_gap;
  int     plane_idle [4];

  // Buffer packet records
  int     buffer_length [MAX_PACKETS];
  int     buffer_reads [MAX_PACKETS];
  logic   buffer_was_cut [MAX_PACKETS];
  logic   buffer_freed [MAX_PACKETS];
  logic [4:0] buffer_tail_bytes [MAX_PACKETS];
  int     buffer_started;
  int     buffer_checked;
  logic   buffer_enable;
  logic   buffer_busy;
  int     arrival_time [$];
  int     arrival_packet [$];
  int     arrival_index [$];
  int     reads_in_cut_cycle;

  // Port pattern
  int     ready_mode;
  int     ready_low_left;
  int     ready_high_left;
  int     cycle;

  // Checker state
  int     open_packet [4];
  int     last_index [4];
  int     done_packet [4];
  int     intact_count [4];
  int     cut_count [4];
  int     dropped_count [4];
  int     buffer_open_index;
  int     buffer_null_closes;
  int     buffer_freed_count;
  int     drop_cycles;
  logic   drop_before;
  logic   ready_one_before;
  logic   ready_two_before;
  int     cut_events;
  int     transfers;
  logic   hold_valid;
  logic [255:0] hold_data;
  logic [31:0]  hold_keep;
  logic   hold_last;
  logic [2:0] hold_id;
  logic [1:0] hold_user;
  int     expected_last_grant;
  int     rotation_checks;

  function automatic logic [255:0] cell_pattern(int source, int packet, int index);
    logic [255:0] value;
    value = {8{source[7:0] ^ 8'h5A, packet[15:0], index[7:0]}};
    value[7:0] = source[7:0];
    value[23:8] = packet[15:0];
    value[31:24] = index[7:0];
    return value;
  endfunction

  function automatic logic [31:0] keep_of(logic [4:0] bytes);
    logic [31:0] keep;
    for (int i = 0; i < 32; i++) begin
      keep[i] = i <= int'(bytes);
    end
    return keep;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors < 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic clear_scoreboard();
    for (int p = 0; p < 4; p++) begin
      plane_sent[p] = 0;
      plane_index[p] = 0;
      open_packet[p] = -1;
      last_index[p] = -1;
      done_packet[p] = -1;
      intact_count[p] = 0;
      cut_count[p] = 0;
      dropped_count[p] = 0;
    end
    buffer_started = 0;
    buffer_checked = 0;
    buffer_busy = 1'b0;
    buffer_open_index = 0;
    buffer_null_closes = 0;
    buffer_freed_count = 0;
    cut_events = 0;
    transfers = 0;
    arrival_time.delete();
    arrival_packet.delete();
    arrival_index.delete();
  endtask

  // Drive planes, the buffer reader and spill_tready between edges
  always @(negedge clk) begin
    int reads;
    cycle++;
    src_valid = '0;
    src_first = '0;
    src_last = '0;
    src_error = '0;
    src_late = '0;
    if (!rst) begin
      for (int p = 0; p < 4; p++) begin
        plane_idle[p]++;
        if (plane_rate[p] > 0 && plane_idle[p] > plane_gap && $urandom_range(99) < plane_rate[p]
            && plane_sent[p] < MAX_PACKETS) begin
          int packet;
          packet = plane_sent[p];
          plane_idle[p] = 0;
          if (plane_index[p] == 0) begin
            plane_length[p][packet] = $urandom_range(1, 6);
            plane_bad[p][packet] = $urandom_range(9) == 0;
            plane_late[p][packet] = $urandom_range(1) == 1;
            plane_tail_bytes[p][packet] = 5'($urandom_range(31));
          end
          src_valid[p] = 1'b1;
          src_first[p] = plane_index[p] == 0;
          src_last[p] = plane_index[p] == plane_length[p][packet] - 1;
          src_error[p] = src_last[p] && plane_bad[p][packet];
          src_late[p] = plane_late[p][packet];
          src_data[256*p +: 256] = cell_pattern(p, packet, plane_index[p]);
          src_bytes[5*p +: 5] = src_last[p] ? plane_tail_bytes[p][packet] : 5'd31;
          if (src_last[p]) begin
            plane_index[p] = 0;
            plane_sent[p]++;
          end else begin
            plane_index[p]++;
          end
        end else begin
          src_data[256*p +: 256] = {8{32'hDEAD_BEEF}};
          src_bytes[5*p +: 5] = 5'($urandom_range(31));
        end
      end
    end

    // Deliver reads three or more cycles after issue, one a cycle
    buf_valid = 1'b0;
    buf_last = 1'b0;
    buf_data = {8{32'hBAD0_BAD0}};
    buf_bytes = 5'd0;
    if (arrival_time.size() > 0 && arrival_time[0] <= cycle) begin
      int packet;
      int index;
      void'(arrival_time.pop_front());
      packet = arrival_packet.pop_front();
      index = arrival_index.pop_front();
      buf_valid = 1'b1;
      buf_last = index == buffer_length[packet] - 1;
      buf_data = cell_pattern(4, packet, index);
      buf_bytes = buf_last ? buffer_tail_bytes[packet] : 5'd31;
    end

    // Issue late reads against the credit
    buf_reserve = 2'd0;
    buf_final = 1'b0;
    if (!rst && buffer_busy && buf_cut) begin
      // The reader may still issue reads in the cycle of the cut pulse
      reads = $urandom_range(1) == 1 ? int'(buf_credit) : 0;
      if (reads > buffer_length[buffer_started - 1] - buffer_reads[buffer_started - 1]) begin
        reads = buffer_length[buffer_started - 1] - buffer_reads[buffer_started - 1];
      end
      for (int r = 0; r < reads; r++) begin
        int last_time;
        last_time = arrival_time.size() > 0 ? arrival_time[$] : 0;
        arrival_time.push_back(cycle + 3 > last_time + 1 ? cycle + 3 : last_time + 1);
        arrival_packet.push_back(buffer_started - 1);
        arrival_index.push_back(buffer_reads[buffer_started - 1]);
        buffer_reads[buffer_started - 1]++;
      end
      reads_in_cut_cycle += reads;
      buf_reserve = 2'(reads);
      // Reads that complete the packet in the cut cycle withdraw the cut, and a packet with no read leaves nothing
      buf_final = buffer_reads[buffer_started - 1] == buffer_length[buffer_started - 1];
      buffer_was_cut[buffer_started - 1] = !buf_final;
      buffer_freed[buffer_started - 1] = buffer_reads[buffer_started - 1] == 0;
      buffer_busy = 1'b0;
    end else if (!rst) begin
      if (buffer_enable && !buffer_busy && !buf_drop && buffer_started < MAX_PACKETS && $urandom_range(3) == 0) begin
        buffer_length[buffer_started] = $urandom_range(1, 8);
        buffer_reads[buffer_started] = 0;
        buffer_was_cut[buffer_started] = 1'b0;
        buffer_freed[buffer_started] = 1'b0;
        buffer_tail_bytes[buffer_started] = 5'($urandom_range(31));
        buffer_started++;
        buffer_busy = 1'b1;
      end else if (buffer_busy && buf_credit != 2'd0 && $urandom_range(3) != 0) begin
        int packet;
        packet = buffer_started - 1;
        reads = $urandom_range(1, int'(buf_credit));
        if (reads > buffer_length[packet] - buffer_reads[packet]) begin
          reads = buffer_length[packet] - buffer_reads[packet];
        end
        for (int r = 0; r < reads; r++) begin
          int last_time;
          last_time = arrival_time.size() > 0 ? arrival_time[$] : 0;
          arrival_time.push_back(cycle + 3 > last_time + 1 ? cycle + 3 : last_time + 1);
          arrival_packet.push_back(packet);
          arrival_index.push_back(buffer_reads[packet]);
          buffer_reads[packet]++;
        end
        buf_reserve = 2'(reads);
        buf_final = buffer_reads[packet] == buffer_length[packet];
        if (buf_final) begin
          buffer_busy = 1'b0;
        end
      end
    end
    buf_active = buffer_busy;
    buf_held = buffer_busy;

    // Shape spill_tready
    case (ready_mode)
      0: spill_tready = 1'b1;
      1: spill_tready = $urandom_range(99) < 60;
      2: begin
        if (ready_low_left > 0) begin
          spill_tready = 1'b0;
          ready_low_left--;
        end else if (ready_high_left > 0) begin
          spill_tready = 1'b1;
          ready_high_left--;
        end else begin
          ready_low_left = $urandom_range(2 * int'(spill_timeout) + 4);
          ready_high_left = $urandom_range(1, 20);
          spill_tready = 1'b0;
        end
      end
      default: spill_tready = 1'b0;
    endcase
  end

  // Check each transfer against the packet records
  logic reset_edge_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      if (spill_tvalid && reset_edge_seen) begin
        fail("spill_tvalid during reset");
      end
      reset_edge_seen = 1'b1;
      hold_valid = 1'b0;
    end else begin
      reset_edge_seen = 1'b0;
      if (hold_valid && (!spill_tvalid || spill_tdata !== hold_data || spill_tkeep !== hold_keep
          || spill_tlast !== hold_last || spill_tid !== hold_id || spill_tuser !== hold_user)) begin
        fail("output changed while spill_tready was low");
      end
      hold_valid = spill_tvalid && !spill_tready;

      // The buffer source drops late packets from the cycle of a cut until spill_tready has been seen high
      if (buf_drop && !drop_before && !buf_cut) begin
        fail("buf_drop rose without a cut");
      end
      if (buf_drop && ready_two_before) begin
        fail("buf_drop high two cycles after spill_tready was high");
      end
      drop_cycles += int'(buf_drop);
      drop_before = buf_drop;
      ready_two_before = ready_one_before;
      ready_one_before = spill_tready;
      hold_data = spill_tdata;
      hold_keep = spill_tkeep;
      hold_last = spill_tlast;
      hold_id = spill_tid;
      hold_user = spill_tuser;

      if (evt_spill_cut) begin
        cut_events++;
      end

      // Serve the first requesting source after the last one served
      if (dut.take) begin
        int expected;
        expected = -1;
        for (int step = 1; step <= 5 && expected < 0; step++) begin
          if (dut.request[(expected_last_grant + step) % 5]) begin
            expected = (expected_last_grant + step) % 5;
          end
        end
        if (dut.grant != 5'(1 << expected)) begin
          fail($sformatf("grant %b after source %0d with requests %b", dut.grant, expected_last_grant, dut.request));
        end
        expected_last_grant = expected;
        rotation_checks++;
      end

      if (spill_tvalid && spill_tready) begin
        transfers++;
        if (spill_tid < 4) begin
          check_plane_transfer(int'(spill_tid));
        end else if (spill_tid == 4) begin
          check_buffer_transfer();
        end else begin
          fail($sformatf("bad spill_tid %0d", spill_tid));
        end
      end
    end
  end

  task automatic check_plane_transfer(int p);
    int packet;
    int index;
    logic gap;
    logic expect_error;
    logic [4:0] expect_bytes;
    if (spill_tdata[7:0] != 8'(p)) begin
      fail($sformatf("plane %0d transfer carries source %0d", p, spill_tdata[7:0]));
      return;
    end
    packet = int'(spill_tdata[23:8]);
    index = int'(spill_tdata[31:24]);
    if (spill_tdata !== cell_pattern(p, packet, index)) begin
      fail($sformatf("plane %0d data corrupted", p));
    end
    if (open_packet[p] < 0) begin
      if (packet <= done_packet[p]) begin
        fail($sformatf("plane %0d packet %0d out of order", p, packet));
      end
      dropped_count[p] += packet - done_packet[p] - 1;
      open_packet[p] = packet;
      last_index[p] = -1;
    end else if (packet != open_packet[p]) begin
      fail($sformatf("plane %0d packet %0d interleaved into %0d", p, packet, open_packet[p]));
      return;
    end
    // A cut ends the packet early on its newest queued cell
    gap = spill_tlast && index != plane_length[p][packet] - 1;
    expect_error = gap || (index == plane_length[p][packet] - 1 && plane_bad[p][packet]);
    expect_bytes = index == plane_length[p][packet] - 1 ? plane_tail_bytes[p][packet] : 5'd31;
    if (index != last_index[p] + 1) begin
      fail($sformatf("plane %0d packet %0d lost cells before %0d", p, packet, index));
    end
    if (spill_tuser[1] !== expect_error) begin
      fail($sformatf("plane %0d packet %0d cell %0d last %b error %b", p, packet, index, spill_tlast, spill_tuser[1]));
    end
    if (spill_tuser[0] !== plane_late[p][packet]) begin
      fail($sformatf("plane %0d late bit", p));
    end
    if (spill_tkeep !== keep_of(expect_bytes)) begin
      fail($sformatf("plane %0d tkeep %h", p, spill_tkeep));
    end
    last_index[p] = index;
    if (spill_tlast) begin
      if (gap) begin
        cut_count[p]++;
      end else begin
        intact_count[p]++;
      end
      done_packet[p] = packet;
      open_packet[p] = -1;
    end
  endtask

  // Pass over the buffer packets that were dropped before their first read
  task automatic skip_freed();
    while (buffer_open_index == 0 && buffer_checked < buffer_started && buffer_freed[buffer_checked]) begin
      buffer_checked++;
      buffer_freed_count++;
    end
  endtask

  task automatic check_buffer_transfer();
    int packet;
    skip_freed();
    packet = buffer_checked;
    if (spill_tuser[0] !== 1'b1) begin
      fail("buffer transfer without the late bit");
    end
    if (packet >= buffer_started) begin
      fail("buffer transfer with no packet read");
      return;
    end
    if (spill_tkeep == 32'd0) begin
      if (!buffer_was_cut[packet] || buffer_open_index != buffer_reads[packet] || !spill_tlast || !spill_tuser[1]) begin
        fail($sformatf("buffer closing transfer of packet %0d after %0d of %0d cells", packet, buffer_open_index,
                       buffer_reads[packet]));
      end
      buffer_null_closes++;
      buffer_checked++;
      buffer_open_index = 0;
      return;
    end
    if (spill_tdata !== cell_pattern(4, packet, buffer_open_index)) begin
      fail($sformatf("buffer packet %0d cell %0d wrong data", packet, buffer_open_index));
    end
    if (buffer_open_index == buffer_length[packet] - 1) begin
      if (!spill_tlast || spill_tuser[1] || spill_tkeep !== keep_of(buffer_tail_bytes[packet])) begin
        fail($sformatf("buffer packet %0d last cell", packet));
      end
      if (buffer_was_cut[packet]) begin
        fail($sformatf("buffer packet %0d was cut after its last read", packet));
      end
      buffer_checked++;
      buffer_open_index = 0;
    end else begin
      if (spill_tlast || spill_tuser[1] || spill_tkeep != 32'hFFFF_FFFF) begin
        fail($sformatf("buffer packet %0d cell %0d flags", packet, buffer_open_index));
      end
      buffer_open_index++;
    end
  endtask

  task automatic run_phase(string name, int cycles, int rate, int gap, logic [3:0] planes, logic with_buffer,
                           int mode, int timeout, logic expect_clean);
    int total_cut;
    int total_intact;
    int total_dropped;
    $display("phase %s: %0d cycles, plane rate %0d%% with gap %0d, buffer %0b, ready mode %0d", name, cycles,
             rate, gap, with_buffer, mode);
    plane_gap = gap;
    for (int p = 0; p < 4; p++) begin
      plane_rate[p] = planes[p] ? rate : 0;
    end
    buffer_enable = with_buffer;
    ready_mode = mode;
    spill_timeout = 16'(timeout);
    repeat (cycles) @(posedge clk);

    // Finish packets in progress, stop the reader and drain
    while (plane_index[0] != 0 || plane_index[1] != 0 || plane_index[2] != 0 || plane_index[3] != 0) begin
      @(posedge clk);
    end
    for (int p = 0; p < 4; p++) begin
      plane_rate[p] = 0;
    end
    buffer_enable = 1'b0;
    while (buffer_busy) begin
      @(posedge clk);
    end
    ready_mode = 0;
    repeat (40) @(posedge clk);

    total_cut = 0;
    total_intact = 0;
    total_dropped = 0;
    for (int p = 0; p < 4; p++) begin
      total_cut += cut_count[p];
      total_intact += intact_count[p];
      total_dropped += dropped_count[p] + (plane_sent[p] - 1 - done_packet[p]);
      if (open_packet[p] >= 0) begin
        fail($sformatf("plane %0d packet %0d never closed", p, open_packet[p]));
      end
    end
    skip_freed();
    if (buffer_checked != buffer_started) begin
      fail($sformatf("buffer packets read %0d, seen %0d", buffer_started, buffer_checked));
    end
    if (cut_events != total_cut + buffer_null_closes) begin
      fail($sformatf("cut events %0d, cuts seen %0d", cut_events, total_cut + buffer_null_closes));
    end
    if (expect_clean && (total_cut != 0 || total_dropped != 0 || buffer_null_closes != 0)) begin
      fail("packets cut or dropped without pressure");
    end
    if (spill_room != 4'hF || buf_credit != 2'd2) begin
      fail("room or credit not restored after drain");
    end
    $display("  transfers %0d, plane packets intact %0d, cut %0d, dropped %0d, buffer packets %0d, buffer cuts %0d, freed %0d",
             transfers, total_intact, total_cut, total_dropped, buffer_started, buffer_null_closes, buffer_freed_count);
    clear_scoreboard();
  endtask

  // Fill plane 0 with spill_tready low and follow one packet
  task automatic directed_cut();
    logic [3:0] room_seen;
    $display("phase directed: cut after a full queue, then a first cell without room");
    ready_mode = 3;
    plane_rate[0] = 0;
    @(negedge clk);
    @(negedge clk);
    room_seen = spill_room;
    if (room_seen != 4'hF) begin
      fail("spill_room low while idle");
    end
    plane_length[0][0] = 5;
    plane_length[0][1] = 2;
    for (int packet = 0; packet < 2; packet++) begin
      plane_bad[0][packet] = 1'b0;
      plane_late[0][packet] = 1'b0;
      plane_tail_bytes[0][packet] = 5'd31;
    end
    // Five-cell packet 0, then two-cell packet 1, one cell a cycle
    for (int index = 0; index < 7; index++) begin
      @(negedge clk);
      #0.1;
      src_valid = 4'b0001;
      src_first = {3'b000, index == 0 || index == 5};
      src_last = {3'b000, index == 4 || index == 6};
      src_error = 4'b0000;
      src_late = 4'b0000;
      src_data[255:0] = cell_pattern(0, index < 5 ? 0 : 1, index < 5 ? index : index - 5);
      src_bytes[4:0] = 5'd31;
    end
    @(negedge clk);
    #0.1;
    src_valid = 4'b0000;
    if (spill_room[0] !== 1'b0) begin
      fail("spill_room high with a full queue");
    end
    repeat (3) @(posedge clk);
    ready_mode = 0;
    repeat (10) @(posedge clk);
    if (cut_events != 1) begin
      fail($sformatf("directed cut events %0d", cut_events));
    end
    if (cut_count[0] != 1 || intact_count[0] != 0 || done_packet[0] != 0) begin
      fail("directed packet 1 should be dropped whole and packet 0 cut");
    end
    clear_scoreboard();
  endtask

  initial begin
    cycle = 0;
    ready_mode = 0;
    ready_low_left = 0;
    ready_high_left = 0;
    spill_timeout = 16'd256;
    buffer_enable = 1'b0;
    expected_last_grant = 4;
    rotation_checks = 0;
    reads_in_cut_cycle = 0;
    drop_cycles = 0;
    drop_before = 1'b0;
    ready_one_before = 1'b0;
    ready_two_before = 1'b0;
    hold_valid = 1'b0;
    plane_gap = 0;
    for (int p = 0; p < 4; p++) begin
      plane_rate[p] = 0;
      plane_idle[p] = 0;
    end
    clear_scoreboard();
    if (!$value$plusargs("seed=%d", cycle)) begin
      cycle = 0;
    end
    void'($urandom(cycle + 1));
    cycle = 0;
    repeat (5) @(posedge clk);
    #0.1 rst = 1'b0;

    run_phase("one plane at full rate", 2000, 100, 0, 4'b0010, 1'b0, 0, 256, 1'b1);
    run_phase("two planes at line rate", 3000, 100, 2, 4'b1001, 1'b0, 0, 256, 1'b1);
    run_phase("late packets alone", 3000, 0, 0, 4'b0000, 1'b1, 0, 256, 1'b1);
    run_phase("light load", 4000, 10, 2, 4'b1111, 1'b1, 0, 256, 1'b0);
    run_phase("overload, ready high", 4000, 100, 0, 4'b1111, 1'b1, 0, 256, 1'b0);
    run_phase("random ready", 6000, 30, 0, 4'b1111, 1'b1, 1, 16, 1'b0);
    run_phase("ready bursts, timeout 20", 8000, 20, 2, 4'b1111, 1'b1, 2, 20, 1'b0);
    run_phase("ready bursts, timeout 0", 4000, 20, 0, 4'b1111, 1'b1, 2, 0, 1'b0);
    run_phase("late packets only, ready bursts", 6000, 0, 0, 4'b0000, 1'b1, 2, 12, 1'b0);

    directed_cut();

    // Reset in mid-traffic
    $display("phase reset in mid-traffic");
    for (int p = 0; p < 4; p++) begin
      plane_rate[p] = 50;
    end
    buffer_enable = 1'b1;
    ready_mode = 1;
    repeat (500) @(posedge clk);
    #0.1 rst = 1'b1;
    @(posedge clk);
    #0.1;
    if (spill_tvalid !== 1'b0) begin
      fail("spill_tvalid not cleared by the first reset edge");
    end
    for (int p = 0; p < 4; p++) begin
      plane_rate[p] = 0;
      plane_index[p] = 0;
    end
    buffer_enable = 1'b0;
    repeat (16) @(posedge clk);
    clear_scoreboard();
    #0.1 rst = 1'b0;
    expected_last_grant = 4;
    run_phase("after reset", 4000, 30, 0, 4'b1111, 1'b1, 1, 30, 1'b0);

    $display("grants checked %0d, reads issued in a cut cycle %0d, cycles dropping late packets %0d", rotation_checks,
             reads_in_cut_cycle, drop_cycles);
    if (rotation_checks == 0 || reads_in_cut_cycle == 0 || drop_cycles == 0) begin
      fail("round-robin, cut-cycle reads or dropping not exercised");
    end
    if (errors == 0) begin
      $display("PASS rlb_spill_tb");
    end else begin
      $display("FAIL rlb_spill_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
