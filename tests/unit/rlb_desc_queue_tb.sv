// Descriptor queue unit test
`timescale 1ns/1ps
module rlb_desc_queue_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        desc_valid = 1'b0;
  logic [33:0] desc_data = '0;
  logic        desc_free;
  logic [9:0]  expected_psn = 10'd0;
  logic        advance = 1'b0;
  logic        reload = 1'b0;
  logic [9:0]  reload_value = 10'd0;
  logic        pop = 1'b0;
  logic        head_valid;
  logic [33:0] head_data;
  logic        head_equal;
  logic        head_behind;
  logic        empty;
  logic        path_busy;

  rlb_desc_queue dut (
    .clk        (clk),
    .rst        (rst),
    .desc_valid (desc_valid),
    .desc_data  (desc_data),
    .desc_free     (desc_free),
    .expected      (expected_psn),
    .expected_next (expected_psn + 10'd1),
    .advance       (advance),
    .pop           (pop),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_equal    (head_equal),
    .head_behind   (head_behind),
    .empty      (empty),
    .path_busy  (path_busy)
  );

  always #1 clk = ~clk;

  int          errors = 0;
  logic [33:0] expected [$];
  int          sent = 0;
  int          taken = 0;
  bit          stale = 1'b1;
  bit          reloaded = 1'b1;
  int          judged_equal = 0;
  int          judged_behind = 0;
  int          judged_ahead = 0;

  // Step E as a head would: by one with a pop, or by a load that leaves the judgement stale for
  // two cycles, while the queue's own copy of E follows
  always @(posedge clk) begin
    if (advance) begin
      expected_psn <= expected_psn + 10'd1;
    end else if (reload) begin
      expected_psn <= reload_value;
    end
    reloaded <= reload;
    stale <= reload || reloaded;
  end

  // Check the queue's own bookkeeping: a fill finds a free place, and the flags agree with the counts
  always @(negedge clk) begin
    if (!rst) begin
      if (dut.fill && dut.prefetch_count == 2'd2) begin
        $display("FAIL fill into a full prefetch");
        errors++;
      end
      if (dut.stored_none != (dut.stored == 9'd0)
          || dut.idle != (dut.stored_none && !dut.read_pending && dut.prefetch_count == 2'd0)) begin
        $display("FAIL flags: stored %0d none %b, idle %b", dut.stored, dut.stored_none, dut.idle);
        errors++;
      end
    end
  end

  // Check the head's judgement against E in every cycle after the first one of a load
  always @(negedge clk) begin
    logic [9:0] distance;
    distance = head_data[32:23] - expected_psn;
    if (!rst && !stale) begin
      if (head_equal !== (head_valid && head_data[32:23] == expected_psn)
          || head_behind !== (head_valid && distance[9])) begin
        $display("FAIL judge: head %0d valid %b against E %0d gave equal %b behind %b",
                 head_data[32:23], head_valid, expected_psn, head_equal, head_behind);
        errors++;
      end
      if (head_valid) begin
        if (head_equal) judged_equal++;
        else if (head_behind) judged_behind++;
        else judged_ahead++;
      end
    end
  end

  task automatic check_pop();
    if (head_valid && pop) begin
      if (expected.size() == 0 || head_data != expected[0]) begin
        $display("FAIL pop %0d: got %h", taken, head_data);
        errors++;
      end
      if (expected.size() != 0) void'(expected.pop_front());
      taken++;
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #0.1;
    rst = 1'b0;
    #0.1;
    @(posedge clk);
    #0.1;

    // Bypass an empty queue: head two cycles after the port
    desc_valid = 1'b1;
    desc_data = 34'h1_2345_6789;
    expected.push_back(desc_data);
    @(posedge clk);
    #0.1;
    desc_valid = 1'b0;
    if (head_valid) begin
      $display("FAIL bypass: head after one cycle");
      errors++;
    end
    @(posedge clk);
    #0.1;
    if (!head_valid || head_data != 34'h1_2345_6789) begin
      $display("FAIL bypass: no head after two cycles");
      errors++;
    end
    pop = 1'b1;
    check_pop();
    @(posedge clk);
    #0.1;
    pop = 1'b0;

    // Fill until desc_free falls, honouring it two cycles late as a partition would
    for (int cycle = 0; cycle < 1200; cycle++) begin
      desc_valid = (cycle % 2 == 0) && desc_free && cycle < 1100;
      desc_data = 34'($urandom) ^ {sent[1:0], 32'd0};
      if (desc_valid) begin
        expected.push_back(desc_data);
        sent++;
      end
      pop = 1'b0;
      @(negedge clk);
      if (expected.size() > 258) begin
        $display("FAIL fill: %0d entries queued", expected.size());
        errors++;
      end
      @(posedge clk);
      #0.1;
    end
    desc_valid = 1'b0;
    $display("filled %0d entries, desc_free %b", expected.size(), desc_free);
    if (desc_free || expected.size() < 246) begin
      $display("FAIL fill: desc_free %b with %0d entries", desc_free, expected.size());
      errors++;
    end

    // Drain with random pops and pushes, checking order, with PSNs near E so that every judgement occurs
    for (int cycle = 0; cycle < 10000; cycle++) begin
      desc_valid = (cycle % 2 == 0) && desc_free && ($urandom % 3 == 0);
      desc_data = 34'($urandom);
      desc_data[32:23] = expected_psn + 10'($urandom_range(0, 12)) - 10'd4;
      if (desc_valid) begin
        expected.push_back(desc_data);
        sent++;
      end
      pop = head_valid && !stale && ($urandom % 4 != 0);
      // Advance E with this queue's pop, or with another queue's in a cycle without one
      advance = !stale && ($urandom % (pop ? 2 : 4) == 0);
      reload = !advance && ($urandom % 8 == 0);
      reload_value = head_data[32:23] - 10'($urandom_range(0, 1));
      check_pop();
      @(posedge clk);
      #0.1;
    end
    desc_valid = 1'b0;
    advance = 1'b0;
    reload = 1'b0;
    while (head_valid || !empty) begin
      pop = head_valid;
      check_pop();
      @(posedge clk);
      #0.1;
    end
    pop = 1'b0;
    $display("judged %0d equal, %0d behind, %0d ahead", judged_equal, judged_behind, judged_ahead);
    if (judged_equal < 150 || judged_behind < 150 || judged_ahead < 150) begin
      $display("FAIL judge: too few cases");
      errors++;
    end
    if (expected.size() != 0) begin
      $display("FAIL drain: %0d entries lost", expected.size());
      errors++;
    end
    $display("%0d descriptors in, %0d out", sent + 1, taken);
    if (errors == 0) begin
      $display("PASS rlb_desc_queue_tb");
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
