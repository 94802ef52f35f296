// Release head unit test
`timescale 1ns/1ps
module rlb_release_head_tb;

  logic            clk = 1'b0;
  logic            rst = 1'b1;
  logic [3:0]      queue_valid;
  logic [4*34-1:0] queue_data;
  logic [3:0]      queue_equal;
  logic [3:0]      queue_behind;
  logic [3:0]      queue_empty;
  logic [3:0]      queue_path_busy = 4'd0;
  logic [3:0]      pop;
  logic [3:0]      desc_pend = 4'd0;
  logic [4*10-1:0] desc_pend_psn = '0;
  logic [3:0]      ahead_valid = 4'd0;
  logic [4*24-1:0] ahead_psn = '0;
  logic [3:0]      plane_en = 4'hf;
  logic [15:0]     timeout = 16'd2048;
  logic            e_write = 1'b0;
  logic [23:0]     e_value = 24'd0;
  logic            e_write_done;
  logic [23:0]     e_now;
  logic [2*10-1:0] e_low;
  logic [2*10-1:0] e_low_next;
  logic            e_advance;
  logic            e_set;
  logic [23:0]     head_psn;
  logic            head_valid;
  logic            rq_valid;
  logic [1:0]      rq_plane;
  logic [10:0]     rq_start;
  logic [11:0]     rq_length;
  logic            late_push;
  logic [1:0]      late_plane;
  logic [10:0]     late_start;
  logic [11:0]     late_length;
  logic            late_room = 1'b1;
  logic [3:0]      order_room = 4'hf;
  logic            order_valid;
  logic [1:0]      order_plane;
  logic [1:0]      order_stream;
  logic [7:0]      order_cells;
  logic            evt_released;
  logic            evt_late_freed;
  logic            evt_marks_passed;

  rlb_release_head dut (
    .clk              (clk),
    .rst              (rst),
    .queue_valid      (queue_valid),
    .queue_data       (queue_data),
    .queue_equal      (queue_equal),
    .queue_behind     (queue_behind),
    .queue_empty      (queue_empty),
    .queue_path_busy  (queue_path_busy),
    .pop              (pop),
    .desc_pend        (desc_pend),
    .desc_pend_psn    (desc_pend_psn),
    .ahead_valid      (ahead_valid),
    .ahead_psn        (ahead_psn),
    .plane_en         (plane_en),
    .timeout          (timeout),
    .e_write          (e_write),
    .e_value          (e_value),
    .e_write_done     (e_write_done),
    .e_now            (e_now),
    .e_low            (e_low),
    .e_low_next       (e_low_next),
    .e_advance        (e_advance),
    .e_set            (e_set),
    .head_psn         (head_psn),
    .head_valid       (head_valid),
    .rq_valid         (rq_valid),
    .rq_plane         (rq_plane),
    .rq_start         (rq_start),
    .rq_length        (rq_length),
    .rq_pop           (rq_valid),
    .late_push        (late_push),
    .late_plane       (late_plane),
    .late_start       (late_start),
    .late_length      (late_length),
    .late_room        (late_room),
    .order_valid      (order_valid),
    .order_plane      (order_plane),
    .order_stream     (order_stream),
    .order_cells      (order_cells),
    .order_room       (order_room),
    .evt_released     (evt_released),
    .evt_late_freed   (evt_late_freed),
    .evt_marks_passed (evt_marks_passed)
  );

  always #1 clk = ~clk;

  // Descriptor queues of the bench, PSN in the start field to name each packet
  logic [33:0] queue [4][$];
  string       events [$];
  int          errors = 0;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      queue_empty[p] = queue[p].size() == 0;
    end
  end

  // Show each queue's head a clock edge after it arrives, judged against the E that the head will hold then
  function automatic logic [1:0] judge(input logic [33:0] entry, input logic [9:0] psn);
    logic [9:0] distance;
    distance = entry[32:23] - psn;
    return {entry[32:23] == psn, distance[9]};
  endfunction

  always @(posedge clk) begin
    logic [9:0] judged_psn;
    logic [1:0] judged;
    for (int p = 0; p < 4; p++) begin
      judged_psn = e_advance ? e_low_next[10*(p/2) +: 10] : e_low[10*(p/2) +: 10];
      if (!rst && pop[p]) begin
        if (!queue_valid[p]) begin
          $display("FAIL pop of an empty queue %0d", p);
          errors++;
        end
        void'(queue[p].pop_front());
      end
      judged = (queue[p].size() != 0) ? judge(queue[p][0], judged_psn) : 2'b00;
      queue_valid[p] <= queue[p].size() != 0;
      queue_data[34*p +: 34] <= (queue[p].size() != 0) ? queue[p][0] : 34'd0;
      queue_equal[p] <= judged[1];
      queue_behind[p] <= judged[0];
    end
  end

  // Check the queues' copies of E and E + 1 whenever the head advances
  always @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (!rst && e_advance && (e_low[10*k +: 10] != e_now[9:0] || e_low_next[10*k +: 10] != e_now[9:0] + 10'd1)) begin
        $display("FAIL advance: copy %0d of E is %0d and of E + 1 %0d, with E %0d",
                 k, e_low[10*k +: 10], e_low_next[10*k +: 10], e_now);
        errors++;
      end
    end
  end

  // Record what the head does
  always @(posedge clk) begin
    if (!rst) begin
      if (rq_valid) begin
        events.push_back($sformatf("release p%0d %0d", rq_plane, rq_start));
      end
      if (late_push) begin
        events.push_back($sformatf("late p%0d %0d", late_plane, late_start));
      end
      if (evt_late_freed) begin
        events.push_back("freed");
      end
      if (evt_marks_passed) begin
        events.push_back("mark");
      end
      if (e_write_done) begin
        events.push_back($sformatf("written %0d", e_now));
      end
    end
  end

  function automatic logic [33:0] descriptor(input int psn, input bit mark);
    return {mark, 10'(psn), mark ? 11'd0 : 11'(psn), mark ? 12'd0 : 12'd99};
  endfunction

  task automatic add(input int plane, input int psn, input bit mark = 1'b0);
    queue[plane].push_back(descriptor(psn, mark));
  endtask

  task automatic report_ahead(input logic [3:0] planes, input int psn [4]);
    @(negedge clk);
    ahead_valid = planes;
    for (int p = 0; p < 4; p++) begin
      ahead_psn[24*p +: 24] = 24'(psn[p]);
    end
    @(negedge clk);
    ahead_valid = 4'd0;
  endtask

  // Queue a packet once the broadcast E puts it in the window, as its partition would
  task automatic admit_when_in_window(input int plane, input int psn);
    do begin
      @(negedge clk);
    end while (!head_valid || 24'(24'(psn) - head_psn) >= 24'd512);
    add(plane, psn);
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge clk);
    @(negedge clk);
  endtask

  task automatic expect_events(input string name, input string wanted [$]);
    if (events.size() != wanted.size()) begin
      $display("FAIL %s: %0d events, expected %0d", name, events.size(), wanted.size());
      foreach (events[i]) $display("  got %s", events[i]);
      errors++;
    end else begin
      foreach (wanted[i]) begin
        if (events[i] != wanted[i]) begin
          $display("FAIL %s: event %0d is '%s', expected '%s'", name, i, events[i], wanted[i]);
          errors++;
        end
      end
    end
    events.delete();
    $display("%s checked", name);
  endtask

  task automatic expect_e(input string name, input int value);
    if (e_now != 24'(value) || !e_set) begin
      $display("FAIL %s: E is %0d (set %b), expected %0d", name, e_now, e_set, value);
      errors++;
    end
  endtask

  initial begin
    int psn [4];
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    settle(4);

    // First report sets E, lowest plane among one cycle's reports
    if (e_set || head_valid) begin
      $display("FAIL unset: E set after reset");
      errors++;
    end
    psn = '{0, 1000, 3000, 0};
    report_ahead(4'b0110, psn);
    settle(3);
    expect_e("first report", 1000);
    if (!head_valid || head_psn != 24'd1000) begin
      $display("FAIL first report: head broadcast %0d valid %b", head_psn, head_valid);
      errors++;
    end

    // Rule 2 in order across planes, and a spill mark passed
    add(1, 1001);
    add(0, 1000);
    add(2, 1002, 1'b1);
    add(3, 1003);
    settle(8);
    expect_events("rule 2", '{"release p0 1000", "release p1 1001", "mark", "release p3 1003"});
    expect_e("rule 2", 1004);

    // Two heads equal E: the lowest plane goes, the other becomes late
    add(2, 1004);
    add(1, 1004);
    settle(6);
    expect_events("equal heads", '{"release p1 1004", "late p2 1004"});

    // Several late heads leave lowest plane first, one a cycle (E is 1005 here)
    add(3, 1000);
    add(0, 1001);
    add(0, 1002);
    settle(8);
    expect_events("rule 1", '{"late p0 1001", "late p0 1002", "late p3 1000"});

    // Late packets are freed without room in the late queue
    late_room = 1'b0;
    add(1, 990);
    settle(4);
    late_room = 1'b1;
    expect_events("late freed", '{"freed"});

    // A plane without order room is passed over: its late head waits and another plane's head equal to E goes
    order_room = 4'b1011;
    add(2, 1001);
    add(0, 1005);
    settle(6);
    expect_events("late head without order room", '{"release p0 1005"});
    order_room = 4'hf;
    settle(4);
    expect_events("late head after order room returns", '{"late p2 1001"});

    // A head equal to E on a plane without order room holds rule 2 until room returns
    order_room = 4'b1110;
    add(0, 1006);
    settle(6);
    expect_events("equal head without order room", '{});
    order_room = 4'hf;
    settle(4);
    expect_events("equal head after order room returns", '{"release p0 1006"});

    // Rule 3 jumps to the nearest head, the lowest plane among equals
    add(0, 1010);
    add(1, 1007);
    add(2, 1007);
    add(3, 1300);
    settle(16);
    expect_events("rule 3", '{"release p1 1007", "late p2 1007"});
    expect_e("rule 3", 1008);
    queue[0].delete();
    queue[3].delete();

    // A disabled plane does not hold rule 3 back
    plane_en = 4'b1011;
    add(0, 1020);
    add(1, 1030);
    add(3, 1040);
    settle(16);
    expect_events("rule 3 disabled plane", '{"release p0 1020"});
    expect_e("rule 3 disabled plane", 1021);
    plane_en = 4'hf;
    queue[1].delete();
    queue[3].delete();
    settle(2);

    // Rule 4 with a queued PSN after the timeout, read as 64 below 64
    timeout = 16'd10;
    add(2, 1100);
    settle(40);
    if (events.size() != 0) begin
      $display("FAIL rule 4: jumped before the timeout");
      errors++;
    end
    settle(50);
    expect_events("rule 4 queued", '{"release p2 1100"});
    expect_e("rule 4 queued", 1101);

    // A packet still arriving behind E holds off the long jump
    desc_pend = 4'b0100;
    desc_pend_psn[20 +: 10] = 10'(1050);
    psn = '{1900, 1700, 0, 0};
    report_ahead(4'b0011, psn);
    psn = '{0, 0, 0, 1600};
    report_ahead(4'b1000, psn);
    settle(70);
    if (!head_valid) begin
      $display("FAIL long jump: drain started with a packet still arriving");
      errors++;
    end
    expect_e("long jump waits for the packet", 1101);

    // Rule 4 with nothing queued or arriving: drain, then the nearest report against the old E
    desc_pend = 4'd0;
    settle(4);
    if (head_valid) begin
      $display("FAIL drain: admission still open");
      errors++;
    end
    settle(10);
    expect_e("drain", 1600);
    if (!head_valid) begin
      $display("FAIL drain: admission not reopened");
      errors++;
    end
    expect_events("drain", '{});

    // Configuration write: drain, flush queued heads as late, then set E
    add(0, 1610);
    add(1, 1620);
    @(negedge clk);
    e_write = 1'b1;
    e_value = 24'd100;
    @(negedge clk);
    e_write = 1'b0;
    settle(20);
    expect_events("config write", '{"late p0 1610", "late p1 1620", "written 100"});
    expect_e("config write", 100);

    // Compare across the 10-bit wrap
    @(negedge clk);
    e_write = 1'b1;
    e_value = 24'h0003fe;
    @(negedge clk);
    e_write = 1'b0;
    settle(20);
    events.delete();
    add(0, 'h3fe);
    add(1, 'h3ff);
    add(2, 'h400);
    add(3, 'h1fe);
    settle(10);
    expect_events("wrap", '{"late p3 510", "release p0 1022", "release p1 1023", "release p2 1024"});
    expect_e("wrap", 'h401);

    // Rule 4 waits for a packet admitted at E and still arriving, ahead of queued 300 and 700
    @(negedge clk);
    e_write = 1'b1;
    e_value = 24'd0;
    @(negedge clk);
    e_write = 1'b0;
    settle(20);
    expect_events("write 0", '{"written 0"});
    desc_pend = 4'b0001;
    desc_pend_psn[0 +: 10] = 10'd0;
    add(1, 300);
    fork
      admit_when_in_window(2, 700);
    join_none
    settle(160);
    expect_events("arriving packet before two timeouts", '{});
    expect_e("arriving packet before two timeouts", 0);
    desc_pend = 4'd0;
    add(0, 0);
    settle(200);
    expect_events("arriving packet first", '{"release p0 0", "release p1 300", "release p2 700"});
    expect_e("arriving packet first", 701);

    // Rule 4 holds while a packet still arriving is nearer than every queue head
    desc_pend = 4'b1000;
    desc_pend_psn[30 +: 10] = 10'd750;
    settle(2);
    add(1, 800);
    settle(90);
    expect_e("hold for an arriving packet", 701);
    expect_events("hold for an arriving packet", '{});
    if (!head_valid) begin
      $display("FAIL hold for an arriving packet: drain started");
      errors++;
    end
    desc_pend = 4'd0;
    add(3, 750);
    settle(200);
    expect_events("arriving packet released", '{"release p3 750", "release p1 800"});
    expect_e("arriving packet released", 801);

    // A packet still arriving that fails its checks leaves no descriptor, and E jumps to the queue head
    desc_pend = 4'b0010;
    desc_pend_psn[10 +: 10] = 10'd1000;
    settle(90);
    expect_e("hold without a queue head", 801);
    if (!head_valid) begin
      $display("FAIL hold without a queue head: drain started");
      errors++;
    end
    desc_pend = 4'd0;
    settle(10);
    expect_e("bad packet gone", 801);
    add(2, 850);
    settle(30);
    expect_events("bad packet gone", '{"release p2 850"});
    expect_e("bad packet gone", 851);

    // A packet that shows up during the drain, nearer than the queue head, stops the jump
    add(0, 900);
    do begin
      @(negedge clk);
    end while (head_valid);
    desc_pend = 4'b0100;
    desc_pend_psn[20 +: 10] = 10'd860;
    settle(30);
    expect_e("jump dropped at the drain's end", 851);
    if (!head_valid) begin
      $display("FAIL jump dropped at the drain's end: admission not reopened");
      errors++;
    end
    expect_events("jump dropped at the drain's end", '{});
    desc_pend = 4'd0;
    add(2, 860);
    settle(200);
    expect_events("arriving packet after the dropped jump", '{"release p2 860", "release p0 900"});
    expect_e("arriving packet after the dropped jump", 901);

    // A report that lies behind E is dropped, so no long jump follows
    psn = '{0, 0, 0, 890};
    report_ahead(4'b1000, psn);
    settle(100);
    expect_e("stale report", 901);
    if (!head_valid) begin
      $display("FAIL stale report: drain started");
      errors++;
    end

    if (errors == 0) begin
      $display("PASS rlb_release_head_tb");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
