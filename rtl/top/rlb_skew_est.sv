// Skew estimator
module rlb_skew_est (
  input  logic         clk,
  input  logic         rst,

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

  typedef enum logic [3:0] {
    IDLE,
    SPREAD_PAIRS,
    SPREAD,
    LAG_LOW,
    LAG_HIGH,
    WEIGHT,
    SUMS,
    TOTAL,
    LOAD,
    SUBTRACT_LOW,
    SUBTRACT_HIGH,
    APPLY,
    BOOK
  } step_t;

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

  // Completed round and its weights
  logic [15:0] snapshot_low [4];
  logic [15:0] snapshot_high [4];
  logic [3:0]  snapshot_en;
  logic        pending;
  step_t       step;
  logic [5:0]  low_order;
  logic [5:0]  high_order;
  logic [15:0] earliest;
  logic [15:0] latest;
  logic [3:0]  lag_borrow;
  logic [3:0]  lead_borrow;
  logic [15:0] lag [4];
  logic [15:0] lead [4];
  logic [12:0] weight [4];
  logic [3:0]  weight_en;
  logic [13:0] pair_total [2];
  logic [16:0] numerator [4];
  logic [14:0] total;
  logic [1:0]  divide_plane;
  logic [2:0]  divide_bit;
  logic [16:0] remainder;
  logic [18:0] divisor;
  logic [10:0] difference_low;
  // Bits 8 and 7 of a difference that fits are zero, so only the sign and the low bits are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]  difference_high;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:1]  quotient;
  logic [4:0]  share [4];
  logic [6:0]  computed [4];

  // Marker numbers 1 to 127 ahead, modulo 256, are newer
  function automatic logic is_newer(input logic [7:0] id, input logic [7:0] reference);
    logic [7:0] distance;
    distance = id - reference;
    return distance != 8'd0 && !distance[7];
  endfunction

  // Index of the pair i < j among the six pairs of four planes
  function automatic int pair_index(input int i, input int j);
    return (i == 0) ? j - 1 : (i == 1) ? j + 1 : 5;
  endfunction

  // Plane i wins when it is ordered before every higher plane and after no lower one
  function automatic logic wins(input logic [5:0] order, input int i);
    logic result;
    result = 1'b1;
    for (int j = 0; j < 4; j++) begin
      if (j > i && !order[pair_index(i, j)]) begin
        result = 1'b0;
      end
      if (j < i && order[pair_index(j, i)]) begin
        result = 1'b0;
      end
    end
    return result;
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
  // Disabled planes are kept out of the earliest and latest arrival here.
  logic       taking;
  logic [3:0] taking_en;

  always_ff @(posedge clk) begin
    if (rst) begin
      marker_id <= 8'd0;
      marker_ok <= 1'b0;
      taking <= 1'b0;
      snapshot_en <= 4'd0;
    end else begin
      taking <= complete;
      if (complete) begin
        marker_id <= round_id;
        marker_ok <= 1'b1;
      end
      if (taking) begin
        snapshot_en <= taking_en;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      taking_en <= enabled;
    end
    if (taking) begin
      for (int p = 0; p < 4; p++) begin
        snapshot_low[p] <= taking_en[p] ? arrival[p] : 16'hFFFF;
        snapshot_high[p] <= taking_en[p] ? arrival[p] : 16'h0000;
      end
    end
  end

  // Sequence the offsets, weights and shares
  // A round that completes while the snapshot is still being read restarts
  // the sequence, and one that completes later waits for the division.
  // Disabled planes carry weight 0 from here on.
  logic fits;

  assign fits = !difference_high[9];

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= IDLE;
      pending <= 1'b0;
    end else begin
      pending <= taking || (pending && step != SPREAD_PAIRS);
      case (step)
        IDLE: begin
          if (pending) begin
            step <= SPREAD_PAIRS;
          end
        end
        SPREAD_PAIRS: begin
          step <= SPREAD;
        end
        SPREAD: begin
          step <= LAG_LOW;
        end
        LAG_LOW: begin
          step <= LAG_HIGH;
        end
        LAG_HIGH: begin
          step <= WEIGHT;
        end
        WEIGHT: begin
          step <= pending ? SPREAD_PAIRS : SUMS;
        end
        SUMS: begin
          step <= TOTAL;
        end
        TOTAL: begin
          step <= LOAD;
        end
        LOAD: begin
          step <= SUBTRACT_LOW;
        end
        SUBTRACT_LOW: begin
          step <= SUBTRACT_HIGH;
        end
        SUBTRACT_HIGH: begin
          step <= APPLY;
        end
        APPLY: begin
          if (divide_bit != 3'd0) begin
            step <= SUBTRACT_LOW;
          end else if (divide_plane != 2'd3) begin
            step <= LOAD;
          end else begin
            step <= BOOK;
          end
        end
        BOOK: begin
          step <= pending ? SPREAD_PAIRS : IDLE;
        end
        default: begin
          step <= IDLE;
        end
      endcase
    end
  end

  // Find the earliest and latest arrival
  // Every pair is compared in one step and the winners are selected in the next.
  // Among equal arrivals the lowest plane is taken.
  always_ff @(posedge clk) begin
    if (step == SPREAD_PAIRS) begin
      for (int i = 0; i < 4; i++) begin
        for (int j = i + 1; j < 4; j++) begin
          low_order[pair_index(i, j)] <= snapshot_low[i] <= snapshot_low[j];
          high_order[pair_index(i, j)] <= snapshot_high[i] >= snapshot_high[j];
        end
      end
    end
    if (step == SPREAD) begin
      earliest <= 16'd0;
      latest <= 16'd0;
      for (int i = 0; i < 4; i++) begin
        if (wins(low_order, i)) begin
          earliest <= snapshot_low[i];
        end
        if (wins(high_order, i)) begin
          latest <= snapshot_high[i];
        end
      end
    end
  end

  // Take each plane's lead on the earliest and lag behind the latest, a byte a step
  always_ff @(posedge clk) begin
    logic [8:0] low_lag;
    logic [8:0] low_lead;
    if (step == LAG_LOW) begin
      for (int p = 0; p < 4; p++) begin
        low_lag = {1'b0, latest[7:0]} - {1'b0, snapshot_low[p][7:0]};
        low_lead = {1'b0, snapshot_low[p][7:0]} - {1'b0, earliest[7:0]};
        lag[p][7:0] <= low_lag[7:0];
        lag_borrow[p] <= low_lag[8];
        lead[p][7:0] <= low_lead[7:0];
        lead_borrow[p] <= low_lead[8];
      end
    end
    if (step == LAG_HIGH) begin
      for (int p = 0; p < 4; p++) begin
        lag[p][15:8] <= latest[15:8] - snapshot_low[p][15:8] - {7'd0, lag_borrow[p]};
        lead[p][15:8] <= snapshot_low[p][15:8] - earliest[15:8] - {7'd0, lead_borrow[p]};
      end
    end
  end

  // Publish offsets and form the weights
  always_ff @(posedge clk) begin
    if (rst) begin
      offset <= 64'd0;
    end else if (step == WEIGHT && !pending) begin
      for (int p = 0; p < 4; p++) begin
        offset[16*p +: 16] <= snapshot_en[p] ? lead[p] : 16'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step == WEIGHT && !pending) begin
      weight_en <= snapshot_en;
      for (int p = 0; p < 4; p++) begin
        if (!snapshot_en[p]) begin
          weight[p] <= 13'd0;
        end else if (lag[p] > 16'd4095) begin
          weight[p] <= 13'd4223;
        end else begin
          weight[p] <= lag[p][12:0] + 13'd128;
        end
      end
    end
  end

  // Sum the weights and scale each by 24
  always_ff @(posedge clk) begin
    if (step == SUMS) begin
      for (int k = 0; k < 2; k++) begin
        pair_total[k] <= {1'b0, weight[2*k]} + {1'b0, weight[2*k+1]};
      end
      for (int p = 0; p < 4; p++) begin
        numerator[p] <= {weight[p], 4'd0} + {1'b0, weight[p], 3'd0};
      end
    end
    if (step == TOTAL) begin
      total <= {1'b0, pair_total[0]} + {1'b0, pair_total[1]};
    end
  end

  // Divide one quotient bit every three cycles, plane by plane
  // A share is at most 24, so five quotient bits cover it. The subtraction
  // takes two steps of ten bits before the remainder takes it, to keep each cycle short.
  always_ff @(posedge clk) begin
    if (step == TOTAL) begin
      divide_plane <= 2'd0;
    end else if (step == LOAD) begin
      divide_bit <= 3'd4;
    end else if (step == APPLY) begin
      if (divide_bit == 3'd0) begin
        divide_plane <= divide_plane + 2'd1;
      end else begin
        divide_bit <= divide_bit - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step == LOAD) begin
      remainder <= numerator[divide_plane];
      divisor <= {total, 4'd0};
    end else if (step == APPLY) begin
      if (fits) begin
        remainder <= {difference_high[6:0], difference_low[9:0]};
      end
      divisor <= {1'b0, divisor[18:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (step == SUBTRACT_LOW) begin
      difference_low <= {1'b0, remainder[9:0]} - {1'b0, divisor[9:0]};
    end
    if (step == SUBTRACT_HIGH) begin
      difference_high <= {3'b000, remainder[16:10]} - {1'b0, divisor[18:10]} - {9'd0, difference_low[10]};
    end
  end

  always_ff @(posedge clk) begin
    if (step == APPLY) begin
      if (divide_bit == 3'd0) begin
        share[divide_plane] <= {quotient, fits};
      end else begin
        quotient[divide_bit] <= fits;
      end
    end
  end

  // Book the new targets once all four shares are known
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < 4; p++) begin
        computed[p] <= 7'd16;
      end
    end else if (step == BOOK && !fixed_en) begin
      for (int p = 0; p < 4; p++) begin
        if (!weight_en[p]) begin
          computed[p] <= 7'd10;
        end else if (total == 15'd0) begin
          computed[p] <= 7'd16;
        end else begin
          computed[p] <= 7'd10 + {2'b00, share[p]};
        end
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
