// Release head
module rlb_release_head (
  input  logic            clk,
  input  logic            rst,

  input  logic [3:0]      queue_valid,
  input  logic [4*34-1:0] queue_data,
  input  logic [3:0]      queue_equal,
  input  logic [3:0]      queue_behind,
  input  logic [3:0]      queue_empty,
  input  logic [3:0]      queue_path_busy,
  output logic [3:0]      pop,

  input  logic [3:0]      desc_pend,
  input  logic [4*10-1:0] desc_pend_psn,
  input  logic [3:0]      ahead_valid,
  input  logic [4*24-1:0] ahead_psn,

  input  logic [3:0]      plane_en,
  input  logic [15:0]     timeout,
  input  logic            e_write,
  input  logic [23:0]     e_value,
  output logic            e_write_done,
  output logic [23:0]     e_now,
  output logic [2*10-1:0] e_low,
  output logic [2*10-1:0] e_low_next,
  output logic            e_advance,
  output logic            e_set,

  output logic [23:0]     head_psn,
  output logic            head_valid,

  output logic            rq_valid,
  output logic [1:0]      rq_plane,
  output logic [10:0]     rq_start,
  output logic [11:0]     rq_length,
  input  logic            rq_pop,

  output logic            late_push,
  output logic [1:0]      late_plane,
  output logic [10:0]     late_start,
  output logic [11:0]     late_length,
  input  logic            late_room,

  output logic            order_valid,
  output logic [1:0]      order_plane,
  output logic [1:0]      order_stream,
  output logic [7:0]      order_cells,
  input  logic [3:0]      order_room,

  output logic            evt_released,
  output logic            evt_late_freed,
  output logic            evt_marks_passed
);

  localparam logic [3:0] MODE_NORMAL = 4'd0;
  localparam logic [3:0] MODE_JUMP_MIN = 4'd1;
  localparam logic [3:0] MODE_JUMP_ADD = 4'd2;
  localparam logic [3:0] MODE_DRAIN = 4'd3;
  localparam logic [3:0] MODE_CFG_DRAIN = 4'd4;
  localparam logic [3:0] MODE_CFG_FLUSH = 4'd5;
  localparam logic [3:0] MODE_JUMP_PAIR = 4'd6;
  localparam logic [3:0] MODE_JUMP_QUAD = 4'd7;
  localparam logic [3:0] MODE_JUMP_LOAD = 4'd8;

  localparam logic [1:0] STREAM_RELEASE = 2'd0;
  localparam logic [1:0] STREAM_LATE = 2'd1;
  localparam logic [1:0] STREAM_FREE = 2'd2;

  logic [3:0]  mode;
  logic [23:0] expected;
  logic [9:0]  expected_next;
  logic [9:0]  follow [2];
  logic [9:0]  follow_next [2];
  logic [9:0]  step_next;
  logic [9:0]  fresh_next;
  logic [13:0] upper_next;
  logic [13:0] upper_after;
  logic        load_best;
  logic        load_jump;
  logic        load_config;
  logic        load;
  logic [23:0] load_value;
  logic        expected_set;
  logic [1:0]  stale_count;
  logic        stale;
  logic [23:0] advanced;
  logic [10:0] jump_sum;
  logic [23:0] jump_target;
  logic [15:0] timer;
  logic        expired;
  logic [3:0]  drain_count;
  logic        drain_jump;
  logic        cfg_pending;
  logic [23:0] cfg_value;

  logic [3:0]  pend_q;
  logic [9:0]  pend_psn_q [4];
  logic [3:0]  pend_live;
  logic [9:0]  pend_distance [4];
  logic        pend_none;
  logic [3:0]  pend_ahead;
  logic [3:0]  pend_equal;
  logic        hidden;
  logic [3:0]  ahead_valid_q;
  logic [23:0] ahead_psn_q [4];

  logic [9:0]  distance [4];
  logic [3:0]  equal;
  logic [3:0]  behind;
  logic [9:0]  distance_q [4];
  logic [3:0]  distance_valid_q;
  logic [9:0]  pend_distance_q [4];
  logic [3:0]  pend_valid_q;
  logic [3:0]  plane_valid;
  logic [9:0]  plane_distance [4];
  logic [3:0]  plane_pending;
  logic [1:0]  pair_valid;
  logic [9:0]  pair_distance [2];
  logic [1:0]  pair_pending;
  logic [9:0]  jump_distance;
  logic        jump_pending;
  logic [3:0]  pend_first;
  logic        pend_nearer;

  logic        rules_on;
  logic [3:0]  late_fit;
  logic        equal_fit;
  logic        rule_late;
  logic        rule_equal;
  logic        rule_all_ahead;
  logic        rule_timeout_short;
  logic        short_target;
  logic        start_drain;
  logic        flush_mode;
  logic        flush_pop;
  logic [3:0]  flush_fit;
  logic [3:0]  late_pick;
  logic [3:0]  equal_pick;
  logic [3:0]  flush_pick;
  logic [3:0]  data_pick;
  logic        stall;
  logic        drain_done;
  logic        cfg_drain_done;
  logic        expected_change;
  logic [2:0]  changed_history;
  logic        changed;
  logic        flush;

  logic [33:0] popped;
  logic        popped_mark;
  logic [1:0]  popped_plane;
  logic [33:0] release_data;
  logic [1:0]  release_plane;
  logic [6:0]  order_length;
  logic        late_pop;
  logic        release_pop;

  logic [2:0]  rq_count;
  logic [1:0]  rq_read;
  logic [1:0]  rq_write;
  logic [1:0]  rq_plane_q [4];
  logic [10:0] rq_start_q [4];
  logic [11:0] rq_length_q [4];

  logic [23:0] report_base;
  logic [3:0]  best0_valid;
  logic [12:0] best0_low [4];
  logic [23:0] best0_psn [4];
  logic [3:0]  best1_valid;
  logic [3:0]  best1_ahead;
  logic [23:0] best1_distance [4];
  logic [23:0] best1_psn [4];
  logic [1:0]  best2_valid;
  logic [23:0] best2_distance [2];
  logic [23:0] best2_psn [2];
  logic        best3_valid;
  logic [23:0] best3_distance;
  logic [23:0] best3_psn;
  logic [1:0]  below_best;
  logic [1:0]  below_last;
  logic        best3_below_best;
  logic        best3_below_last;
  logic        best_valid;
  logic        best_take;
  logic        best_took;
  logic [23:0] best_distance;
  logic [23:0] best_psn;

  logic        first_report;
  logic [23:0] first_psn;

  // Register the partition reports
  always_ff @(posedge clk) begin
    if (rst) begin
      pend_q <= 4'd0;
      ahead_valid_q <= 4'd0;
    end else begin
      pend_q <= desc_pend;
      ahead_valid_q <= ahead_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (ahead_valid[p]) begin
        ahead_psn_q[p] <= ahead_psn[24*p +: 24];
      end
      pend_psn_q[p] <= desc_pend_psn[10*p +: 10];
    end
  end

  // Take each queue's judgement of its head, made a cycle ahead against E and E + 1
  assign equal = queue_equal;
  assign behind = queue_behind;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      distance[p] = queue_data[34*p+23 +: 10] - expected[9:0];
    end
  end

  // Compare every packet still arriving with E, a cycle behind the reports
  // Rule 4 acts only on an E that has stood for the timeout, so the extra
  // cycle only delays the reports, and a packet counts as arriving while
  // either stage still shows it.
  always_ff @(posedge clk) begin
    if (rst) begin
      pend_live <= 4'd0;
    end else begin
      pend_live <= pend_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      pend_distance[p] <= pend_psn_q[p] - expected[9:0];
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pend_ahead[p] = pend_live[p] && !pend_distance[p][9];
      pend_equal[p] = pend_live[p] && pend_distance[p] == 10'd0;
    end
  end

  assign pend_none = (pend_q | pend_live) == 4'd0;

  // Wait while a queue holds a descriptor that its head does not show yet
  assign hidden = (~queue_valid & ~queue_empty) != 4'd0;

  // Jump only to a queue head, whose packet has passed its checks
  assign short_target = queue_valid != 4'd0;

  // Hold the rules for three cycles after E is loaded, while the copies of E
  // for the queues follow it and the queues judge their heads again
  assign stale = stale_count != 2'd0;
  assign stall = rq_count[2];
  assign rules_on = expected_set && !stale && !stall && !cfg_pending && (mode == MODE_NORMAL || mode == MODE_DRAIN);

  // Pass over a plane whose consumption order list is full
  // Its late head waits while the other planes go on, and its head equal to E holds rule 2.
  assign late_fit = behind & order_room;
  assign equal_fit = (equal_pick & order_room) != 4'd0;
  assign rule_late = rules_on && late_fit != 4'd0;
  assign rule_equal = rules_on && late_fit == 4'd0 && equal_fit;
  assign rule_all_ahead = rules_on && behind == 4'd0 && equal == 4'd0 && queue_valid != 4'd0
                          && (queue_valid | ~plane_en) == 4'hf;
  // E already waits for a packet still arriving when one equals it or lies nearer than every queue head
  assign rule_timeout_short = rules_on && mode == MODE_NORMAL && behind == 4'd0 && equal == 4'd0
                              && !rule_all_ahead && expired && !hidden && short_target && pend_equal == 4'd0
                              && !pend_nearer;
  // Every rule-4 jump drains first, so that a packet admitted just before it is seen
  assign start_drain = rule_timeout_short
                       || (mode == MODE_NORMAL && expected_set && !stale && !cfg_pending && expired
                           && queue_empty == 4'hf && pend_none && best_valid);
  assign flush_mode = mode == MODE_CFG_FLUSH;
  assign flush_fit = queue_valid & order_room;
  assign flush_pop = flush_mode && !stall && flush_fit != 4'd0;

  // Pick the lowest plane that fits
  always_comb begin
    late_pick = late_fit & ~(late_fit - 4'd1);
    equal_pick = equal & ~(equal - 4'd1);
    flush_pick = flush_fit & ~(flush_fit - 4'd1);
    if (rule_late) begin
      pop = late_pick;
    end else if (rule_equal) begin
      pop = equal_pick;
    end else if (flush_pop) begin
      pop = flush_pick;
    end else begin
      pop = 4'd0;
    end
  end

  // Select the data of a pop from the queue judgements alone, without the rule enables
  always_comb begin
    if (flush_mode) begin
      data_pick = flush_pick;
    end else if (late_fit != 4'd0) begin
      data_pick = late_pick;
    end else begin
      data_pick = equal_pick;
    end
  end

  always_comb begin
    popped = 34'd0;
    popped_plane = 2'd0;
    release_data = 34'd0;
    release_plane = 2'd0;
    for (int p = 0; p < 4; p++) begin
      if (data_pick[p]) begin
        popped = popped | queue_data[34*p +: 34];
        popped_plane = popped_plane | 2'(p);
      end
      if (equal_pick[p]) begin
        release_data = release_data | queue_data[34*p +: 34];
        release_plane = release_plane | 2'(p);
      end
    end
  end

  assign popped_mark = (data_pick & {queue_data[135], queue_data[101], queue_data[67], queue_data[33]}) != 4'd0;
  assign late_pop = rule_late || flush_pop;
  assign release_pop = rule_equal && !popped_mark;

  // End a drain after eight cycles of head_valid low, a write of E only with the descriptor path empty
  assign drain_done = drain_count == 4'd9 && !hidden && behind == 4'd0 && equal == 4'd0;
  assign cfg_drain_done = drain_count == 4'd9 && pend_none && queue_path_busy == 4'd0;

  // Track the nearest PSN reported ahead since E changed
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      best1_ahead[p] = best1_valid[p] && best1_distance[p] != 24'd0 && !best1_distance[p][23];
    end
  end

  assign expected_change = rule_equal || load;

  // Drop the stages judged against the old E for three cycles after it
  // changes, since the reports are judged in two steps against a copy of E a
  // cycle late. Only the valid bits are cleared, from registers, to keep the
  // change out of the enables of the whole tree. The first stages reload
  // every cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      changed_history <= 3'd0;
    end else begin
      changed_history <= {changed_history[1:0], expected_change};
    end
  end

  assign changed = changed_history[0];
  assign flush = changed_history != 3'd0;

  always_ff @(posedge clk) begin
    report_base <= expected;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      best0_valid <= 4'd0;
      best1_valid <= 4'd0;
      best2_valid <= 2'd0;
      best3_valid <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        best0_valid[p] <= ahead_valid_q[p] && expected_set;
      end
      best1_valid <= best0_valid;
      for (int k = 0; k < 2; k++) begin
        best2_valid[k] <= !flush && (best1_ahead[2*k] || best1_ahead[2*k+1]);
      end
      best3_valid <= !flush && best2_valid != 2'd0;
    end
  end

  // Subtract E from each report in two steps, the low half with its borrow first
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      best0_low[p] <= {1'b0, ahead_psn_q[p][11:0]} - {1'b0, report_base[11:0]};
      best0_psn[p] <= ahead_psn_q[p];
      best1_distance[p] <= {best0_psn[p][23:12] - report_base[23:12] - {11'd0, best0_low[p][12]}, best0_low[p][11:0]};
      best1_psn[p] <= best0_psn[p];
    end
    for (int k = 0; k < 2; k++) begin
      if (best1_ahead[2*k] && (!best1_ahead[2*k+1] || best1_distance[2*k] <= best1_distance[2*k+1])) begin
        best2_distance[k] <= best1_distance[2*k];
        best2_psn[k] <= best1_psn[2*k];
      end else begin
        best2_distance[k] <= best1_distance[2*k+1];
        best2_psn[k] <= best1_psn[2*k+1];
      end
    end
    if (best2_valid[0] && (!best2_valid[1] || best2_distance[0] <= best2_distance[1])) begin
      best3_distance <= best2_distance[0];
      best3_psn <= best2_psn[0];
      best3_below_best <= below_best[0];
      best3_below_last <= below_last[0];
    end else begin
      best3_distance <= best2_distance[1];
      best3_psn <= best2_psn[1];
      best3_below_best <= below_best[1];
      best3_below_last <= below_last[1];
    end
  end

  // Compare each candidate a stage early with the nearest so far and with the
  // candidate before it, which becomes the nearest when it is taken
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      below_best[k] = best2_distance[k] < best_distance;
      below_last[k] = best2_distance[k] < best3_distance;
    end
  end

  assign best_take = best3_valid && (!best_valid || (best_took ? best3_below_last : best3_below_best));

  always_ff @(posedge clk) begin
    if (rst || changed) begin
      best_valid <= 1'b0;
    end else if (best3_valid) begin
      best_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      best_took <= 1'b0;
    end else begin
      best_took <= best_take;
    end
  end

  always_ff @(posedge clk) begin
    if (best_take) begin
      best_distance <= best3_distance;
      best_psn <= best3_psn;
    end
  end

  // Set E from the first report after reset
  always_comb begin
    first_report = mode == MODE_NORMAL && !expected_set && !cfg_pending && ahead_valid_q != 4'd0;
    first_psn = ahead_psn_q[3];
    for (int p = 2; p >= 0; p--) begin
      if (ahead_valid_q[p]) begin
        first_psn = ahead_psn_q[p];
      end
    end
  end

  // Find the nearest queue head for a jump
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      distance_q[p] <= distance[p];
      pend_distance_q[p] <= pend_distance[p];
    end
    distance_valid_q <= queue_valid & ~behind;
    pend_valid_q <= rule_all_ahead ? 4'd0 : pend_ahead;
  end

  // Mark a packet still arriving that lies nearer than every queue head
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pend_first[p] = pend_valid_q[p];
      for (int q = 0; q < 4; q++) begin
        if (distance_valid_q[q] && distance_q[q] <= pend_distance_q[p]) begin
          pend_first[p] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pend_nearer <= 1'b0;
    end else begin
      pend_nearer <= pend_first != 4'd0;
    end
  end

  // Carry with the nearest PSN whether it is a packet still arriving
  always_ff @(posedge clk) begin
    if (mode == MODE_JUMP_QUAD) begin
      for (int p = 0; p < 4; p++) begin
        plane_valid[p] <= distance_valid_q[p] || pend_valid_q[p];
        if (distance_valid_q[p] && (!pend_valid_q[p] || distance_q[p] <= pend_distance_q[p])) begin
          plane_distance[p] <= distance_q[p];
          plane_pending[p] <= 1'b0;
        end else begin
          plane_distance[p] <= pend_distance_q[p];
          plane_pending[p] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mode == MODE_JUMP_PAIR) begin
      for (int k = 0; k < 2; k++) begin
        pair_valid[k] <= plane_valid[2*k] || plane_valid[2*k+1];
        if (plane_valid[2*k] && (!plane_valid[2*k+1] || plane_distance[2*k] <= plane_distance[2*k+1])) begin
          pair_distance[k] <= plane_distance[2*k];
          pair_pending[k] <= plane_pending[2*k];
        end else begin
          pair_distance[k] <= plane_distance[2*k+1];
          pair_pending[k] <= plane_pending[2*k+1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mode == MODE_JUMP_MIN) begin
      if (pair_valid[0] && (!pair_valid[1] || pair_distance[0] <= pair_distance[1])) begin
        jump_distance <= pair_distance[0];
        jump_pending <= pair_pending[0];
      end else begin
        jump_distance <= pair_distance[1];
        jump_pending <= pair_pending[1];
      end
    end
  end

  // Add the jump to E in its low ten bits and carry into the precomputed upper part
  assign jump_sum = {1'b0, expected[9:0]} + {1'b0, jump_distance};

  always_ff @(posedge clk) begin
    if (mode == MODE_JUMP_ADD) begin
      jump_target <= {jump_sum[10] ? upper_next : expected[23:10], jump_sum[9:0]};
    end
  end

  // Load E from one source at a time, none of which waits for rule 2
  assign load_best = mode == MODE_DRAIN && !cfg_pending && drain_done && !short_target && pend_none && best_valid;
  // Drop a rule-4 jump whose nearest PSN is a packet still arriving
  // A packet admitted just before the drain can show up only at its end. E
  // stays and waits for its descriptor, because the packet may yet fail its
  // checks and leave none.
  assign load_jump = mode == MODE_JUMP_LOAD && !jump_pending;
  assign load_config = mode == MODE_CFG_FLUSH && queue_empty == 4'hf && !flush_pop;
  assign load = first_report || load_best || load_jump || load_config;

  always_comb begin
    load_value = 24'd0;
    if (first_report) load_value = load_value | first_psn;
    if (load_best) load_value = load_value | best_psn;
    if (load_jump) load_value = load_value | jump_target;
    if (load_config) load_value = load_value | cfg_value;
  end

  // Advance E with rule 2 as the last select
  assign advanced = {(expected[9:0] == 10'h3ff) ? upper_next : expected[23:10], expected_next};

  always_ff @(posedge clk) begin
    if (rst) begin
      expected <= 24'd0;
    end else if (rule_equal) begin
      expected <= advanced;
    end else if (load) begin
      expected <= load_value;
    end
  end

  // Keep E + 1 and the upper part plus one and two, valid from the third cycle after a load
  // Select between the finished sums bit by bit, so that synthesis does not
  // share one adder and put the late rule-2 select in front of it.
  assign step_next = expected_next + 10'd1;
  assign fresh_next = expected[9:0] + 10'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      expected_next <= 10'd1;
      upper_next <= 14'd1;
      upper_after <= 14'd2;
    end else begin
      expected_next <= (step_next & {10{rule_equal}}) | (fresh_next & {10{!rule_equal}});
      if (rule_equal && expected[9:0] == 10'h3ff) begin
        upper_next <= upper_after;
      end else begin
        upper_next <= expected[23:10] + 14'd1;
      end
      upper_after <= upper_next + 14'd1;
    end
  end

  // Copy E and E + 1 for the queues, one copy per pair of queues
  // Each queue follows these in flops of its own, so the copies are exact from the first cycle
  // after a load and the queues' own from the second.
  for (genvar k = 0; k < 2; k++) begin : g_follow
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        follow[k] <= 10'd0;
        follow_next[k] <= 10'd1;
      end else begin
        follow[k] <= rule_equal ? expected_next : expected[9:0];
        follow_next[k] <= (step_next & {10{rule_equal}}) | (fresh_next & {10{!rule_equal}});
      end
    end
  end

  // Step the head state
  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= MODE_NORMAL;
      expected_set <= 1'b0;
      stale_count <= 2'd0;
      timer <= 16'd0;
      expired <= 1'b0;
      drain_count <= 4'd0;
      cfg_pending <= 1'b0;
      cfg_value <= 24'd0;
      e_write_done <= 1'b0;
    end else begin
      e_write_done <= 1'b0;
      if (load) begin
        stale_count <= 2'd3;
      end else if (stale) begin
        stale_count <= stale_count - 2'd1;
      end

      if (e_write) begin
        cfg_pending <= 1'b1;
        cfg_value <= e_value;
      end

      // Restart the wait a cycle after E changes, from the registered change
      if (changed || !expected_set) begin
        timer <= 16'd0;
      end else if (timer != 16'hffff) begin
        timer <= timer + 16'd1;
      end
      expired <= !expected_change && !changed && timer >= ((timeout < 16'd64) ? 16'd64 : timeout);

      if (mode == MODE_DRAIN || mode == MODE_CFG_DRAIN) begin
        if (drain_count != 4'd9) begin
          drain_count <= drain_count + 4'd1;
        end
      end else begin
        drain_count <= 4'd0;
      end

      case (mode)
        MODE_NORMAL, MODE_DRAIN: begin
          if (cfg_pending) begin
            mode <= MODE_CFG_DRAIN;
          end else if (rule_equal) begin
            mode <= MODE_NORMAL;
          end else if (rule_all_ahead) begin
            mode <= MODE_JUMP_QUAD;
          end else if (first_report) begin
            expected_set <= 1'b1;
          end else if (start_drain) begin
            mode <= MODE_DRAIN;
          end else if (mode == MODE_DRAIN && drain_done) begin
            // Choose again, since packets may have been queued or admitted during the drain
            if (short_target) begin
              mode <= MODE_JUMP_QUAD;
            end else begin
              mode <= MODE_NORMAL;
            end
          end
        end
        MODE_JUMP_QUAD: begin
          mode <= MODE_JUMP_PAIR;
        end
        MODE_JUMP_PAIR: begin
          mode <= MODE_JUMP_MIN;
        end
        MODE_JUMP_MIN: begin
          mode <= MODE_JUMP_ADD;
        end
        MODE_JUMP_ADD: begin
          mode <= MODE_JUMP_LOAD;
        end
        MODE_JUMP_LOAD: begin
          mode <= MODE_NORMAL;
        end
        MODE_CFG_DRAIN: begin
          if (cfg_drain_done) begin
            mode <= MODE_CFG_FLUSH;
          end
        end
        MODE_CFG_FLUSH: begin
          if (load_config) begin
            expected_set <= 1'b1;
            cfg_pending <= 1'b0;
            e_write_done <= 1'b1;
            mode <= MODE_NORMAL;
          end
        end
        default: begin
          mode <= MODE_NORMAL;
        end
      endcase
    end
  end

  assign order_cells = {1'b0, order_length} + 8'd1;
  assign e_now = expected;
  assign e_low = {follow[1], follow[0]};
  assign e_low_next = {follow_next[1], follow_next[0]};
  assign e_advance = rule_equal;
  assign e_set = expected_set;

  // Broadcast E to the partitions
  // Keep admission closed until a jump chosen at the end of a drain has landed
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_jump <= 1'b0;
    end else if (mode == MODE_DRAIN && !cfg_pending && !rule_equal && !rule_all_ahead && !first_report && drain_done
                 && short_target) begin
      drain_jump <= 1'b1;
    end else if (mode == MODE_JUMP_LOAD || mode == MODE_NORMAL) begin
      drain_jump <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_psn <= 24'd0;
      head_valid <= 1'b0;
    end else begin
      head_psn <= expected;
      head_valid <= expected_set && mode != MODE_DRAIN && mode != MODE_CFG_DRAIN && mode != MODE_CFG_FLUSH
                    && !drain_jump && !cfg_pending;
    end
  end

  // Queue released packets in order
  always_ff @(posedge clk) begin
    if (rst) begin
      rq_count <= 3'd0;
      rq_read <= 2'd0;
      rq_write <= 2'd0;
    end else begin
      if (release_pop) begin
        rq_write <= rq_write + 2'd1;
      end
      if (rq_pop) begin
        rq_read <= rq_read + 2'd1;
      end
      rq_count <= rq_count + {2'b00, release_pop} - {2'b00, rq_pop};
    end
  end

  // Write the free entry whenever a head equals E, so that the enables come from registers only
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (rq_write == 2'(i) && !rq_count[2] && equal != 4'd0) begin
        rq_plane_q[i] <= release_plane;
        rq_start_q[i] <= release_data[22:12];
        rq_length_q[i] <= release_data[11:0];
      end
    end
  end

  assign rq_valid = rq_count != 3'd0;
  assign rq_plane = rq_plane_q[rq_read];
  assign rq_start = rq_start_q[rq_read];
  assign rq_length = rq_length_q[rq_read];

  // Send late packets to spill or free them, a cycle after the pop
  always_ff @(posedge clk) begin
    if (rst) begin
      late_push <= 1'b0;
      order_valid <= 1'b0;
    end else begin
      late_push <= late_pop && !popped_mark && late_room;
      order_valid <= (late_pop || rule_equal) && !popped_mark;
    end
  end

  always_ff @(posedge clk) begin
    late_plane <= popped_plane;
    late_start <= popped[22:12];
    late_length <= popped[11:0];
    order_plane <= popped_plane;
    order_stream <= rule_equal ? STREAM_RELEASE : late_room ? STREAM_LATE : STREAM_FREE;
    order_length <= popped[11:5];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      evt_released <= 1'b0;
      evt_late_freed <= 1'b0;
      evt_marks_passed <= 1'b0;
    end else begin
      evt_released <= release_pop;
      evt_late_freed <= late_pop && !popped_mark && !late_room;
      evt_marks_passed <= rule_equal && popped_mark;
    end
  end

endmodule
