// Skew estimator testbench
`timescale 1ns/1ps
module rlb_skew_est_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         scan_en = 1'b0;
  logic [3:0]   mark_valid = '0;
  logic [31:0]  mark_id = '0;
  logic [3:0]   plane_en = 4'hF;
  logic         fixed_en = 1'b0;
  logic [27:0]  resv_fixed = {4{7'd16}};
  logic [27:0]  target;
  logic [63:0]  offset;
  logic [7:0]   marker_id;
  logic         marker_ok;

  rlb_skew_est dut (.*);

  always #0.5 clk = ~clk;

  int errors = 0;
  int cycle = 0;
  int checks = 0;
  int rounds_completed = 0;

  // Reference model of the round rules
  logic         model_active = 1'b0;
  logic [7:0]   model_round = 8'd0;
  logic [3:0]   model_reported = 4'd0;
  int           model_start = 0;
  int           model_arrival [4];
  logic [7:0]   expect_marker = 8'd0;
  logic         expect_ok = 1'b0;
  int           expect_offset [4] = '{0, 0, 0, 0};
  int           expect_target [4] = '{16, 16, 16, 16};
  int           computed_target [4] = '{16, 16, 16, 16};
  int           last_completion = 0;
  int           history_offset [$];
  int           history_target [$];
  int           transitions = 0;

  task automatic fail(string message);
    errors++;
    if (errors < 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic complete_round();
    int first;
    int last;
    int total;
    int weight [4];
    first = 1 << 30;
    last = -1;
    for (int p = 0; p < 4; p++) begin
      if (plane_en[p]) begin
        first = model_arrival[p] < first ? model_arrival[p] : first;
        last = model_arrival[p] > last ? model_arrival[p] : last;
      end
    end
    total = 0;
    for (int p = 0; p < 4; p++) begin
      expect_offset[p] = plane_en[p] ? model_arrival[p] - first : 0;
      weight[p] = plane_en[p] ? ((last - model_arrival[p]) > 4095 ? 4095 : last - model_arrival[p]) + 128 : 0;
      total += weight[p];
    end
    if (!fixed_en) begin
      for (int p = 0; p < 4; p++) begin
        computed_target[p] = !plane_en[p] ? 10 : (total == 0 ? 16 : 10 + (24 * weight[p]) / total);
      end
    end
    history_offset.push_back(expect_offset[0] | (expect_offset[1] << 16));
    history_offset.push_back(expect_offset[2] | (expect_offset[3] << 16));
    history_target.push_back(computed_target[0] | (computed_target[1] << 8) | (computed_target[2] << 16)
                             | (computed_target[3] << 24));
    if (history_target.size() > 64) begin
      void'(history_target.pop_front());
      void'(history_offset.pop_front());
      void'(history_offset.pop_front());
    end
    expect_marker = model_round;
    expect_ok = 1'b1;
    model_active = 1'b0;
    last_completion = cycle;
    rounds_completed++;
  endtask

  // Marker numbers 1 to 127 ahead are newer
  function automatic bit newer(logic [7:0] id, logic [7:0] reference);
    logic [7:0] distance;
    distance = id - reference;
    return distance != 8'd0 && !distance[7];
  endfunction

  // Apply one cycle of reports in plane order
  task automatic model_cycle(logic [3:0] valid, logic [31:0] id);
    if (model_active && ((model_reported | ~plane_en) == 4'hF) && ((model_reported & plane_en) != 4'h0)) begin
      complete_round();
    end
    for (int p = 0; p < 4; p++) begin
      if (valid[p] && plane_en[p]) begin
        if (!model_active || newer(id[8*p +: 8], model_round)) begin
          model_active = 1'b1;
          model_round = id[8*p +: 8];
          model_reported = 4'd0;
          model_reported[p] = 1'b1;
          model_start = cycle;
          model_arrival[p] = 0;
        end else if (id[8*p +: 8] == model_round && !model_reported[p]) begin
          model_reported[p] = 1'b1;
          model_arrival[p] = (cycle - model_start) > 65535 ? 65535 : cycle - model_start;
        end
      end
    end
  endtask

  task automatic compare(string where);
    checks++;
    for (int p = 0; p < 4; p++) begin
      expect_target[p] = fixed_en ? int'(resv_fixed[7*p +: 7]) : computed_target[p];
      if (int'(offset[16*p +: 16]) != expect_offset[p]) begin
        fail($sformatf("%s: plane %0d offset %0d, expected %0d", where, p, offset[16*p +: 16], expect_offset[p]));
      end
      if (int'(target[7*p +: 7]) != expect_target[p]) begin
        fail($sformatf("%s: plane %0d target %0d, expected %0d", where, p, target[7*p +: 7], expect_target[p]));
      end
    end
    if (marker_ok !== expect_ok || (expect_ok && marker_id !== expect_marker)) begin
      fail($sformatf("%s: marker %0d valid %b, expected %0d valid %b", where, marker_id, marker_ok, expect_marker,
                     expect_ok));
    end
  endtask

  // Accept only published values that belong to one completed round
  logic [63:0] offset_before = '0;
  logic [27:0] target_before = {4{7'd16}};

  always @(posedge clk) begin
    logic found;
    if (!rst && offset !== offset_before) begin
      transitions++;
      found = 1'b0;
      for (int i = 0; i + 1 < history_offset.size(); i += 2) begin
        if (int'(offset[31:0]) == history_offset[i] && int'(offset[63:32]) == history_offset[i + 1]) begin
          found = 1'b1;
        end
      end
      if (!found) begin
        fail($sformatf("offsets %h match no completed round", offset));
      end
    end
    if (!rst && !fixed_en && target !== target_before) begin
      found = 1'b0;
      for (int i = 0; i < history_target.size(); i++) begin
        if ({1'b0, target[27:21], 1'b0, target[20:14], 1'b0, target[13:7], 1'b0, target[6:0]} == history_target[i]) begin
          found = 1'b1;
        end
      end
      if (!found && target != {4{7'd16}}) begin
        fail($sformatf("targets %h match no completed round", target));
      end
    end
    offset_before = offset;
    target_before = target;
  end

  // Drive one cycle of reports and keep the model in step
  task automatic drive(logic [3:0] valid, logic [31:0] id);
    @(negedge clk);
    mark_valid = valid;
    mark_id = id;
    cycle++;
    model_cycle(valid, id);
  endtask

  // Change the plane enable on a cycle boundary, as the model sees it
  task automatic set_enable(logic [3:0] enable);
    @(negedge clk);
    plane_en = enable;
    mark_valid = '0;
    cycle++;
    model_cycle(4'd0, 32'd0);
  endtask

  task automatic idle(int cycles);
    for (int i = 0; i < cycles; i++) begin
      drive(4'd0, 32'd0);
    end
  endtask

  // Settle, then compare the outputs with the model
  // A round that completes during a division waits for it, so the targets can take about 150 cycles.
  task automatic settle_and_compare(string where);
    idle(200);
    compare(where);
  endtask

  // Send marker number on every plane in the mask after its skew
  task automatic marker_round(logic [7:0] number, int skew [4], logic [3:0] mask);
    int longest;
    longest = 0;
    for (int p = 0; p < 4; p++) begin
      longest = skew[p] > longest ? skew[p] : longest;
    end
    for (int t = 0; t <= longest; t++) begin
      logic [3:0] valid;
      valid = '0;
      for (int p = 0; p < 4; p++) begin
        valid[p] = mask[p] && skew[p] == t;
      end
      drive(valid, {4{number}});
    end
  endtask

  initial begin
    int skew [4];
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    repeat (4) @(posedge clk);
    #0.1 rst = 1'b0;

    $display("phase reset values");
    settle_and_compare("after reset");

    $display("phase equal arrival");
    skew = '{0, 0, 0, 0};
    marker_round(8'd1, skew, 4'hF);
    settle_and_compare("equal arrival");

    $display("phase random skews against the formula");
    for (int round = 0; round < 300; round++) begin
      for (int p = 0; p < 4; p++) begin
        case (round % 4)
          0: skew[p] = $urandom_range(40);
          1: skew[p] = $urandom_range(1200);
          2: skew[p] = $urandom_range(6000);
          default: skew[p] = $urandom_range(1) == 1 ? $urandom_range(5000, 4000) : $urandom_range(300);
        endcase
      end
      marker_round(8'(round + 2), skew, 4'hF);
      settle_and_compare($sformatf("round %0d", round));
    end

    $display("phase missing marker on a late plane");
    skew = '{0, 10, 20, 300};
    marker_round(8'd100, skew, 4'b0111);
    settle_and_compare("round 100 missing plane 3");
    if (model_active !== 1'b1) begin
      fail("model should hold an open round");
    end
    skew = '{0, 50, 20, 30};
    marker_round(8'd101, skew, 4'hF);
    settle_and_compare("round 101 after the missing marker");
    if (expect_marker != 8'd101) begin
      fail("round 101 did not complete");
    end

    $display("phase missing marker on the earliest plane");
    skew = '{200, 210, 220, 0};
    marker_round(8'd110, skew, 4'b0111);
    skew = '{200, 210, 220, 0};
    marker_round(8'd111, skew, 4'hF);
    marker_round(8'd112, skew, 4'hF);
    settle_and_compare("earliest plane missed a marker");
    $display("  rounds after a missed marker on the earliest plane: last complete %0d", expect_marker);
    if (expect_marker != 8'd112) begin
      fail("rounds stopped completing after the earliest plane missed a marker");
    end

    $display("phase disabled plane");
    set_enable(4'b1011);
    for (int round = 0; round < 40; round++) begin
      for (int p = 0; p < 4; p++) begin
        skew[p] = $urandom_range(3000);
      end
      marker_round(8'(round + 120), skew, 4'hF);
      settle_and_compare($sformatf("plane 2 disabled, round %0d", round));
    end
    set_enable(4'hF);

    $display("phase fixed reservations");
    fixed_en = 1'b1;
    resv_fixed = {7'd10, 7'd20, 7'd30, 7'd4};
    settle_and_compare("fixed targets");
    skew = '{0, 900, 1800, 2700};
    marker_round(8'd170, skew, 4'hF);
    settle_and_compare("round while fixed");
    fixed_en = 1'b0;
    settle_and_compare("fixed cleared");

    $display("phase long round");
    skew = '{0, 10, 20, 70000};
    marker_round(8'd180, skew, 4'hF);
    settle_and_compare("round longer than the stamp range");

    $display("phase random reports of one or two numbers");
    for (int burst = 0; burst < 400; burst++) begin
      logic [7:0] number;
      number = 8'($urandom_range(255));
      for (int t = 0; t < 60; t++) begin
        logic [3:0] valid;
        logic [31:0] id;
        for (int p = 0; p < 4; p++) begin
          valid[p] = $urandom_range(5) == 0;
          id[8*p +: 8] = number + 8'($urandom_range(1));
        end
        drive(valid, id);
      end
      idle(1);
      if (burst % 50 == 49) begin
        set_enable(4'($urandom_range(1, 15)));
      end
      settle_and_compare($sformatf("burst %0d", burst));
    end
    set_enable(4'hF);

    $display("phase back-to-back rounds");
    for (int round = 0; round < 200; round++) begin
      foreach (skew[p]) begin
        skew[p] = $urandom_range(3);
      end
      marker_round(8'(round), skew, 4'hF);
    end
    settle_and_compare("back-to-back rounds");

    $display("phase rounds a few cycles apart");
    for (int gap = 0; gap < 45; gap++) begin
      for (int round = 0; round < 3; round++) begin
        foreach (skew[p]) begin
          skew[p] = $urandom_range(2);
        end
        marker_round(8'(round + 3 * gap), skew, 4'hF);
        idle(gap);
      end
      settle_and_compare($sformatf("rounds %0d cycles apart", gap));
    end

    $display("phase round completing while the last one is read");
    for (int round = 0; round < 20; round++) begin
      skew = '{0, 0, 0, 0};
      marker_round(8'(2 * round), skew, 4'hF);
      skew = '{0, 1, round % 2, 0};
      marker_round(8'(2 * round + 1), skew, 4'hF);
      settle_and_compare($sformatf("close rounds %0d", round));
    end

    $display("phase reset in mid-round");
    skew = '{0, 5, 10, 15};
    marker_round(8'd7, skew, 4'b0011);
    #0.1 rst = 1'b1;
    repeat (16) @(posedge clk);
    #0.1 rst = 1'b0;
    model_active = 1'b0;
    expect_ok = 1'b0;
    expect_offset = '{0, 0, 0, 0};
    computed_target = '{16, 16, 16, 16};
    settle_and_compare("after reset in mid-round");
    marker_round(8'd8, skew, 4'hF);
    settle_and_compare("first round after reset");

    $display("rounds completed %0d, comparisons %0d, offset changes checked %0d", rounds_completed, checks,
             transitions);
    if (rounds_completed < 500) begin
      fail("too few rounds completed");
    end
    if (errors == 0) begin
      $display("PASS rlb_skew_est_tb");
    end else begin
      $display("FAIL rlb_skew_est_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
