// Admission testbench with packer and cell queue
module rlb_admit_tb;

  parameter int N_BANKS = 8;
  localparam int PAGE_CELLS = 4 * N_BANKS;
  localparam int PLANE = 2;
  localparam int OFFSET = PLANE * N_BANKS / 4;
  localparam int PACKETS = 6000;
  localparam int HISTORY = 1 << 20;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         plane_cut = 1'b0;

  // Beat source
  logic         beat_valid = 1'b0;
  logic [127:0] beat_data = '0;
  logic         beat_first = 1'b0;
  logic         beat_last = 1'b0;
  logic [4:0]   beat_bytes = 5'd16;
  logic         beat_bad = 1'b0;
  logic         beat_ready;

  // Internal buses
  logic         cell_valid;
  logic [255:0] cell_data;
  logic         cell_first;
  logic         cell_last;
  logic [5:0]   cell_bytes;
  logic         cell_bad;
  logic         cell_ready;
  logic         q_valid;
  logic [1:0]   q_kind;
  logic         q_last;
  logic [10:0]  q_aux;
  logic [255:0] q_data;
  logic         q_hold;
  logic         q_ready;
  logic         q_release;
  logic         q_cancel;

  // Partition side
  logic         desc_free = 1'b1;
  logic         page_valid = 1'b0;
  logic [5:0]   page_id = 6'd0;
  logic [1:0]   free_cells = 2'd0;
  logic [6:0]   resv_pages = 7'd8;
  logic [23:0]  head_psn = 24'd0;
  logic         head_valid = 1'b0;
  logic         spill_room = 1'b1;
  logic [2:0]   slot_q;
  logic         desc_valid;
  logic [33:0]  desc_data;
  logic         desc_pend;
  logic [9:0]   desc_pend_psn;
  logic         page_req;
  logic [6:0]   resv_held;
  logic         ahead_valid;
  logic [23:0]  ahead_psn;
  logic         mark_valid;
  logic [7:0]   mark_id;
  logic         evt_admit;
  logic         evt_spill;
  logic         evt_drop;
  logic         evt_error;
  logic [1:0]   out_kind;
  logic         out_last;
  logic [10:0]  out_aux;
  logic [255:0] out_data;
  logic         out_plan;

  rlb_cell_pack u_pack (
    .clk, .rst(rst || plane_cut),
    .beat_valid, .beat_data, .beat_first, .beat_last, .beat_bytes, .beat_bad, .beat_ready,
    .cell_valid, .cell_data, .cell_first, .cell_last, .cell_bytes, .cell_bad, .cell_ready
  );

  rlb_admit #(.N_BANKS(N_BANKS)) u_admit (
    .clk, .rst, .plane_cut,
    .cell_valid, .cell_data, .cell_first, .cell_last, .cell_bytes, .cell_bad, .cell_ready,
    .q_valid, .q_kind, .q_last, .q_aux, .q_data, .q_hold, .q_ready, .q_release, .q_cancel, .last_sent(out_last),
    .desc_free, .page_valid, .page_id, .free_cells, .resv_pages, .head_psn, .head_valid, .spill_room,
    .desc_valid, .desc_data, .desc_pend, .desc_pend_psn, .page_req, .resv_held, .ahead_valid, .ahead_psn,
    .mark_valid, .mark_id, .evt_admit, .evt_spill, .evt_drop, .evt_error
  );

  rlb_cell_queue #(.N_BANKS(N_BANKS)) u_queue (
    .clk, .rst,
    .q_valid, .q_kind, .q_last, .q_aux, .q_data, .q_hold, .q_ready, .q_release, .q_cancel,
    .slot_q,
    .cell_kind(out_kind), .cell_last(out_last), .cell_aux(out_aux), .cell_data(out_data),
    .cell_plan(out_plan)
  );

  always #5 clk = !clk;

  // Packet store
  typedef struct {
    int           kind;
    int           header_length;
    int           length;
    logic [23:0]  psn;
    logic [7:0]   marker;
    logic         bad;
    logic         cut;
    logic [127:0] beats [$];
  } packet_t;

  packet_t packets [int];

  typedef struct {
    int   serial;
    logic mark;
    logic void_entry;
  } expect_t;

  expect_t     expect_desc [$];
  int          expect_ahead [$];
  int          expect_marker [$];
  int          expect_config [$];
  int          spilled [$];
  int          decided_class [int];
  int          last_decided = 0;
  int          finished_serial = 0;
  int          sent_serial = 0;
  int          spill_index = 0;
  int          lengths [$];
  int          errors = 0;
  int          cycle = 0;
  int          slot_count = 0;
  logic [23:0] history_psn [HISTORY];
  logic        history_valid [HISTORY];
  logic [6:0]  history_resv [HISTORY];
  logic        history_desc_free [HISTORY];
  logic        history_spill_room [HISTORY];

  // Statistics
  int admitted = 0;
  int spill_count = 0;
  int dropped = 0;
  int descriptors = 0;
  int marks = 0;
  int aheads = 0;
  int markers = 0;
  int configs = 0;
  int error_events = 0;
  int error_expected = 0;
  int cuts = 0;
  int early_cuts = 0;
  int requests = 0;
  int rewinds_seen = 0;
  int refused_in_window = 0;
  int largest_held = 0;
  int held_model_before = 0;

  task automatic fail(input string text);
    $display("ERROR at cycle %0d: %s", cycle, text);
    errors++;
    if (errors > 10) begin
      $display("FAIL rlb_admit_tb: too many errors");
      $finish;
    end
  endtask

  // Top model: slots, history and the cell buffer
  logic [255:0] buffer [2048];
  int           next_page [64];
  int           last_granted = -1;
  int           free_list [$];
  int           chain [$];
  int           grant_due [$];
  int           free_backlog = 0;
  int           freed_in_page = 0;
  int           held_model = 0;
  int           request_limit = 0;
  int           current_admit = -1;
  int           writes_of_current = 0;

  function automatic int owned_bank(input int count);
    return (count + OFFSET) % N_BANKS;
  endfunction

  assign slot_q = 3'(owned_bank(slot_count + 2));

  function automatic int max_resv(input int from, input int to);
    int best = 0;
    for (int c = from; c <= to; c++) begin
      if (c >= 0 && int'(history_resv[c]) > best) begin
        best = int'(history_resv[c]);
      end
    end
    return best;
  endfunction

  function automatic int classify(input logic [23:0] psn, input int at);
    logic [23:0] distance;
    distance = psn - history_psn[at];
    if (!history_valid[at]) begin
      return 2;
    end else if (distance < 24'd512) begin
      return 0;
    end else if (distance[23]) begin
      return 1;
    end
    return 2;
  endfunction

  task automatic reset_model();
    expect_desc.delete();
    expect_ahead.delete();
    expect_marker.delete();
    expect_config.delete();
    spilled.delete();
    spill_index = 0;
    free_list.delete();
    chain.delete();
    grant_due.delete();
    for (int p = 0; p < 64; p++) begin
      free_list.push_back(p);
    end
    free_list.shuffle();
    free_backlog = 0;
    freed_in_page = 0;
    held_model = 0;
    held_model_before = 0;
    last_granted = -1;
    current_admit = -1;
  endtask

  // Read a packet back along the chain
  task automatic check_descriptor(input logic [33:0] data);
    expect_t want;
    packet_t packet;
    int      page;
    int      row;
    int      bank;
    int      cells;
    while (expect_desc.size() != 0 && expect_desc[0].void_entry) begin
      void'(expect_desc.pop_front());
    end
    if (expect_desc.size() == 0) begin
      fail("descriptor without a packet");
      return;
    end
    want = expect_desc.pop_front();
    packet = packets[want.serial];
    if (data[33] !== want.mark || data[32:23] !== packet.psn[9:0]) begin
      fail($sformatf("descriptor %h, wanted mark %b psn %h of packet %0d", data, want.mark,
                     packet.psn[9:0], want.serial));
      return;
    end
    if (want.mark) begin
      marks++;
      if (data[22:0] !== 23'd0) begin
        fail("spill mark with start or length");
      end
      return;
    end
    descriptors++;
    if (int'(data[11:0]) != packet.header_length - 1) begin
      fail($sformatf("descriptor length %0d for %0d", data[11:0] + 1, packet.header_length));
    end
    page = int'(data[22:17]);
    row = int'(data[16:15]);
    bank = int'(data[14:12]);
    cells = (packet.header_length + 31) / 32;
    for (int k = 0; k < cells; k++) begin
      logic [255:0] word;
      logic [255:0] want_word;
      word = buffer[page * 32 + row * 8 + bank];
      want_word[127:0] = packet.beats[2 * k];
      want_word[255:128] = 2 * k + 1 < packet.beats.size() ? packet.beats[2 * k + 1] : word[255:128];
      if (word !== want_word) begin
        fail($sformatf("packet %0d cell %0d differs at page %0d row %0d bank %0d",
                       want.serial, k, page, row, bank));
        return;
      end
      bank++;
      if (bank == N_BANKS) begin
        bank = 0;
        row++;
        if (row == 4) begin
          row = 0;
          page = next_page[page];
        end
      end
    end
    free_backlog += cells;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    slot_count <= rst ? 0 : (slot_count + 1) % N_BANKS;
    history_psn[cycle] = head_psn;
    history_valid[cycle] = head_valid;
    history_resv[cycle] = resv_pages;
    history_desc_free[cycle] = desc_free;
    history_spill_room[cycle] = spill_room;
  end

  // Grant pages in request order, within 8 cycles
  always @(posedge clk) begin
    page_valid <= 1'b0;
    if (!rst) begin
      if (page_req) begin
        int due;
        due = cycle + $urandom_range(1, 7);
        if (grant_due.size() != 0 && grant_due[$] >= due) begin
          due = grant_due[$] + 1;
        end
        grant_due.push_back(due);
        held_model++;
        requests++;
        if (held_model > 2 && current_admit >= 0 && held_model > request_limit) begin
          fail($sformatf("page request takes %0d pages against a booking of %0d", held_model,
                         request_limit));
        end
      end
      if (grant_due.size() != 0 && grant_due[0] <= cycle) begin
        int page;
        void'(grant_due.pop_front());
        page = free_list.pop_front();
        chain.push_back(page);
        if (last_granted >= 0) begin
          next_page[last_granted] = page;
        end
        last_granted = page;
        page_valid <= 1'b1;
        page_id <= 6'(page);
      end
    end
  end

  // Free cells of read packets, then whole pages in chain order
  always @(posedge clk) begin
    free_cells <= 2'd0;
    if (!rst && free_backlog > 0) begin
      int count;
      count = $urandom_range(2);
      if (count > free_backlog) begin
        count = free_backlog;
      end
      free_backlog -= count;
      free_cells <= 2'(count);
      freed_in_page += count;
      if (freed_in_page >= PAGE_CELLS) begin
        freed_in_page -= PAGE_CELLS;
        held_model--;
        free_list.push_back(chain.pop_front());
      end
    end
  end

  // Check the cell bus, descriptors and reports
  always @(posedge clk) begin
    if (!rst) begin
      if (evt_admit || evt_spill || evt_drop) begin
        check_decision();
      end
      if (out_kind == 2'd1) begin
        if (int'(out_aux[2:0]) != owned_bank(slot_count)) begin
          fail($sformatf("bank %0d written outside its slot", out_aux[2:0]));
        end
        buffer[out_aux] = out_data;
      end
      if (out_kind == 2'd2) begin
        check_spill_cell();
      end
      if (out_kind == 2'd3) begin
        if (expect_config.size() == 0) begin
          fail("unexpected configuration cell");
        end else begin
          int serial;
          serial = expect_config.pop_front();
          configs++;
          if (out_data[127:0] !== packets[serial].beats[0] || out_data[255:128] !== packets[serial].beats[1]
              || out_aux !== 11'd31 || !out_last) begin
            fail("configuration cell differs");
          end
        end
      end
      if (desc_valid) begin
        check_descriptor(desc_data);
        if (!desc_pend || desc_pend_psn !== desc_data[32:23]) begin
          fail($sformatf("descriptor of PSN %h written while desc_pend %b reports %h", desc_data[32:23], desc_pend,
                         desc_pend_psn));
        end
      end
      if (ahead_valid) begin
        aheads++;
        if (expect_ahead.size() == 0 || ahead_psn !== packets[expect_ahead[0]].psn) begin
          foreach (packets[k]) begin
            if (packets[k].psn == ahead_psn) begin
              $display("  ahead %h is packet %0d kind %0d length %0d/%0d bad %b cut %b class %0d", ahead_psn, k,
                       packets[k].kind, packets[k].header_length, packets[k].length, packets[k].bad,
                       packets[k].cut, decided_class.exists(k) ? decided_class[k] : -1);
            end
          end
        end
        if (expect_ahead.size() == 0) begin
          fail("unexpected ahead report");
        end else if (ahead_psn !== packets[expect_ahead[0]].psn) begin
          fail($sformatf("ahead report %h, wanted %h", ahead_psn, packets[expect_ahead[0]].psn));
          void'(expect_ahead.pop_front());
        end else begin
          void'(expect_ahead.pop_front());
        end
      end
      if (mark_valid) begin
        markers++;
        if (expect_marker.size() == 0) begin
          fail("unexpected marker report");
        end else begin
          int serial;
          serial = expect_marker.pop_front();
          if (mark_id !== packets[serial].marker) begin
            fail("marker number differs");
          end
        end
      end
      if (evt_error) begin
        error_events++;
      end
      if (int'(resv_held) < held_model_before) begin
        fail($sformatf("resv_held %0d below the %0d pages held", resv_held, held_model_before));
      end
      held_model_before = held_model;
      if (held_model > largest_held) begin
        largest_held = held_model;
      end
      if (q_valid && q_ready && q_kind == 2'd1 && current_admit >= 0) begin
        writes_of_current++;
        if (writes_of_current > (packets[current_admit].header_length + 31) / 32) begin
          fail($sformatf("packet %0d writes past its header length %0d (arrived %0d, bad %b)", current_admit,
                         packets[current_admit].header_length, packets[current_admit].length, packets[current_admit].bad));
        end
      end
    end
  end

  // Note the packet whose last beat entered the packer last, until a cut or reset clears the packer
  int beat_serial = 0;

  always @(posedge clk) begin
    if (rst || plane_cut) begin
      sent_serial <= 0;
    end else if (beat_valid && beat_ready) begin
      if (beat_first) begin
        beat_serial <= int'(beat_data[95:64]);
      end
      if (beat_last) begin
        sent_serial <= beat_first ? int'(beat_data[95:64]) : beat_serial;
      end
    end
  end

  // Note the packets whose first and last cells passed admission last
  int   decision_serial = 0;
  logic decision_due = 1'b0;
  int   header_refusals = 0;

  always @(posedge clk) begin
    decision_due <= !rst && u_admit.step && u_admit.current_first;
    if (u_admit.step && u_admit.current_first) begin
      decision_serial <= int'(u_admit.current_data[95:64]);
    end
    if (u_admit.step && u_admit.current_last) begin
      finished_serial <= u_admit.current_first ? int'(u_admit.current_data[95:64]) : decision_serial;
    end
  end

  function automatic bit wants_decision(input int serial);
    return packets[serial].kind == 0 && packets[serial].header_length >= 20 && packets[serial].header_length <= 4096;
  endfunction

  // Expect exactly one decision event for a data packet with a good header, and none for any other packet.
  // A bad header (type code, or a length outside 20 to 4096) is discarded at its first cell without an event.
  always @(posedge clk) begin
    if (!rst) begin
      int events;
      events = int'(evt_admit) + int'(evt_spill) + int'(evt_drop);
      if (!decision_due && events != 0) begin
        fail("decision event without a first cell");
      end else if (decision_due && !packets.exists(decision_serial)) begin
        fail("first cell of an unknown packet");
      end else if (decision_due && events != (wants_decision(decision_serial) ? 1 : 0)) begin
        fail($sformatf("packet %0d of kind %0d and header length %0d took %0d decision events", decision_serial,
                       packets[decision_serial].kind, packets[decision_serial].header_length, events));
      end else if (decision_due && packets[decision_serial].kind == 0 && !wants_decision(decision_serial)) begin
        header_refusals++;
      end
    end
  end

  // Judge a decision against the inputs it saw
  task automatic check_decision();
    int      serial;
    int      class_seen;
    packet_t packet;
    serial = decision_serial;
    if (!packets.exists(serial)) begin
      fail("decision for an unknown packet");
      return;
    end
    packet = packets[serial];
    class_seen = classify(packet.psn, cycle - 2);
    decided_class[serial] = class_seen;
    last_decided = serial;
    if (evt_admit) begin
      admitted++;
      current_admit = serial;
      writes_of_current = 0;
      request_limit = max_resv(cycle - 4, cycle - 1);
      if (held_model > request_limit) begin
        fail($sformatf("packet %0d admitted with %0d pages held against a booking of %0d", serial,
                       held_model, request_limit));
      end
      if (class_seen != 0 || !history_desc_free[cycle - 1]) begin
        fail($sformatf("packet %0d admitted in class %0d", serial, class_seen));
      end
      if (!packet.bad) begin
        expect_desc.push_back('{serial, 1'b0, 1'b0});
      end
    end else begin
      current_admit = -1;
      if (class_seen == 0 && history_desc_free[cycle - 1]) begin
        refused_in_window++;
      end
      if (evt_spill) begin
        spill_count++;
        spilled.push_back(serial);
        if (!history_spill_room[cycle - 1]) begin
          fail("spilled without spill room");
        end
      end else begin
        dropped++;
        if (history_spill_room[cycle - 1]) begin
          fail("dropped with spill room");
        end
      end
      if (u_admit.packet_mark && (class_seen != 0 || !history_desc_free[cycle - 1])) begin
        fail("spill mark outside the window");
      end
      if (class_seen == 0 && !packet.bad && u_admit.packet_mark) begin
        expect_desc.push_back('{serial, 1'b1, 1'b0});
      end
      if (class_seen == 2 && !packet.bad) begin
        expect_ahead.push_back(serial);
      end
    end
  endtask

  // Follow one spilled packet cell by cell

  task automatic check_spill_cell();
    int      serial;
    packet_t packet;
    int      cells;
    if (spilled.size() == 0) begin
      fail("spill cell without a spilled packet");
      return;
    end
    serial = spilled[0];
    packet = packets[serial];
    cells = (packet.header_length + 31) / 32;
    if (out_aux[6] !== (decided_class[serial] == 1)) begin
      fail($sformatf("late bit %b on packet %0d of class %0d", out_aux[6], serial, decided_class[serial]));
    end
    if (!packet.bad && !packet.cut) begin
      logic [255:0] want_word;
      want_word[127:0] = packet.beats[2 * spill_index];
      want_word[255:128] = 2 * spill_index + 1 < packet.beats.size() ? packet.beats[2 * spill_index + 1]
                                                                     : out_data[255:128];
      if (out_data !== want_word || out_aux[5] || out_last !== (spill_index == cells - 1)) begin
        fail($sformatf("spill cell %0d of packet %0d differs", spill_index, serial));
      end
    end else if (!out_last) begin
      if (spill_index >= cells || out_data[127:0] !== packet.beats[2 * spill_index]) begin
        fail($sformatf("spill cell %0d of bad packet %0d differs", spill_index, serial));
      end
    end else if (!out_aux[5]) begin
      fail($sformatf("bad spilled packet %0d closed without the error bit", serial));
    end
    spill_index++;
    if (out_last) begin
      void'(spilled.pop_front());
      spill_index = 0;
    end
  endtask

  // Build and send packets
  logic [23:0] psn_next = 24'hFFFE00;
  int          serial_next = 1;

  task automatic make_packet(output int serial);
    packet_t packet;
    int      choice;
    int      beats;
    choice = $urandom_range(99);
    packet.kind = choice < 90 ? 0 : choice < 94 ? 1 : choice < 98 ? 2 : 5;
    packet.bad = 1'b0;
    packet.cut = 1'b0;
    packet.marker = 8'($urandom);
    if ($urandom_range(9) == 0) begin
      packet.length = $urandom_range(300, 4096);
    end else begin
      packet.length = $urandom_range(20, 300);
    end
    packet.header_length = packet.length;
    if (packet.kind == 2) begin
      packet.length = 32;
      packet.header_length = 32;
    end
    choice = $urandom_range(99);
    if (choice < 6) begin
      packet.bad = 1'b1;
    end else if (choice < 9 && packet.length > 60) begin
      packet.header_length = packet.length - $urandom_range(17, 40);
      packet.bad = 1'b1;
    end else if (choice < 12) begin
      packet.header_length = packet.length + $urandom_range(1, 70);
      packet.bad = 1'b1;
    end else if (choice < 13) begin
      packet.header_length = $urandom_range(0, 19);
      packet.bad = 1'b1;
    end
    if (packet.kind == 5) begin
      packet.bad = 1'b1;
    end
    choice = $urandom_range(99);
    if (choice < 85) begin
      packet.psn = psn_next;
      psn_next++;
    end else if (choice < 90) begin
      packet.psn = head_psn - 24'($urandom_range(1, 3000));
    end else if (choice < 95) begin
      packet.psn = head_psn + 24'($urandom_range(512, 6000));
    end else begin
      packet.psn = 24'($urandom);
    end
    beats = (packet.length + 15) / 16;
    for (int b = 0; b < beats; b++) begin
      packet.beats.push_back({$urandom, $urandom, $urandom, $urandom});
    end
    packet.beats[0][3:0] = 4'(packet.kind);
    packet.beats[0][23:8] = 16'(packet.header_length);
    packet.beats[0][47:24] = packet.psn;
    packet.beats[0][55:48] = packet.marker;
    packet.beats[0][95:64] = 32'(serial_next);
    serial = serial_next;
    packets[serial] = packet;
    serial_next++;
  endtask

  task automatic send_packet(input int serial, input int cut_at, input bit cut_early = 1'b0);
    int beats;
    int length;
    beats = packets[serial].beats.size();
    length = packets[serial].length;
    if (!packets[serial].bad) begin
      if (packets[serial].kind == 1) begin
        expect_marker.push_back(serial);
      end
      if (packets[serial].kind == 2) begin
        expect_config.push_back(serial);
      end
    end else begin
      error_expected++;
    end
    for (int b = 0; b < beats; b++) begin
      if (b == cut_at) begin
        cut_packet(serial, cut_early);
        return;
      end
      while ($urandom_range(2) == 0) begin
        beat_valid = 1'b0;
        @(negedge clk);
      end
      beat_valid = 1'b1;
      beat_data = packets[serial].beats[b];
      beat_first = b == 0;
      beat_last = b == beats - 1;
      beat_bytes = b == beats - 1 ? 5'(length - 16 * (beats - 1)) : 5'd16;
      beat_bad = b == beats - 1 ? packets[serial].bad : 1'b0;
      while (!beat_ready) begin
        @(negedge clk);
      end
      @(negedge clk);
    end
    beat_valid = 1'b0;
  endtask

  // Cut a packet as a plane reset does, after its decision or at once. Only a
  // packet whose first cell passed admission counts as an error, with or
  // without a decision event, because a bad header takes none. An early cut
  // is judged two cycles after it starts, when no first cell can pass. An
  // early cut waits until the last cell of the previous packet has passed,
  // because the cut would clear that cell too from the packer or the
  // admission register.
  task automatic cut_packet(input int serial, input bit early);
    bit was_write;
    beat_valid = 1'b0;
    if (early) begin
      int waited;
      repeat ($urandom_range(0, 3)) @(negedge clk);

      // Wait for the decision, but not for long: a first cell steps only when the next cell of its packet is in the
      // packer, and this one may never come
      waited = 0;
      while (sent_serial != 0 && finished_serial != sent_serial && decision_serial != serial && waited < 40) begin
        @(negedge clk);
        waited++;
      end
      was_write = u_admit.packet_write;
      packets[serial].cut = 1'b1;
      plane_cut = 1'b1;
      repeat (2) @(negedge clk);
      if (decision_serial != serial && packets[serial].bad) begin
        error_expected--;
      end else if (decision_serial == serial && !packets[serial].bad) begin
        error_expected++;
      end
      if (decision_serial != serial) begin
        early_cuts++;
      end
    end else begin
      while (last_decided != serial) begin
        @(negedge clk);
      end
      repeat ($urandom_range(0, 6)) @(negedge clk);
      if (!packets[serial].bad) begin
        error_expected++;
      end
      was_write = u_admit.packet_write;
    end
    packets[serial].cut = 1'b1;
    foreach (expect_desc[i]) begin
      if (expect_desc[i].serial == serial) begin
        expect_desc[i].void_entry = 1'b1;
      end
    end
    for (int i = expect_ahead.size() - 1; i >= 0; i--) begin
      if (expect_ahead[i] == serial) begin
        expect_ahead.delete(i);
      end
    end
    if (was_write) begin
      rewinds_seen++;
    end
    plane_cut = 1'b1;
    repeat (early ? 14 : 16) @(negedge clk);
    plane_cut = 1'b0;
    cuts++;
  endtask

  // Move E, the booking and the room inputs
  logic hold_head = 1'b0;

  initial begin
    @(negedge clk);
    forever begin
      repeat ($urandom_range(50, 400)) @(negedge clk);
      if (rst || hold_head) begin
        continue;
      end
      if ($urandom_range(9) == 0) begin
        head_valid = 1'b0;
        repeat ($urandom_range(10, 60)) @(negedge clk);
      end
      head_psn = psn_next - 24'($urandom_range(0, 400));
      head_valid = 1'b1;
      if ($urandom_range(2) == 0) begin
        resv_pages = 7'($urandom_range(2, 12));
      end
    end
  end

  initial begin
    forever begin
      @(negedge clk);
      if ($urandom_range(99) < 3) begin
        desc_free = !desc_free;
      end
      if ($urandom_range(99) < 3) begin
        spill_room = !spill_room;
      end
      if (!desc_free && $urandom_range(9) == 0) begin
        desc_free = 1'b1;
      end
      if (!spill_room && $urandom_range(19) == 0) begin
        spill_room = 1'b1;
      end
    end
  end

  // Stop a run that no longer moves
  int last_progress = 0;

  always @(posedge clk) begin
    if (beat_valid && beat_ready || rst || plane_cut) begin
      last_progress <= cycle;
    end
    if (cycle - last_progress > 5000) begin
      fail("no beat taken for 5000 cycles");
      $display("FAIL rlb_admit_tb: stalled");
      $finish;
    end
  end

  // Book fewer pages than a rewound packet left ahead, then offer a small packet
  task automatic directed_booking();
    int serial;
    int beats;
    $display("rlb_admit_tb: booking cut after a rewind");

    // Hold a valid E through the test, so that both packets stay in the window
    hold_head = 1'b1;
    while (!head_valid) begin
      @(negedge clk);
    end
    resv_pages = 7'd12;
    spill_room = 1'b1;
    repeat (10) @(negedge clk);
    do begin
      make_packet(serial);
    end while (packets[serial].kind != 0 || packets[serial].bad);
    packets[serial].header_length = 4000;
    packets[serial].length = 4000;
    packets[serial].beats.delete();
    for (int b = 0; b < 250; b++) begin
      packets[serial].beats.push_back({$urandom, $urandom, $urandom, $urandom});
    end
    packets[serial].beats[0][3:0] = 4'd0;
    packets[serial].beats[0][23:8] = 16'd4000;
    packets[serial].beats[0][47:24] = packets[serial].psn;
    packets[serial].beats[0][95:64] = 32'(serial);
    packets[serial].psn = head_psn + 24'd5;
    packets[serial].beats[0][47:24] = packets[serial].psn;
    send_packet(serial, 240);
    resv_pages = 7'd3;
    repeat (10) @(negedge clk);
    do begin
      make_packet(serial);
    end while (packets[serial].kind != 0 || packets[serial].bad || packets[serial].length > 300);
    packets[serial].psn = head_psn + 24'd6;
    packets[serial].beats[0][47:24] = packets[serial].psn;
    send_packet(serial, -1);
    repeat (40) @(negedge clk);
    if (!decided_class.exists(serial) || decided_class[serial] != 0) begin
      fail("directed packet left the window");
    end
    hold_head = 1'b0;
  endtask

  // Feed short packets at the plane rate through a model of the 8-beat FIFO
  task automatic line_rate_phase(input int count);
    logic [131:0] stream [$];
    logic [131:0] fifo [$];
    int           deepest = 0;
    int           made = 0;
    int           admitted_before;
    int           phase = 0;
    admitted_before = admitted;
    $display("rlb_admit_tb: %0d short packets at the plane rate", count);
    resv_pages = 7'd40;
    while (made < count || stream.size() != 0 || fifo.size() != 0) begin
      logic will_take;
      if (stream.size() == 0 && made < count) begin
        int serial;
        int beats;
        do begin
          make_packet(serial);
        end while (packets[serial].kind != 0 || packets[serial].bad || packets[serial].length > 64);
        beats = packets[serial].beats.size();
        for (int b = 0; b < beats; b++) begin
          stream.push_back({b == 0, b == beats - 1, 2'd0, packets[serial].beats[b]});
        end
        lengths.push_back(packets[serial].length);
        made++;
      end
      if (phase != 2 && stream.size() != 0) begin
        // Copy the head, then delete it. Verilator 5.046 returns zero when
        // pop_front takes the last element of a queue of wide packed values.
        fifo.push_back(stream[0]);
        stream.delete(0);
      end
      phase = (phase + 1) % 3;
      if (fifo.size() > deepest) begin
        deepest = fifo.size();
      end
      beat_valid = fifo.size() != 0;
      if (beat_valid) begin
        beat_data = fifo[0][127:0];
        beat_first = fifo[0][131];
        beat_last = fifo[0][130];
        beat_bytes = fifo[0][130] ? 5'(lengths[0] - 16 * ((lengths[0] - 1) / 16)) : 5'd16;
        beat_bad = 1'b0;
      end
      will_take = beat_valid && beat_ready;
      @(negedge clk);
      if (will_take) begin
        if (fifo[0][130]) begin
          void'(lengths.pop_front());
        end
        void'(fifo.pop_front());
      end
    end
    beat_valid = 1'b0;
    $display("rlb_admit_tb: %0d of %0d admitted, plane FIFO held at most %0d beats", admitted - admitted_before,
             count, deepest);
    if (deepest > 8) begin
      fail($sformatf("the plane FIFO would overflow with %0d beats", deepest));
    end
  endtask

  // Main sequence with a core reset in mid-traffic
  initial begin
    int serial;
    int beats;
    reset_model();
    repeat (4) @(negedge clk);
    rst = 1'b0;
    head_psn = psn_next - 24'd10;
    head_valid = 1'b1;
    $display("rlb_admit_tb: %0d packets at N_BANKS %0d", PACKETS, N_BANKS);
    directed_booking();
    line_rate_phase(400);
    for (int p = 0; p < PACKETS; p++) begin
      make_packet(serial);
      beats = packets[serial].beats.size();
      if (p == PACKETS / 2) begin
        repeat (40) @(negedge clk);
        $display("rlb_admit_tb: core reset in mid-packet");
        for (int b = 0; b < beats / 2; b++) begin
          beat_valid = 1'b1;
          beat_data = packets[serial].beats[b];
          beat_first = b == 0;
          beat_last = 1'b0;
          @(negedge clk);
        end
        beat_valid = 1'b0;
        rst = 1'b1;
        repeat (16) @(negedge clk);
        reset_model();
        rst = 1'b0;
        continue;
      end
      // Cut after the decision only where the first cell can step, which needs the second cell whole
      if (packets[serial].kind == 0 && beats >= 5 && packets[serial].header_length >= 20
          && packets[serial].header_length <= 4096 && $urandom_range(30) == 0) begin
        send_packet(serial, $urandom_range(4, beats - 1));
      end else if (packets[serial].kind == 0 && beats >= 2 && $urandom_range(30) == 0) begin
        send_packet(serial, $urandom_range(1, beats - 1 < 4 ? beats - 1 : 4), 1'b1);
      end else begin
        send_packet(serial, -1);
      end
      if (p % 1000 == 999) begin
        $display("rlb_admit_tb: %0d packets sent: %0d admitted, %0d spilled, %0d dropped, %0d cuts",
                 p + 1, admitted, spill_count, dropped, cuts);
      end
    end
    repeat (400) @(negedge clk);
    finish_checks();
  end

  task automatic finish_checks();
    int open_descriptors;
    open_descriptors = 0;
    foreach (expect_desc[i]) begin
      if (!expect_desc[i].void_entry) begin
        open_descriptors++;
      end
    end
    if (open_descriptors != 0) begin
      fail($sformatf("%0d descriptors never written", open_descriptors));
    end
    if (expect_ahead.size() != 0 || expect_marker.size() != 0 || expect_config.size() != 0
        || spilled.size() != 0) begin
      fail($sformatf("reports missing: %0d ahead, %0d marker, %0d config, %0d spilled",
                     expect_ahead.size(), expect_marker.size(), expect_config.size(), spilled.size()));
    end
    if (desc_pend) begin
      fail("desc_pend stays high when idle");
    end
    $display("rlb_admit_tb: %0d admitted, %0d spilled, %0d dropped, %0d descriptors, %0d marks",
             admitted, spill_count, dropped, descriptors, marks);
    $display("rlb_admit_tb: %0d ahead, %0d markers, %0d configuration, %0d errors of %0d expected",
             aheads, markers, configs, error_events, error_expected);
    $display("rlb_admit_tb: %0d page requests, at most %0d pages held, %0d refused in the window",
             requests, largest_held, refused_in_window);
    $display("rlb_admit_tb: %0d cuts, %0d of them rewinds, %0d before the first cell was decided", cuts, rewinds_seen,
             early_cuts);
    $display("rlb_admit_tb: %0d data packets with a bad header passed admission without an event", header_refusals);
    if (error_events != error_expected) begin
      fail($sformatf("%0d error events, %0d expected", error_events, error_expected));
    end
    if (early_cuts == 0) begin
      fail("no packet was cut before its first cell was decided");
    end
    if (header_refusals == 0) begin
      fail("no data packet with a bad header reached admission");
    end
    if (errors == 0) begin
      $display("PASS rlb_admit_tb");
    end else begin
      $display("FAIL rlb_admit_tb: %0d errors", errors);
    end
    $finish;
  endtask

endmodule
