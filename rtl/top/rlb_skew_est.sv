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

  typedef enum logic [2:0] {
    IDLE,
    SPREAD_PAIRS,
    SPREAD,
    WEIGHT,
    TOTAL,
    DIVIDE
  } step_t;

  // Round state
  logic        round_active;
  logic [7:0]  round_id;
  logic [3:0]  reported;
  logic [15:0] round_age;
  logic [15:0] arrival [4];

  // Completed round and its weights
  logic [15:0] snapshot [4];
  logic [3:0]  snapshot_en;
  logic        pending;
  step_t       step;
  logic [15:0] low_pair [2];
  logic [15:0] high_pair [2];
  logic [15:0] earliest;
  logic [15:0] latest;
  logic [12:0] weight [4];
  logic [3:0]  weight_en;
  logic [17:0] numerator [1:3];
  logic [14:0] total;
  logic [1:0]  divide_plane;
  logic [2:0]  divide_bit;
  logic [17:0] remainder;
  logic [19:0] divisor;
  logic [14:0] total_next;
  logic [5:1]  quotient;
  logic [5:0]  share [4];
  logic [6:0]  computed [4];

  // Marker numbers 1 to 127 ahead, modulo 256, are newer
  function automatic logic is_newer(input logic [7:0] id, input logic [7:0] reference);
    logic [7:0] distance;
    distance = id - reference;
    return distance != 8'd0 && !distance[7];
  endfunction

  // Apply the reports of one cycle in plane order
  // Every id is compared with the round and with each lower plane's id in
  // parallel, so the plane-order chain below is one bit wide.
  logic [3:0] report;
  logic       complete;
  logic       active_now;
  logic [3:0] same_round;
  logic [3:0] same_as [4];
  logic [3:0] newer_round;
  logic [3:0] newer_as [4];
  logic [3:0] starts;
  logic [3:0] records;
  logic [3:0] reported_next;
  logic [7:0] round_id_next;
  logic       any_start;

  assign report = mark_valid & plane_en;
  assign complete = round_active && ((reported | ~plane_en) == 4'hF) && ((reported & plane_en) != 4'h0);
  assign active_now = round_active && !complete;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      same_round[p] = mark_id[8*p +: 8] == round_id;
      newer_round[p] = is_newer(mark_id[8*p +: 8], round_id);
      for (int j = 0; j < 4; j++) begin
        same_as[j][p] = mark_id[8*p +: 8] == mark_id[8*j +: 8];
        newer_as[j][p] = is_newer(mark_id[8*p +: 8], mark_id[8*j +: 8]);
      end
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
          round_id_next = mark_id[8*p +: 8];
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
      reported <= 4'd0;
      round_age <= 16'd0;
    end else begin
      round_active <= active_now || report != 4'd0;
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
  always_ff @(posedge clk) begin
    if (rst) begin
      marker_id <= 8'd0;
      marker_ok <= 1'b0;
      snapshot_en <= 4'd0;
    end else if (complete) begin
      marker_id <= round_id;
      marker_ok <= 1'b1;
      snapshot_en <= plane_en;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      for (int p = 0; p < 4; p++) begin
        snapshot[p] <= arrival[p];
      end
    end
  end

  // Sequence the offsets, weights and shares
  // A round that completes while the snapshot is still being read restarts
  // the sequence, and one that completes later waits for the division.
  // Disabled planes carry weight 0 from here on.
  logic [15:0] low_candidate [4];
  logic [15:0] high_candidate [4];
  logic [15:0] lag [4];
  logic        fits;
  logic [17:0] difference;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      low_candidate[p] = snapshot_en[p] ? snapshot[p] : 16'hFFFF;
      high_candidate[p] = snapshot_en[p] ? snapshot[p] : 16'h0000;
      lag[p] = latest - snapshot[p];
    end
  end

  assign fits = {2'b00, remainder} >= divisor;
  assign difference = remainder - divisor[17:0];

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
          step <= WEIGHT;
        end
        WEIGHT: begin
          step <= pending ? SPREAD_PAIRS : TOTAL;
        end
        TOTAL: begin
          step <= DIVIDE;
        end
        DIVIDE: begin
          if (divide_plane == 2'd3 && divide_bit == 3'd0) begin
            step <= pending ? SPREAD_PAIRS : IDLE;
          end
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
        low_pair[k] <= (low_candidate[2*k] < low_candidate[2*k+1]) ? low_candidate[2*k] : low_candidate[2*k+1];
        high_pair[k] <= (high_candidate[2*k] > high_candidate[2*k+1]) ? high_candidate[2*k] : high_candidate[2*k+1];
      end
    end
    if (step == SPREAD) begin
      earliest <= (low_pair[0] < low_pair[1]) ? low_pair[0] : low_pair[1];
      latest <= (high_pair[0] > high_pair[1]) ? high_pair[0] : high_pair[1];
    end
  end

  // Publish offsets and form the weights
  always_ff @(posedge clk) begin
    if (rst) begin
      offset <= 64'd0;
    end else if (step == WEIGHT && !pending) begin
      for (int p = 0; p < 4; p++) begin
        offset[16*p +: 16] <= snapshot_en[p] ? snapshot[p] - earliest : 16'd0;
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
  assign total_next = {2'b00, weight[0]} + {2'b00, weight[1]} + {2'b00, weight[2]} + {2'b00, weight[3]};

  always_ff @(posedge clk) begin
    if (step == TOTAL) begin
      total <= total_next;
      for (int p = 1; p < 4; p++) begin
        numerator[p] <= {1'b0, weight[p], 4'd0} + {2'b00, weight[p], 3'd0};
      end
    end
  end

  // Divide one quotient bit a cycle, plane by plane
  always_ff @(posedge clk) begin
    if (step == TOTAL) begin
      divide_plane <= 2'd0;
      divide_bit <= 3'd5;
    end else if (step == DIVIDE) begin
      if (divide_bit == 3'd0) begin
        divide_plane <= divide_plane + 2'd1;
        divide_bit <= 3'd5;
      end else begin
        divide_bit <= divide_bit - 3'd1;
      end
    end
  end

  // Shift the divisor down one place a step and reload it for each plane
  always_ff @(posedge clk) begin
    if (step == TOTAL) begin
      remainder <= {1'b0, weight[0], 4'd0} + {2'b00, weight[0], 3'd0};
      divisor <= {total_next, 5'd0};
    end else if (step == DIVIDE) begin
      if (divide_bit == 3'd0) begin
        if (divide_plane != 2'd3) begin
          remainder <= numerator[divide_plane + 2'd1];
        end
        divisor <= {total, 5'd0};
      end else begin
        remainder <= fits ? difference : remainder;
        divisor <= {1'b0, divisor[19:1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step == DIVIDE) begin
      if (divide_bit == 3'd0) begin
        share[divide_plane] <= {quotient, fits};
        quotient <= 5'd0;
      end else begin
        quotient[divide_bit] <= fits;
      end
    end else begin
      quotient <= 5'd0;
    end
  end

  // Book the new targets once all four shares are known
  logic [5:0] final_share [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      final_share[p] = share[p];
    end
    final_share[3] = {quotient, fits};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < 4; p++) begin
        computed[p] <= 7'd16;
      end
    end else if (step == DIVIDE && divide_plane == 2'd3 && divide_bit == 3'd0 && !fixed_en) begin
      for (int p = 0; p < 4; p++) begin
        if (!weight_en[p]) begin
          computed[p] <= 7'd10;
        end else if (total == 15'd0) begin
          computed[p] <= 7'd16;
        end else begin
          computed[p] <= 7'd10 + {1'b0, final_share[p]};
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
