// Skew estimator
module rlb_skew_est (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [3:0]   mark_valid,
  input  logic [31:0]  mark_id,
  input  logic [3:0]   plane_en,
  input  logic         fixed_en,
  input  logic [27:0]  resv_fixed,

  output logic [27:0]  target,
  output logic [63:0]  offset,
  output logic [7:0]   marker_id,
  output logic         marker_ok
);

  // Registered reports
  logic [3:0]  enabled;
  logic [3:0]  report;
  logic [7:0]  report_id [4];
  logic [3:0]  same_as [4];
  logic [3:0]  newer_as [4];
  logic [3:0]  same_candidate [5];
  logic [3:0]  newer_candidate [5];

  // Round state
  logic        round_active;
  logic [7:0]  round_id;
  logic [4:0]  round_source;
  logic [3:0]  reported;
  logic [15:0] round_age;
  logic [15:0] arrival [4];

  // Marker numbers 1 to 127 ahead, modulo 256, are newer
  function automatic logic is_newer(input logic [7:0] id, input logic [7:0] reference);
    logic [7:0] distance;
    distance = id - reference;
    return distance != 8'd0 && !distance[7];
  endfunction

  // Register the reports with their comparisons
  // Each id is compared with the others of its cycle, with the round, and with the ids
  // being applied now, one of which may become the round's number at this edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      enabled <= 4'h0;
      report <= 4'd0;
    end else begin
      enabled <= plane_en;
      report <= mark_valid & plane_en;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      report_id[p] <= mark_id[8*p +: 8];
      same_candidate[4][p] <= mark_id[8*p +: 8] == round_id;
      newer_candidate[4][p] <= is_newer(mark_id[8*p +: 8], round_id);
      for (int j = 0; j < 4; j++) begin
        same_as[j][p] <= mark_id[8*p +: 8] == mark_id[8*j +: 8];
        newer_as[j][p] <= is_newer(mark_id[8*p +: 8], mark_id[8*j +: 8]);
        same_candidate[j][p] <= mark_id[8*p +: 8] == report_id[j];
        newer_candidate[j][p] <= is_newer(mark_id[8*p +: 8], report_id[j]);
      end
    end
  end

  // Apply the reports of one cycle in plane order
  // The first report that opens a round depends on the round state. The later
  // starts and records of the cycle depend only on the registered comparisons,
  // so they are worked out for every possible first start at once.
  logic       complete;
  logic       active_now;
  logic [3:0] same_round;
  logic [3:0] newer_round;
  logic [3:0] opens;
  logic [3:0] first;
  logic [3:0] last_from [4];
  logic [3:0] kept_from [4];
  logic       any_start;
  logic [3:0] last;
  logic [3:0] records;
  logic [3:0] reported_next;
  logic [7:0] round_id_next;

  assign complete = round_active && ((reported | ~enabled) == 4'hF) && ((reported & enabled) != 4'h0);
  assign active_now = round_active && !complete;

  always_comb begin
    same_round = 4'd0;
    newer_round = 4'd0;
    for (int k = 0; k < 5; k++) begin
      same_round = same_round | (same_candidate[k] & {4{round_source[k]}});
      newer_round = newer_round | (newer_candidate[k] & {4{round_source[k]}});
    end
  end

  assign opens = report & ({4{!active_now}} | newer_round);

  always_comb begin
    first = 4'd0;
    for (int p = 3; p >= 0; p--) begin
      if (opens[p]) begin
        first = 4'd0;
        first[p] = 1'b1;
      end
    end
  end

  always_comb begin
    logic [1:0] starter;
    for (int f = 0; f < 4; f++) begin
      starter = 2'(f);
      for (int p = f + 1; p < 4; p++) begin
        if (report[p] && newer_as[starter][p]) begin
          starter = 2'(p);
        end
      end
      last_from[f] = 4'd0;
      last_from[f][starter] = 1'b1;
      kept_from[f] = last_from[f];
      for (int p = f + 1; p < 4; p++) begin
        if (2'(p) > starter && report[p] && same_as[starter][p]) begin
          kept_from[f][p] = 1'b1;
        end
      end
    end
  end

  assign any_start = opens != 4'd0;
  assign records = report & same_round & ~reported;

  always_comb begin
    last = 4'd0;
    reported_next = reported | records;
    if (any_start) begin
      reported_next = 4'd0;
      for (int f = 0; f < 4; f++) begin
        if (first[f]) begin
          last = last_from[f];
          reported_next = kept_from[f];
        end
      end
    end
  end

  always_comb begin
    round_id_next = 8'd0;
    for (int p = 0; p < 4; p++) begin
      round_id_next = round_id_next | (report_id[p] & {8{last[p]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      round_active <= 1'b0;
      round_id <= 8'd0;
      round_source <= 5'b10000;
      reported <= 4'd0;
      round_age <= 16'd0;
    end else begin
      round_active <= active_now || report != 4'd0;
      round_source <= any_start ? {1'b0, last} : 5'b10000;
      if (any_start) begin
        round_id <= round_id_next;
      end
      if (report != 4'd0) begin
        reported <= reported_next;
      end
      if (any_start) begin
        round_age <= 16'd1;
      end else if (round_age != 16'hFFFF) begin
        round_age <= round_age + 16'd1;
      end
    end
  end

  // Stamp arrivals in cycles since the round began
  // The count saturates, so a round that waits longer than 65,535 cycles
  // gives the largest offset instead of a wrapped one. The stamps are written
  // a cycle after the decision, which keeps the decision's fanout small.
  logic [3:0]  stamp_write;
  logic [15:0] stamp;

  always_ff @(posedge clk) begin
    if (rst) begin
      stamp_write <= 4'd0;
    end else begin
      stamp_write <= any_start ? reported_next : records;
    end
  end

  always_ff @(posedge clk) begin
    stamp <= any_start ? 16'd0 : round_age;
    for (int p = 0; p < 4; p++) begin
      if (stamp_write[p]) begin
        arrival[p] <= stamp;
      end
    end
  end

  // Keep the completed round
  // The round is taken a cycle after completion, once its last stamp is written.
  logic       taking;
  logic [3:0] taking_en;
  logic [3:0] snapshot_en;

  always_ff @(posedge clk) begin
    if (rst) begin
      marker_id <= 8'd0;
      marker_ok <= 1'b0;
      taking <= 1'b0;
    end else begin
      taking <= complete;
      if (complete) begin
        marker_id <= round_id;
        marker_ok <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      taking_en <= enabled;
    end
    if (taking) begin
      snapshot_en <= taking_en;
    end
  end

  // Sequence the arithmetic
  // One adder serves every pass, one operation in two cycles (low and high half). The passes
  // find the earliest arrival, turn the arrivals into offsets, find the largest offset, form
  // the weights, sum them, and divide 24 * w by W for each plane, a quotient bit an operation.
  // A round taken before the offsets are published restarts the passes. One taken later
  // waits until the targets are booked, because the sum and the division use the weights only.
  typedef enum logic [2:0] {
    IDLE,
    EARLIEST,
    OFFSET,
    SPREAD,
    WEIGHT,
    TOTAL,
    DIVIDE,
    BOOK
  } pass_t;

  pass_t       pass;
  pass_t       pass_next;
  logic        pending;
  logic        high_half;
  logic [1:0]  plane;
  logic [1:0]  plane_next;
  logic [2:0]  stage;
  logic [2:0]  stage_next;
  logic        operation_done;
  logic        pass_done;
  logic        restart;
  logic        early_pass;

  assign early_pass = pass == IDLE || pass == EARLIEST || pass == OFFSET || pass == SPREAD || pass == WEIGHT;
  assign restart = early_pass && (taking || pending);
  assign operation_done = high_half;
  assign pass_done = operation_done && plane == 2'd3 && (pass != DIVIDE || stage == 3'd5);

  always_comb begin
    pass_next = pass;
    plane_next = plane;
    stage_next = stage;
    if (restart) begin
      pass_next = EARLIEST;
      plane_next = 2'd0;
      stage_next = 3'd0;
    end else if (pass == BOOK) begin
      pass_next = IDLE;
    end else if (operation_done) begin
      if (pass != DIVIDE || stage == 3'd5) begin
        plane_next = plane + 2'd1;
        stage_next = 3'd0;
      end else begin
        stage_next = stage + 3'd1;
      end
      if (pass_done) begin
        pass_next = pass_t'(pass + 3'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass <= IDLE;
      pending <= 1'b0;
      high_half <= 1'b0;
      plane <= 2'd0;
      stage <= 3'd0;
    end else begin
      pending <= !restart && (taking || pending);
      high_half <= !restart && pass != IDLE && pass != BOOK && !high_half;
      pass <= pass_next;
      plane <= plane_next;
      stage <= stage_next;
    end
  end

  // Decode the operand selects for the next operation
  logic a_ring;
  logic a_work;
  logic a_total;
  logic a_double;
  logic b_work;
  logic b_ring;
  logic b_weight;
  logic b_divisor;
  logic subtract;
  logic in_earliest;
  logic in_offset_last;
  logic in_spread;

  always_ff @(posedge clk) begin
    a_ring <= pass_next == EARLIEST || pass_next == OFFSET || pass_next == SPREAD;
    a_work <= pass_next == WEIGHT || (pass_next == DIVIDE && stage_next != 3'd0);
    a_total <= pass_next == TOTAL;
    a_double <= pass_next == DIVIDE && stage_next == 3'd0;
    b_work <= pass_next == EARLIEST || pass_next == OFFSET || pass_next == SPREAD;
    b_ring <= pass_next == WEIGHT;
    b_weight <= pass_next == TOTAL || (pass_next == DIVIDE && stage_next == 3'd0);
    b_divisor <= pass_next == DIVIDE && stage_next != 3'd0;
    subtract <= !(pass_next == TOTAL || (pass_next == DIVIDE && stage_next == 3'd0));
    in_earliest <= pass_next == EARLIEST;
    in_offset_last <= pass_next == OFFSET && plane_next == 2'd3;
    in_spread <= pass_next == SPREAD;
  end

  // Working registers
  // The arrivals rotate through a ring whose head is the current plane, and so do the weights.
  logic [15:0] ring [4];
  logic [12:0] weight [4];
  logic [16:0] work;
  logic [14:0] total;
  logic [3:0]  quotient;
  logic [4:0]  share [4];
  logic        plane_en_now;

  assign plane_en_now = snapshot_en[plane];

  // Select the operands and add in two halves
  // The low half registers its sum and the operands' high halves, so the high half starts from registers.
  logic [16:0] operand_a;
  logic [16:0] operand_b;
  logic [9:0]  low_sum;
  logic [7:0]  high_a;
  logic [7:0]  high_b;
  logic [8:0]  high_sum;
  logic [16:0] result;
  logic        carry;

  assign operand_a = ({17{a_ring}} & {1'b0, ring[0]}) | ({17{a_work}} & work) | ({17{a_total}} & {2'b00, total})
                   | ({17{a_double}} & {3'd0, weight[0], 1'b0});
  assign operand_b = (({17{b_work}} & work) | ({17{b_ring}} & {1'b0, ring[0]}) | ({17{b_weight}} & {4'd0, weight[0]})
                   | ({17{b_divisor}} & {1'b0, total, 1'b0})) ^ {17{subtract}};

  always_ff @(posedge clk) begin
    low_sum <= {1'b0, operand_a[8:0]} + {1'b0, operand_b[8:0]} + {9'd0, subtract};
    high_a <= operand_a[16:9];
    high_b <= operand_b[16:9];
  end

  assign high_sum = {1'b0, high_a} + {1'b0, high_b} + {8'd0, low_sum[9]};
  assign result = {high_sum[7:0], low_sum[8:0]};
  // For a subtraction the carry is set when operand_a is not below operand_b
  assign carry = high_sum[8];

  // Rotate the ring, loading the arrivals when a round is taken
  logic        ring_step;
  logic        ring_clock;
  logic [15:0] ring_tail;

  assign ring_step = operation_done && (pass == EARLIEST || pass == OFFSET || pass == SPREAD || pass == WEIGHT);
  assign ring_tail = (pass == OFFSET) ? (plane_en_now ? result[15:0] : 16'd0) : ring[0];

  rlb_icg u_ring_gate (
    .clk     (clk),
    .en      (taking || ring_step),
    .test_en (scan_en),
    .gclk    (ring_clock)
  );

  always_ff @(posedge ring_clock) begin
    for (int p = 0; p < 3; p++) begin
      ring[p] <= taking ? arrival[p] : ring[p+1];
    end
    ring[3] <= taking ? arrival[3] : ring_tail;
  end

  // Track the earliest arrival, then the largest offset, then the remainder
  logic        work_load;
  logic        work_clock;
  logic [16:0] work_next;

  always_comb begin
    work_load = 1'b0;
    work_next = {1'b0, ring[0]};
    if (restart) begin
      work_load = 1'b1;
      work_next = 17'h0FFFF;
    end else if (operation_done) begin
      if (in_earliest) begin
        work_load = plane_en_now && !carry;
      end
      if (in_offset_last) begin
        work_load = 1'b1;
        work_next = 17'd0;
      end
      if (in_spread) begin
        work_load = carry;
      end
      if (a_double) begin
        work_load = 1'b1;
        work_next = result;
      end
      if (b_divisor) begin
        work_load = 1'b1;
        work_next = carry ? {result[15:0], 1'b0} : {work[15:0], 1'b0};
      end
    end
  end

  rlb_icg u_work_gate (
    .clk     (clk),
    .en      (work_load),
    .test_en (scan_en),
    .gclk    (work_clock)
  );

  always_ff @(posedge work_clock) begin
    work <= work_next;
  end

  // Form each weight from the lag behind the latest plane
  logic        weight_step;
  logic        weight_clock;
  logic [12:0] weight_tail;

  assign weight_step = operation_done && (pass == WEIGHT || pass == TOTAL || (pass == DIVIDE && stage == 3'd5));

  always_comb begin
    if (pass != WEIGHT) begin
      weight_tail = weight[0];
    end else if (!plane_en_now) begin
      weight_tail = 13'd0;
    end else if (result[15:12] != 4'd0) begin
      weight_tail = 13'd4223;
    end else begin
      weight_tail = {{1'b0, result[11:7]} + 6'd1, result[6:0]};
    end
  end

  rlb_icg u_weight_gate (
    .clk     (clk),
    .en      (weight_step),
    .test_en (scan_en),
    .gclk    (weight_clock)
  );

  always_ff @(posedge weight_clock) begin
    for (int p = 0; p < 3; p++) begin
      weight[p] <= weight[p+1];
    end
    weight[3] <= weight_tail;
  end

  // Sum the weights
  always_ff @(posedge clk) begin
    if (pass == WEIGHT && pass_done) begin
      total <= 15'd0;
    end else if (pass == TOTAL && operation_done) begin
      total <= result[14:0];
    end
  end

  // Shift in the quotient bits and then the share
  always_ff @(posedge clk) begin
    if (pass == DIVIDE && operation_done && stage != 3'd0) begin
      quotient <= {quotient[2:0], carry};
      if (stage == 3'd5) begin
        for (int p = 0; p < 3; p++) begin
          share[p] <= share[p+1];
        end
        share[3] <= {quotient, carry};
      end
    end
  end

  // Publish the offsets with the last weight
  // The ring steps at the same edge, so plane p is read one place up.
  logic offset_clock;

  rlb_icg u_offset_gate (
    .clk     (clk),
    .en      (rst || (pass == WEIGHT && pass_done && !taking)),
    .test_en (scan_en),
    .gclk    (offset_clock)
  );

  always_ff @(posedge offset_clock) begin
    for (int p = 0; p < 4; p++) begin
      offset[16*p +: 16] <= rst ? 16'd0 : ring[(p + 1) % 4];
    end
  end

  // Book the new targets once all four shares are known
  // A disabled plane has weight 0 and so a share of 0.
  logic [6:0] computed [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < 4; p++) begin
        computed[p] <= 7'd16;
      end
    end else if (pass == BOOK && !fixed_en) begin
      for (int p = 0; p < 4; p++) begin
        computed[p] <= 7'd10 + {2'b00, share[p]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      target <= {4{7'd16}};
    end else begin
      for (int p = 0; p < 4; p++) begin
        target[7*p +: 7] <= fixed_en ? resv_fixed[7*p +: 7] : computed[p];
      end
    end
  end

endmodule
