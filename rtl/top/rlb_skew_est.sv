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
    LAG,
    WEIGHT,
    SUMS,
    TOTAL,
    LOAD,
    SUBTRACT,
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
  logic [15:0] low_pair [2];
  logic [15:0] high_pair [2];
  logic [15:0] earliest;
  logic [15:0] latest;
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
  // Bits 18 and 17 of a difference that fits are zero, so only the sign and the low bits are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0] difference;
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

  // Register the reports with their comparisons
  // Each id is compared with the others of its cycle, with the round, and with the ids
  // being applied now, one of which may become the round's number at this edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      enabled <= 4'h0;
      report <= 4'd0;
    end else begin
      enabled <= plane_en;
      report <= mark_valid & enabled;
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
  logic       complete;
  logic       active_now;
  logic [3:0] same_round;
  logic [3:0] newer_round;
  logic [3:0] starts;
  logic [3:0] records;
  logic [3:0] reported_next;
  logic [7:0] round_id_next;
  logic [4:0] round_source_next;
  logic       any_start;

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

  always_comb begin
    logic       active;
    logic       started;
    logic [1:0] starter;
    logic       same_id;
    logic       newer_id;
    active = active_now;
    started = 1'b0;
    starter = 2'd0;
    starts = 4'd0;
    records = 4'd0;
    reported_next = reported;
    round_id_next = round_id;
    round_source_next = 5'b10000;
    for (int p = 0; p < 4; p++) begin
      same_id = started ? same_as[starter][p] : same_round[p];
      newer_id = started ? newer_as[starter][p] : newer_round[p];
      if (report[p]) begin
        if (!active || newer_id) begin
          starts[p] = 1'b1;
          started = 1'b1;
          starter = 2'(p);
          active = 1'b1;
          reported_next = 4'd0;
          reported_next[p] = 1'b1;
          round_id_next = report_id[p];
          round_source_next = 5'd0;
          round_source_next[p] = 1'b1;
        end else if (same_id && !reported_next[p]) begin
          records[p] = 1'b1;
          reported_next[p] = 1'b1;
        end
      end
    end
    any_start = started;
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
      round_source <= round_source_next;
      if (report != 4'd0) begin
        reported <= reported_next;
        round_id <= round_id_next;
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
  // gives the largest offset instead of a wrapped one.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (starts[p] || records[p]) begin
        arrival[p] <= any_start ? 16'd0 : round_age;
      end
    end
  end

  // Keep the completed round
  // Disabled planes are kept out of the earliest and latest arrival here.
  always_ff @(posedge clk) begin
    if (rst) begin
      marker_id <= 8'd0;
      marker_ok <= 1'b0;
      snapshot_en <= 4'd0;
    end else if (complete) begin
      marker_id <= round_id;
      marker_ok <= 1'b1;
      snapshot_en <= enabled;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      for (int p = 0; p < 4; p++) begin
        snapshot_low[p] <= enabled[p] ? arrival[p] : 16'hFFFF;
        snapshot_high[p] <= enabled[p] ? arrival[p] : 16'h0000;
      end
    end
  end

  // Sequence the offsets, weights and shares
  // A round that completes while the snapshot is still being read restarts
  // the sequence, and one that completes later waits for the division.
  // Disabled planes carry weight 0 from here on.
  logic fits;

  assign fits = !difference[19];

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= IDLE;
      pending <= 1'b0;
    end else begin
      pending <= complete || (pending && step != SPREAD_PAIRS);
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
          step <= LAG;
        end
        LAG: begin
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
          step <= SUBTRACT;
        end
        SUBTRACT: begin
          step <= APPLY;
        end
        APPLY: begin
          if (divide_bit != 3'd0) begin
            step <= SUBTRACT;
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
  always_ff @(posedge clk) begin
    if (step == SPREAD_PAIRS) begin
      for (int k = 0; k < 2; k++) begin
        low_pair[k] <= (snapshot_low[2*k] < snapshot_low[2*k+1]) ? snapshot_low[2*k] : snapshot_low[2*k+1];
        high_pair[k] <= (snapshot_high[2*k] > snapshot_high[2*k+1]) ? snapshot_high[2*k] : snapshot_high[2*k+1];
      end
    end
    if (step == SPREAD) begin
      earliest <= (low_pair[0] < low_pair[1]) ? low_pair[0] : low_pair[1];
      latest <= (high_pair[0] > high_pair[1]) ? high_pair[0] : high_pair[1];
    end
  end

  // Take each plane's lead on the earliest and lag behind the latest
  always_ff @(posedge clk) begin
    if (step == LAG) begin
      for (int p = 0; p < 4; p++) begin
        lag[p] <= latest - snapshot_low[p];
        lead[p] <= snapshot_low[p] - earliest;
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

  // Divide one quotient bit every two cycles, plane by plane
  // A share is at most 24, so five quotient bits cover it. The subtraction
  // is registered before the remainder takes it, to keep each cycle short.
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
        remainder <= difference[16:0];
      end
      divisor <= {1'b0, divisor[18:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (step == SUBTRACT) begin
      difference <= {3'b000, remainder} - {1'b0, divisor};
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
