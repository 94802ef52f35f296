// Amur-RLB smoke test
`timescale 1ps/1ps
module amur_rlb_smoke_tb;

  localparam int MAX_PACKETS = 400;
  localparam int CORE_HALF = 426;
  localparam int PLANE_HALF = 640;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic [3:0]   plane_clk = 4'd0;
  logic [3:0]   plane_rst_n = 4'hf;
  logic [127:0] tdata [4];
  logic [15:0]  tkeep [4];
  logic [3:0]   tlast = 4'd0;
  logic [3:0]   tvalid = 4'd0;

  logic [511:0] rel_tdata;
  logic [63:0]  rel_tkeep;
  logic         rel_tlast;
  logic [0:0]   rel_tuser;
  logic         rel_tvalid;
  logic         rel_tready = 1'b1;
  logic [255:0] spill_tdata;
  logic [31:0]  spill_tkeep;
  logic         spill_tlast;
  logic [2:0]   spill_tid;
  logic [1:0]   spill_tuser;
  logic         spill_tvalid;
  logic         spill_tready = 1'b1;
  logic [11:0]  scan_out;

  amur_rlb dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .plane0_clk    (plane_clk[0]),
    .plane0_rst_n  (plane_rst_n[0]),
    .plane0_tdata  (tdata[0]),
    .plane0_tkeep  (tkeep[0]),
    .plane0_tlast  (tlast[0]),
    .plane0_tvalid (tvalid[0]),
    .plane1_clk    (plane_clk[1]),
    .plane1_rst_n  (plane_rst_n[1]),
    .plane1_tdata  (tdata[1]),
    .plane1_tkeep  (tkeep[1]),
    .plane1_tlast  (tlast[1]),
    .plane1_tvalid (tvalid[1]),
    .plane2_clk    (plane_clk[2]),
    .plane2_rst_n  (plane_rst_n[2]),
    .plane2_tdata  (tdata[2]),
    .plane2_tkeep  (tkeep[2]),
    .plane2_tlast  (tlast[2]),
    .plane2_tvalid (tvalid[2]),
    .plane3_clk    (plane_clk[3]),
    .plane3_rst_n  (plane_rst_n[3]),
    .plane3_tdata  (tdata[3]),
    .plane3_tkeep  (tkeep[3]),
    .plane3_tlast  (tlast[3]),
    .plane3_tvalid (tvalid[3]),
    .rel_tdata     (rel_tdata),
    .rel_tkeep     (rel_tkeep),
    .rel_tlast     (rel_tlast),
    .rel_tuser     (rel_tuser),
    .rel_tvalid    (rel_tvalid),
    .rel_tready    (rel_tready),
    .spill_tdata   (spill_tdata),
    .spill_tkeep   (spill_tkeep),
    .spill_tlast   (spill_tlast),
    .spill_tid     (spill_tid),
    .spill_tuser   (spill_tuser),
    .spill_tvalid  (spill_tvalid),
    .spill_tready  (spill_tready),
    .scan_en       (1'b0),
    .scan_in       (12'd0),
    .scan_out      (scan_out)
  );

  // Assert every reset 1 ps after the start, ahead of the first clock edge
  // A simulated synchronizer acts on the falling edge, where a power-on reset acts by its level, so a reset held low
  // from time 0 would leave the top's reset copies low until the first clock edge.
  initial begin
    #1;
    core_rst_n = 1'b0;
    plane_rst_n = 4'd0;
  end

  // Clocks
  always #(CORE_HALF) core_clk = ~core_clk;
  for (genvar p = 0; p < 4; p++) begin : g_clock
    initial begin
      #(p * 97);
      forever #(PLANE_HALF) plane_clk[p] = ~plane_clk[p];
    end
  end

  typedef byte unsigned packet_t [$];

  int           packet_count = 48;
  int           skew = 0;
  bit           rate_test = 1'b0;
  bit           late_test = 1'b0;
  int           copies [MAX_PACKETS];
  int           send_list [4][2*MAX_PACKETS];
  int           send_count [4] = '{default: 0};
  int           buffer_late = 0;
  packet_t      packets [MAX_PACKETS];
  int           seen [MAX_PACKETS];
  int           spill_cuts [MAX_PACKETS];
  int           missing = 0;
  int           dropped = 0;
  int           late_freed = 0;
  int           plane_of [MAX_PACKETS];
  int           release_cells [$];
  longint       first_release = 0;
  longint       last_release = 0;
  longint       release_byte_count = 0;
  int           errors = 0;
  int           released = 0;
  int           spilled = 0;
  int           last_released_psn = -1;
  longint       cycle = 0;
  longint       last_cell_cycle [4][$];
  int           latency_min = 1000;
  int           latency_max = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  // Count packets dropped whole by the partitions and late packets freed by the head
  always @(posedge core_clk) begin
    dropped += $countones(dut.evt_drop);
    late_freed += int'(dut.evt_late_freed);
  end

  function automatic logic [31:0] crc32(input packet_t data, input int count);
    logic [31:0] crc;
    crc = 32'hffff_ffff;
    for (int i = 0; i < count; i++) begin
      crc = crc ^ {24'd0, data[i]};
      for (int k = 0; k < 8; k++) begin
        crc = crc[0] ? (crc >> 1) ^ 32'hedb8_8320 : crc >> 1;
      end
    end
    return ~crc;
  endfunction

  function automatic packet_t make_packet(input int psn, input int length);
    packet_t data;
    logic [31:0] crc;
    for (int i = 0; i < length; i++) begin
      data.push_back(8'($urandom));
    end
    data[0] = 8'h00;
    data[1] = 8'(length);
    data[2] = 8'(length >> 8);
    data[3] = 8'(psn);
    data[4] = 8'(psn >> 8);
    data[5] = 8'(psn >> 16);
    crc = crc32(data, length - 4);
    for (int i = 0; i < 4; i++) begin
      data[length - 4 + i] = crc[8*i +: 8];
    end
    return data;
  endfunction

  // Drive each beat 1 ps after the plane edge
  // A nonblocking assignment in a task runs as a blocking one in Verilator, so a beat driven at the edge itself
  // would race the input register.
  task automatic send(input int plane, input packet_t data);
    int beats;
    beats = (data.size() + 15) / 16;
    for (int b = 0; b < beats; b++) begin
      @(posedge plane_clk[plane]);
      #1;
      tvalid[plane] = 1'b1;
      tlast[plane] = b == beats - 1;
      for (int i = 0; i < 16; i++) begin
        tdata[plane][8*i +: 8] = (16*b + i < data.size()) ? data[16*b + i] : 8'hxx;
        tkeep[plane][i] = 16*b + i < data.size();
      end
    end
    @(posedge plane_clk[plane]);
    #1;
    tvalid[plane] = 1'b0;
    tlast[plane] = 1'b0;
  endtask

  // Packets after an EXPECT write start at this PSN
  localparam int SECOND_BASE = 5000;
  int            second_first = MAX_PACKETS;

  function automatic int psn_of(input int index);
    return (index < second_first) ? index : SECOND_BASE + index - second_first;
  endfunction

  function automatic int index_of(input int psn);
    return (psn < SECOND_BASE) ? psn : psn - SECOND_BASE + second_first;
  endfunction

  function automatic int packet_psn(input packet_t data);
    return {8'd0, data[5], data[4], data[3]};
  endfunction

  function automatic void check_packet(input packet_t data, input string where);
    int psn;
    psn = index_of(packet_psn(data));
    if (psn < 0 || psn >= packet_count) begin
      $display("FAIL %s: unknown PSN %0d", where, psn);
      errors++;
      return;
    end
    if (data.size() != packets[psn].size()) begin
      $display("FAIL %s: PSN %0d has %0d bytes, sent %0d", where, psn, data.size(), packets[psn].size());
      errors++;
      return;
    end
    for (int i = 0; i < data.size(); i++) begin
      if (data[i] != packets[psn][i]) begin
        $display("FAIL %s: PSN %0d byte %0d is %02x, sent %02x", where, psn, i, data[i], packets[psn][i]);
        errors++;
        return;
      end
    end
    seen[psn]++;
  endfunction

  // Collect the release stream
  packet_t release_bytes;
  logic    release_first = 1'b1;
  always @(posedge core_clk) begin
    if (rel_tvalid && rel_tready) begin
      if (release_first && rel_tuser[0] == 1'b0) begin
        int plane;
        plane = plane_of[index_of(int'(rel_tdata[47:24])) % MAX_PACKETS];
        if (first_release == 0) first_release = cycle;
        if (last_cell_cycle[plane].size() != 0) begin
          int latency;
          latency = int'(cycle - last_cell_cycle[plane].pop_front());
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
        end
      end
      if (rel_tuser[0]) begin
        check_response(rel_tdata[255:0], rel_tkeep, rel_tlast);
      end else begin
      release_first = rel_tlast;
      last_release = cycle;
      for (int i = 0; i < 64; i++) begin
        if (rel_tkeep[i]) begin
          release_bytes.push_back(rel_tdata[8*i +: 8]);
          release_byte_count++;
        end
      end
      if (rel_tlast) begin
        int psn;
        psn = packet_psn(release_bytes);
        if (psn <= last_released_psn) begin
          $display("FAIL release: PSN %0d after %0d", psn, last_released_psn);
          errors++;
        end
        last_released_psn = psn;
        check_packet(release_bytes, "release");
        released++;
        release_bytes.delete();
      end
      end
    end
  end

  // Check configuration responses: a read of ID, then of RESV_NOW
  int responses = 0;
  function automatic void check_response(input logic [255:0] data, input logic [63:0] keep, input logic last);
    logic [31:0] wanted;
    wanted = (responses == 0) ? 32'h524c_4201 : (responses == 1) ? 32'h1010_1010 : 32'h8000_0000 | SECOND_BASE;
    if (keep != {32'd0, 32'hffff_ffff} || !last || data[7:0] != 8'h02
        || data[8*18 +: 16] != ((responses == 0) ? 16'h0000 : (responses == 1) ? 16'h0018 : 16'h0008)
        || data[8*20 +: 32] != wanted || data[8*24 +: 32] != 32'(32'hcafe_0000 + responses) || data[8*28 +: 8] != 8'd0) begin
      $display("FAIL response %0d: %h", responses, data);
      errors++;
    end
    responses++;
  endfunction

  function automatic packet_t make_config(input int address, input int tag, input int opcode = 0, input int value = 0);
    packet_t data;
    logic [31:0] crc;
    for (int i = 0; i < 32; i++) data.push_back(8'd0);
    data[0] = 8'h02;
    data[1] = 8'd32;
    data[16] = 8'(opcode);
    data[20] = 8'(value);
    data[21] = 8'(value >> 8);
    data[22] = 8'(value >> 16);
    data[23] = 8'(value >> 24);
    data[18] = 8'(address);
    data[19] = 8'(address >> 8);
    data[24] = 8'(tag);
    data[25] = 8'(tag >> 8);
    data[26] = 8'(tag >> 16);
    data[27] = 8'(tag >> 24);
    crc = crc32(data, 28);
    for (int i = 0; i < 4; i++) data[28 + i] = crc[8*i +: 8];
    return data;
  endfunction

  // Count released cells in windows of 256 cycles
  int window_cells = 0;
  int window_cycles = 0;
  real peak_rate = 0.0;
  always @(posedge core_clk) begin
    if (first_release != 0) begin
      if (rel_tvalid && rel_tready && !rel_tuser[0]) begin
        window_cells = window_cells + int'(|rel_tkeep[31:0]) + int'(|rel_tkeep[63:32]);
      end
      window_cycles++;
      if (window_cycles == 256) begin
        if (real'(window_cells) / 256.0 > peak_rate) peak_rate = real'(window_cells) / 256.0;
        window_cells = 0;
        window_cycles = 0;
      end
    end
  end

  // Collect the spill stream per source
  byte unsigned spill_store [5][4096];
  int           spill_count [5] = '{default: 0};
  always @(posedge core_clk) begin
    if (spill_tvalid && spill_tready) begin
      int source;
      source = int'(spill_tid);
      for (int i = 0; i < 32; i++) begin
        if (spill_tkeep[i]) begin
          spill_store[source][spill_count[source]] = spill_tdata[8*i +: 8];
          spill_count[source]++;
        end
      end
      if (spill_tlast) begin
        packet_t data;
        data.delete();
        for (int i = 0; i < spill_count[source]; i++) begin
          data.push_back(spill_store[source][i]);
        end
        // Accept a cut packet from a plane source, whose queue overflows when the planes together spill more than
        // the port's one cell a cycle, as four planes at line rate do while E is unset
        if (spill_tuser[1] && (cut_test || source < 4)) begin
          int index;
          cut_packets++;
          index = data.size() >= 6 ? index_of(packet_psn(data)) : -1;
          if (index >= 0 && index < packet_count) begin
            spill_cuts[index]++;
          end
          $display("spilled packet from source %0d cut", source);
        end else if (spill_tuser[1]) begin
          $display("FAIL spill: errored packet from source %0d", source);
          errors++;
        end else begin
          check_packet(data, "spill");
          spilled++;
          if (source == 4) begin
            buffer_late++;
            if (!spill_tuser[0]) begin
              $display("FAIL spill: late packet from the buffer without the late bit");
              errors++;
            end
          end
        end
        spill_count[source] = 0;
      end
    end
  end

  // Hold the spill port off in long stretches during the first packets
  always @(posedge core_clk) begin
    if (cut_test) begin
      spill_tready <= !(sent_first_half && cycle % 1200 < 700) ;
    end
  end

  // Time the last cell of each admitted packet at the partition port
  always @(posedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (dut.cell_kind[2*p +: 2] == 2'd1 && dut.cell_last[p]) begin
        last_cell_cycle[p].push_back(cycle);
      end
    end
  end

  // Drive each plane in PSN order
  logic       start = 1'b0;
  logic       sent_first_half = 1'b0;
  logic [3:0] sent = 4'd0;
  logic [3:0] phase_done = 4'd0;
  logic       second_start = 1'b0;
  bit         expect_test = 1'b0;
  bit         cut_test = 1'b0;
  int         cut_packets = 0;

  for (genvar p = 0; p < 4; p++) begin : g_driver
    initial begin
      wait (start);
      if (p == 0) begin
        send(0, make_config('h0000, 'hcafe_0000));
        send(0, make_config('h0018, 'hcafe_0001));
        repeat (skew) @(posedge plane_clk[p]);
      end
      for (int k = 0; k < send_count[p]; k++) begin
        sent_first_half = cut_test && send_list[p][k] < 60;
        if (send_list[p][k] < 0) begin
          phase_done[p] = 1'b1;
          wait (second_start);
          continue;
        end
        send(p, packets[send_list[p][k]]);
        if (!rate_test) begin
          repeat ($urandom % 4) @(posedge plane_clk[p]);
        end
      end
      sent[p] = 1'b1;
    end
  end

  initial begin
    int busy [4];
    if ($test$plusargs("test=expect")) begin
      expect_test = 1'b1;
      packet_count = 96;
      second_first = 48;
    end
    if ($test$plusargs("test=cut")) begin
      cut_test = 1'b1;
    end
    if ($test$plusargs("test=late") || cut_test) begin
      late_test = 1'b1;
      packet_count = 120;
    end
    if ($test$plusargs("test=rate")) begin
      rate_test = 1'b1;
      packet_count = MAX_PACKETS;
      skew = 500;
    end
    busy = '{default: 0};
    for (int i = 0; i < packet_count; i++) begin
      int plane;
      int length;
      if (i == second_first) begin
        for (int p = 0; p < 4; p++) begin
          send_list[p][send_count[p]] = -1;
          send_count[p]++;
        end
      end
      length = rate_test ? 128 + ($urandom % 3969) : 20 + ($urandom % 300);
      packets[i] = make_packet(psn_of(i), length);
      seen[i] = 0;
      spill_cuts[i] = 0;
      plane = 0;
      for (int p = 1; p < 4; p++) begin
        if (busy[p] < busy[plane]) plane = p;
      end
      plane_of[i] = plane;
      busy[plane] += (length + 15) / 16;
      send_list[plane][send_count[plane]] = i;
      send_count[plane]++;
      copies[i] = 1;

      // Send some PSNs twice, the copy on the next plane
      if (late_test && i % 6 == 5) begin
        int other;
        other = (plane + 1) % 4;
        send_list[other][send_count[other]] = i;
        send_count[other]++;
        busy[other] += (length + 15) / 16;
        copies[i] = 2;
      end
    end
    for (int p = 0; p < 4; p++) begin
      tdata[p] = '0;
      tkeep[p] = '0;
    end
    #50000;
    core_rst_n = 1'b1;
    plane_rst_n = 4'hf;
    $display("reset released");
    repeat (40) @(posedge core_clk);
    start = 1'b1;
    if (expect_test) begin
      wait (phase_done == 4'hf);
      repeat (3000) @(posedge core_clk);
      $display("writing EXPECT");
      send(0, make_config('h0008, 'hcafe_0002, 1, SECOND_BASE));
      repeat (200) @(posedge core_clk);
      second_start = 1'b1;
    end
    wait (sent == 4'hf);
    $display("all packets sent");
    repeat (4000) @(posedge core_clk);
    // Account for every copy sent: left the block whole, cut on spill, dropped whole by its partition for want of
    // spill room, or freed by the head with the late queue full
    missing = 0;
    for (int i = 0; i < packet_count; i++) begin
      if (cut_test ? (seen[i] > copies[i] || (i >= 60 && seen[i] == 0)) : seen[i] + spill_cuts[i] > copies[i]) begin
        $display("FAIL PSN %0d left the block %0d times, cut on spill %0d times", i, seen[i], spill_cuts[i]);
        errors++;
      end
      missing += copies[i] - seen[i] - spill_cuts[i];
    end
    if (!cut_test && missing != dropped + late_freed) begin
      $display("FAIL %0d copies missing, %0d dropped and %0d late packets freed", missing, dropped, late_freed);
      errors++;
    end
    $display("late packets read back from the buffer: %0d, spilled packets cut: %0d, dropped %0d, late freed %0d",
             buffer_late, cut_packets, dropped, late_freed);
    if (responses != (expect_test ? 3 : 2)) begin
      $display("FAIL %0d configuration responses", responses);
      errors++;
    end
    $display("released %0d, spilled %0d, latency %0d to %0d cycles", released, spilled, latency_min, latency_max);
    $display("release %0.1f Gb/s from first to last beat, peak %0.2f cells per cycle",
             real'(release_byte_count) * 8.0 / (real'(last_release - first_release + 1) * 0.853),
             peak_rate);
    if (errors == 0) begin
      $display("PASS amur_rlb_smoke_tb");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #200000000;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
