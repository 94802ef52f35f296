// Amur-RLB top-level testbench

`timescale 1ns / 1ps

module amur_rlb_tb #(
  parameter int N_BANKS = 8
);
  import rlb_tb_pkg::*;

  bench state;


  // DUT ports
  logic core_clk;
  logic core_rst_n;
  logic plane_clk [4];
  logic plane_rst_n [4];
  logic [127:0] plane_tdata [4];
  logic [15:0] plane_tkeep [4];
  logic plane_tlast [4];
  logic plane_tvalid [4];
  logic [511:0] rel_tdata;
  logic [63:0] rel_tkeep;
  logic rel_tlast;
  logic [0:0] rel_tuser;
  logic rel_tvalid;
  logic rel_tready;
  logic [255:0] spill_tdata;
  logic [31:0] spill_tkeep;
  logic spill_tlast;
  logic [2:0] spill_tid;
  logic [1:0] spill_tuser;
  logic spill_tvalid;
  logic spill_tready;
  logic scan_en;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  // Pass the bank count only in builds that define RLB_BENCH_BANKS, because the sign-off bench must leave the design's
  // parameters at their defaults
`ifdef RLB_BENCH_BANKS
  amur_rlb #(
    .N_BANKS (N_BANKS)
  ) dut (
`else
  amur_rlb dut (
`endif
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .plane0_clk    (plane_clk[0]),
    .plane0_rst_n  (plane_rst_n[0]),
    .plane0_tdata  (plane_tdata[0]),
    .plane0_tkeep  (plane_tkeep[0]),
    .plane0_tlast  (plane_tlast[0]),
    .plane0_tvalid (plane_tvalid[0]),
    .plane1_clk    (plane_clk[1]),
    .plane1_rst_n  (plane_rst_n[1]),
    .plane1_tdata  (plane_tdata[1]),
    .plane1_tkeep  (plane_tkeep[1]),
    .plane1_tlast  (plane_tlast[1]),
    .plane1_tvalid (plane_tvalid[1]),
    .plane2_clk    (plane_clk[2]),
    .plane2_rst_n  (plane_rst_n[2]),
    .plane2_tdata  (plane_tdata[2]),
    .plane2_tkeep  (plane_tkeep[2]),
    .plane2_tlast  (plane_tlast[2]),
    .plane2_tvalid (plane_tvalid[2]),
    .plane3_clk    (plane_clk[3]),
    .plane3_rst_n  (plane_rst_n[3]),
    .plane3_tdata  (plane_tdata[3]),
    .plane3_tkeep  (plane_tkeep[3]),
    .plane3_tlast  (plane_tlast[3]),
    .plane3_tvalid (plane_tvalid[3]),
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  bit judging;
  int next_psn;
  real watchdog_ns;
  real watchdog_end;
  // Stop a run that hangs
  // Each test of a run moves the deadline on by its own allowance.
  initial begin
    #1;
    wait (watchdog_end > 0);
    while ($realtime < watchdog_end)
      #(watchdog_end - $realtime);
    state.fail($sformatf("watchdog: %s still running after %0.0f ns", state.test_name, watchdog_ns));
    state.finish_run();
  end
  // Clocks
  // Place every edge from absolute time so the period stays exact on average
  task automatic run_core_clock();
    longint edge_count;
    edge_count = 0;
    forever begin
      edge_count++;
      #(edge_count * state.core_period / 2.0 - $realtime);
      core_clk = ~core_clk;
    end
  endtask

  task automatic run_plane_clock(int p);
    longint edge_count;
    edge_count = 0;
    #(state.plane_phase[p]);
    forever begin
      edge_count++;
      #(state.plane_phase[p] + edge_count * state.plane_period[p] / 2.0 - $realtime);
      plane_clk[p] = ~plane_clk[p];
    end
  endtask

  task automatic wait_queues();
    while (!state.queues_empty())
      @(posedge core_clk);
    repeat (4) @(posedge core_clk);
  endtask

  for (genvar p = 0; p < 4; p++) begin : g_plane
    always @(posedge plane_clk[p]) begin
      beat_t b;
      if (state.on_wire[p].valid && state.on_wire[p].frame_id >= 0)
        state.sample_beat(p, state.on_wire[p]);
      b = state.beats[p].size() != 0 ? state.beats[p].pop_front() : state.idle_beat();
      state.on_wire[p] = b;
      plane_tvalid[p] <= b.valid;
      plane_tlast[p] <= b.valid ? b.last : state.noise.next() % 2 == 1;
      plane_tdata[p] <= b.valid ? b.data : {state.noise.next(), state.noise.next(), state.noise.next(), state.noise.next()};
      plane_tkeep[p] <= b.valid ? b.keep : 16'(state.noise.next());
      if (b.action != 0)
        start_action(p, b.action, b.phase);
    end
  end
  // Resets
  real plane_low_since [4];
  real core_low_since;
  int core_release_edges;

  task automatic reset_begin(int p, int action);
    if (action == ACT_PLANE || action == ACT_BOTH) begin
      plane_rst_n[p] = 0;
      plane_low_since[p] = $realtime;
      state.plane_resets[p]++;
      state.mark_recent(p, action == ACT_PLANE);
      state.side_low[p] = 1;
    end
    if (action == ACT_CORE || action == ACT_BOTH) begin
      core_rst_n = 0;
      core_low_since = $realtime;
      state.core_reset_begin();
      for (int q = 0; q < 4; q++)
        state.side_low[q] = 1;
    end
  endtask

  // The plane side leaves reset 16 plane cycles after the later rise
  task automatic reset_end(int p, int action);
    if (action == ACT_PLANE || action == ACT_BOTH) begin
      plane_rst_n[p] = 1;
      if (state.trace_on)
        $display("TRACE CFG reset plane%0d %0.3f %0.3f", p, plane_low_since[p], $realtime);
    end
    if (action == ACT_CORE || action == ACT_BOTH) begin
      core_rst_n = 1;
      core_release_edges = 0;
      if (state.trace_on)
        $display("TRACE CFG reset core %0.3f %0.3f", core_low_since, $realtime);
    end
    for (int q = 0; q < 4; q++)
      if (state.side_low[q] && plane_rst_n[q] && core_rst_n && (q == p || action != ACT_PLANE)) begin
        state.side_low[q] = 0;
        state.accept_from[q] = $realtime + 16.0 * state.plane_period[q];
      end
  endtask

  // Hold a reset for its minimum length from a point inside the plane cycle
  task automatic start_action(int p, int action, real phase);
    fork
      begin
        #(phase * state.plane_period[p]);
        reset_begin(p, action);
        #(RESET_NS);
        reset_end(p, action);
      end
    join_none
  endtask

  int rel_ready_pct;
  int spill_ready_pct;
  // Host side: ready patterns
  always @(posedge core_clk) begin
    bit rel_next;
    bit spill_next;
    rel_next = rel_ready_pct >= 100 ? 1'b1 : rel_ready_pct <= 0 ? 1'b0 : state.noise.chance(rel_ready_pct);
    spill_next = spill_ready_pct >= 100 ? 1'b1 : spill_ready_pct <= 0 ? 1'b0 : state.noise.chance(spill_ready_pct);
    if (state.trace_on && rel_next != rel_tready)
      $display("TRACE CFG rel_tready %0.3f %0d", $realtime, rel_next);
    if (state.trace_on && spill_next != spill_tready)
      $display("TRACE CFG spill_tready %0.3f %0d", $realtime, spill_next);
    rel_tready <= rel_next;
    spill_tready <= spill_next;
  end
  task automatic cfg_wait(cfg_cmd c, int limit = 20000);
    int waited;
    waited = 0;
    while (!c.done && !c.lost && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!c.done && !c.lost)
      state.fail($sformatf("no response to configuration command tag %0d (address 0x%02h)", c.tag,
                     state.frames[c.frame_id].get_le(18, 2)));
  endtask

  task automatic cfg_send(cfg_cmd c);
    state.push_frame(c.plane, state.frames[c.frame_id]);
  endtask

  // Space commands so that at most one response waits at a time
  task automatic reg_read(int address, output bit [31:0] value);
    cfg_cmd c;
    c = state.cfg_make(0, 0, address, 32'h0);
    c.expect_status = 0;
    cfg_send(c);
    state.push_idle(0, 12);
    cfg_wait(c);
    value = c.value;
  endtask

  task automatic reg_check(int address, bit [31:0] expected, bit [31:0] mask, string name);
    bit [31:0] value;
    reg_read(address, value);
    if (((value ^ expected) & mask) != 0)
      state.fail($sformatf("%s reads 0x%08h, expected 0x%08h (mask 0x%08h)", name, value, expected, mask));
  endtask

  task automatic reg_write(int address, bit [31:0] value, int expect_status = 0);
    cfg_cmd c;
    c = state.cfg_make(0, 1, address, value);
    c.expect_status = expect_status;
    c.expect_mask = state.field_mask(address);
    c.expect_value = address == REG_EXPECT ? (value | 32'h8000_0000) : value;
    if (expect_status != 0)
      c.expect_mask = 0;
    if (address == REG_EXPECT && expect_status == 0) begin
      state.e_write_pending = 1;
      state.e_write_value = int'(value) & PSN_MASK;
    end
    cfg_send(c);
    state.push_idle(0, 12);
    cfg_wait(c, address == REG_EXPECT ? 60000 : 20000);
    if (c.done && c.status == 0)
      case (address)
        REG_CTRL: state.model_ctrl = value;
        REG_TIMEOUT: state.model_timeout = value;
        REG_SPILL_TIMEOUT: state.model_spill_timeout = value;
        REG_RESV_FIXED: state.model_resv_fixed = value;
        default: ;
      endcase
  endtask

  bit core_low_before;
  bit core_low_before_release;
  bit rel_offered;
  bit spill_offered;
  bit rel_hold;
  bit [511:0] rel_hold_data;
  bit [63:0] rel_hold_keep;
  bit rel_hold_last;
  bit rel_hold_user;
  bit spill_hold;
  bit [255:0] spill_hold_data;
  bit [31:0] spill_hold_keep;
  bit [2:0] spill_hold_tid;
  bit [1:0] spill_hold_user;
  bit spill_hold_last;
  always @(posedge core_clk) begin
    state.core_cycle++;
    if (judging) begin
      // Check the control outputs for 0 until each stream first offers a transfer after a core reset
      if (core_low_before || core_rst_n == 1) begin
        if (!rel_offered && rel_tvalid !== 1'b1 && {rel_tkeep, rel_tlast, rel_tuser} !== '0)
          state.fail($sformatf("rel_tkeep 0x%016h, rel_tlast %b, rel_tuser %b before the first release beat after a core reset",
                               rel_tkeep, rel_tlast, rel_tuser));
        if (!spill_offered && spill_tvalid !== 1'b1 && {spill_tkeep, spill_tlast, spill_tid, spill_tuser} !== '0)
          state.fail($sformatf("spill_tkeep 0x%08h, spill_tlast %b, spill_tid %0d, spill_tuser %b before the first spill transfer after a core reset",
                               spill_tkeep, spill_tlast, spill_tid, spill_tuser));
      end
      if (rel_tvalid === 1'b1)
        rel_offered = 1;
      if (spill_tvalid === 1'b1)
        spill_offered = 1;

      if (core_rst_n == 1 && core_release_edges < 4)
        core_release_edges++;
      if (core_rst_n == 0 || core_release_edges <= 4 && core_low_before_release) begin
        if ((core_low_before || core_rst_n == 1) && (rel_tvalid !== 1'b0 || spill_tvalid !== 1'b0))
          state.fail($sformatf("rel_tvalid %b, spill_tvalid %b while the core logic is in reset (%0d edges after core_rst_n rose)",
                               rel_tvalid, spill_tvalid, core_rst_n ? core_release_edges : 0));
        rel_hold = 0;
        spill_hold = 0;
        if (core_rst_n == 1 && core_release_edges == 4)
          core_low_before_release = 0;
      end else begin
        if ($isunknown({rel_tdata, rel_tkeep, rel_tlast, rel_tuser, rel_tvalid, spill_tdata, spill_tkeep,
                        spill_tlast, spill_tid, spill_tuser, spill_tvalid, scan_out}))
          state.fail("unknown value on an output after reset");
        // Release stream
        if (rel_hold && (rel_tvalid !== 1'b1 || rel_tdata != rel_hold_data || rel_tkeep != rel_hold_keep ||
                         rel_tlast != rel_hold_last || rel_tuser[0] != rel_hold_user))
          state.fail("release stream changed while rel_tvalid waited for rel_tready");
        if (rel_tvalid && rel_tready)
          state.take_release_beat(rel_tdata, rel_tkeep, rel_tlast, rel_tuser[0]);
        rel_hold = rel_tvalid && !rel_tready;
        rel_hold_data = rel_tdata;
        rel_hold_keep = rel_tkeep;
        rel_hold_last = rel_tlast;
        rel_hold_user = rel_tuser[0];
        // Spill stream
        if (spill_hold && (spill_tvalid !== 1'b1 || spill_tdata != spill_hold_data || spill_tkeep != spill_hold_keep ||
                           spill_tlast != spill_hold_last || spill_tid != spill_hold_tid ||
                           spill_tuser != spill_hold_user))
          state.fail("spill stream changed while spill_tvalid waited for spill_tready");
        if (spill_tready && state.spill_low_run > 0)
          state.last_low_run = state.spill_low_run;
        state.spill_low_run = spill_tready ? 0 : state.spill_low_run + 1;
        if (state.sp_active[4] && state.spill_low_run > state.sp_low_max[4])
          state.sp_low_max[4] = state.spill_low_run;
        if (spill_tvalid && spill_tready)
          state.take_spill_transfer(spill_tdata, spill_tkeep, spill_tlast, spill_tid, spill_tuser);
        spill_hold = spill_tvalid && !spill_tready;
        spill_hold_data = spill_tdata;
        spill_hold_keep = spill_tkeep;
        spill_hold_last = spill_tlast;
        spill_hold_tid = spill_tid;
        spill_hold_user = spill_tuser;
      end
    end
    // Take an edge at the very time of the fall as before the reset, since which of the two the design sees first is
    // a race of the simulator
    core_low_before = core_rst_n == 0 && $realtime > core_low_since;
    if (core_rst_n == 0) begin
      core_low_before_release = 1;
      rel_offered = 0;
      spill_offered = 0;
    end
  end
  task automatic settle(int quiet, int limit = 200000);
    longint start;
    start = state.core_cycle;
    wait_queues();
    while (!(state.core_cycle - state.last_activity >= quiet && state.streams_idle())) begin
      @(posedge core_clk);
      if (state.core_cycle - start > limit) begin
        state.fail($sformatf("traffic did not settle within %0d core cycles", limit));
        return;
      end
    end
  endtask

  // Read every counter back and hold it against the frames sent since the last core reset
  task automatic final_checks(string label);
    bit [31:0] admit [4];
    bit [31:0] spilled [4];
    bit [31:0] dropped [4];
    bit [31:0] bad [4];
    bit [31:0] released;
    bit [31:0] late_spilled;
    bit [31:0] late_freed;
    bit [31:0] spill_cut;
    bit [31:0] cfg_dropped;
    bit [31:0] marks;
    int good_data [4];
    int bad_all [4];
    int bad_typed [4];
    int hit [4];
    int sure [4];
    int none_plane [4];
    int bad_unseen [4];
    int spill_all [4];
    int spill_typed [4];
    int none_good;
    int cut_good;
    int bad_spilled;
    int cfg_other;
    int late_clean;
    int sum_bad_typed;
    int sum_hit;
    int sum_sure;
    int admit_sum;
    int drop_sum;
    int spill_unseen;
    int low;
    int high;
    settle(state.quiet_cycles());
    state.note($sformatf("%s: reading counters", label));
    for (int p = 0; p < 4; p++) begin
      reg_read(REG_ADMIT + 16 * p, admit[p]);
      reg_read(REG_SPILL + 16 * p, spilled[p]);
      reg_read(REG_DROP + 16 * p, dropped[p]);
      reg_read(REG_ERROR + 16 * p, bad[p]);
    end
    reg_read(REG_RELEASED, released);
    reg_read(REG_LATE_SPILLED, late_spilled);
    reg_read(REG_LATE_FREED, late_freed);
    reg_read(REG_SPILL_CUT, spill_cut);
    reg_read(REG_CFG_DROPPED, cfg_dropped);
    reg_read(REG_MARKS_PASSED, marks);

    none_good = 0;
    cut_good = 0;
    bad_spilled = 0;
    cfg_other = 0;
    late_clean = 0;
    for (int p = 0; p < 4; p++) begin
      good_data[p] = 0;
      bad_all[p] = 0;
      bad_typed[p] = 0;
      hit[p] = 0;
      sure[p] = 0;
      none_plane[p] = 0;
      bad_unseen[p] = 0;
      spill_all[p] = 0;
      spill_typed[p] = 0;
    end
    foreach (state.frames[i]) begin
      frame f;
      int p;
      f = state.frames[i];
      p = f.plane;
      if (!f.sampled || f.epoch != state.epoch)
        continue;
      if (f.outcome == OUT_SPILLING)
        state.fail($sformatf("%s: its spill never ended", f.describe()));
      if (f.blocked) begin
        if (f.outcome != OUT_NONE)
          state.fail($sformatf("%s left (outcome %0d), but %s", f.describe(), f.outcome, state.blocked_reason(f)));
        continue;
      end
      if (f.cut_sure) begin
        sure[p]++;
        if (f.outcome == OUT_RELEASED || f.outcome == OUT_SPILLED)
          state.fail($sformatf("%s left whole (outcome %0d), but a plane reset cut it", f.describe(), f.outcome));
        continue;
      end
      if (f.out_source >= 0 && f.out_source < 4 && f.outcome != OUT_RELEASED) begin
        spill_all[f.out_source]++;
        if (f.kind == TYPE_DATA)
          spill_typed[f.out_source]++;
      end
      if (f.affected) begin
        hit[p]++;
        continue;
      end
      if (f.good) begin
        if (f.kind == TYPE_DATA) begin
          good_data[p]++;
          if (f.outcome == OUT_NONE) begin
            none_good++;
            none_plane[p]++;
          end
          if (f.outcome == OUT_CUT)
            cut_good++;
          if (f.outcome == OUT_SPILLED && f.out_source < 4 && !f.out_late)
            late_clean++;
          if (f.expect_release && f.outcome != OUT_RELEASED)
            state.fail($sformatf("%s was not released (outcome %0d, source %0d)", f.describe(), f.outcome, f.out_source));
          if (f.expect_late && !(f.outcome == OUT_SPILLED && f.out_late))
            state.fail($sformatf("%s, sent behind E, did not leave whole on spill with the late bit (outcome %0d)",
                           f.describe(), f.outcome));
        end
        if (f.kind == TYPE_CONFIG && p != 0)
          cfg_other++;
      end else begin
        bad_all[p]++;
        if (f.kind == TYPE_DATA)
          bad_typed[p]++;
        if (f.outcome == OUT_BAD)
          bad_spilled++;
        if (f.kind == TYPE_DATA && f.outcome == OUT_NONE)
          bad_unseen[p]++;
      end
    end
    foreach (state.cfg_by_tag[tag]) begin
      cfg_cmd c;
      c = state.cfg_by_tag[tag];
      if (c.plane == 0 && !c.done && !c.lost && !c.may_drop && !c.must_drop && state.frames[c.frame_id].sampled &&
          !state.frames[c.frame_id].affected && !state.frames[c.frame_id].blocked)
        state.fail($sformatf("configuration command tag %0d got no response", tag));
    end

    sum_bad_typed = 0;
    sum_hit = 0;
    sum_sure = 0;
    admit_sum = 0;
    drop_sum = 0;
    for (int p = 0; p < 4; p++) begin
      sum_bad_typed += bad_typed[p];
      sum_hit += hit[p];
      sum_sure += sure[p];
      admit_sum += int'(admit[p][15:0]);
      drop_sum += int'(dropped[p][15:0]);
      if (int'(bad[p][15:0]) < bad_all[p] + sure[p] || int'(bad[p][15:0]) > bad_all[p] + sure[p] + hit[p])
        state.fail($sformatf("ERROR%0d is %0d, bad frames sent %0d, cut by a plane reset after crossing %0d, %0d more may be cut",
                       p, bad[p][15:0], bad_all[p], sure[p], hit[p]));
      if (int'(spilled[p][15:0]) < spill_typed[p] || int'(spilled[p][15:0]) > spill_all[p] + none_plane[p] + bad_unseen[p] + hit[p])
        state.fail($sformatf("SPILL%0d is %0d, packets seen on spill source %0d: %0d", p, spilled[p][15:0], p,
                       spill_typed[p]));
      low = good_data[p] + sure[p];
      high = good_data[p] + sure[p] + bad_typed[p] + hit[p];
      if (int'(admit[p][15:0] + spilled[p][15:0] + dropped[p][15:0]) < low ||
          int'(admit[p][15:0] + spilled[p][15:0] + dropped[p][15:0]) > high)
        state.fail($sformatf("ADMIT%0d + SPILL%0d + DROP%0d = %0d, good data frames %0d (at most %0d with bad ones)", p, p,
                       p, admit[p][15:0] + spilled[p][15:0] + dropped[p][15:0], low, high));
    end
    if (released[15:0] != 16'(state.epoch_released))
      state.fail($sformatf("RELEASED is %0d, packets released %0d", released[15:0], state.epoch_released));
    if (late_spilled[15:0] != 16'(state.epoch_late_spilled))
      state.fail($sformatf("LATE_SPILLED is %0d, late packets seen on spill %0d", late_spilled[15:0], state.epoch_late_spilled));
    low = state.epoch_released + state.epoch_late_spilled + int'(late_freed[15:0]);
    if (admit_sum < low || admit_sum > low + sum_bad_typed + sum_hit + sum_sure)
      state.fail($sformatf("ADMIT total %0d, released + late + LATE_FREED = %0d", admit_sum, low));
    // Allow the packets that a partition sent to spill and that left no transfer
    // A plane source drops a packet whose first cell finds no room whole, and only SPILLp counts it.
    spill_unseen = 0;
    for (int p = 0; p < 4; p++)
      if (int'(spilled[p][15:0]) > spill_typed[p])
        spill_unseen += int'(spilled[p][15:0]) - spill_typed[p];
    if (drop_sum + int'(late_freed[15:0]) + int'(spill_cut[15:0]) + spill_unseen < none_good + cut_good ||
        drop_sum + int'(late_freed[15:0]) > none_good + sum_bad_typed + sum_hit + sum_sure)
      state.fail($sformatf("%0d good data frames never left and %0d were cut, but DROP total %0d + LATE_FREED %0d + SPILL_CUT %0d + spilled without a transfer %0d = %0d",
                     none_good, cut_good, drop_sum, late_freed[15:0], spill_cut[15:0], spill_unseen,
                     drop_sum + int'(late_freed[15:0]) + int'(spill_cut[15:0]) + spill_unseen));
    if (int'(spill_cut[15:0]) < cut_good || int'(spill_cut[15:0]) > cut_good + none_good + bad_spilled + sum_hit + sum_sure)
      state.fail($sformatf("SPILL_CUT is %0d, good packets seen cut %0d", spill_cut[15:0], cut_good));
    if (int'(cfg_dropped[15:0]) != cfg_other + state.cfg_overflow_drops)
      state.fail($sformatf("CFG_DROPPED is %0d, expected %0d", cfg_dropped[15:0], cfg_other + state.cfg_overflow_drops));
    if (int'(marks[15:0]) > late_clean + cut_good + none_good + sum_hit + sum_sure)
      state.fail($sformatf("MARKS_PASSED is %0d, above the %0d packets that could leave a mark", marks[15:0],
                     late_clean + cut_good + none_good));
    state.note($sformatf("%s: released %0d, late spilled %0d, late freed %0d, dropped %0d, cut %0d, never left %0d",
                   label, state.epoch_released, state.epoch_late_spilled, late_freed[15:0], drop_sum, spill_cut[15:0],
                   none_good));
  endtask

  // Expected offsets and reservations of the last complete marker round
  // The round's own targets are kept in round_estimate. With CTRL[4] set, RESV_NOW must hold RESV_FIXED instead.
  bit [31:0] round_estimate;

  task automatic check_marker_round(int marker_id, int ids [4], bit [3:0] enabled);
    bit [31:0] value;
    real first;
    int offset [4];
    int expected [4];
    int weight [4];
    int total;
    int latest;
    bit [31:0] want;
    reg_check(REG_MARKER, 32'h8000_0000 | marker_id, 32'h8000_00FF, "MARKER");
    first = 1.0e12;
    for (int p = 0; p < 4; p++)
      if (enabled[p] && state.frames[ids[p]].t_last < first)
        first = state.frames[ids[p]].t_last;
    latest = 0;
    for (int p = 0; p < 4; p++)
      if (enabled[p]) begin
        reg_read(REG_OFFSET + 4 * p, value);
        offset[p] = int'(value[15:0]);
        expected[p] = int'((state.frames[ids[p]].t_last - first) / state.core_period);
        if (offset[p] < expected[p] - 4 || offset[p] > expected[p] + 4)
          state.fail($sformatf("OFFSET%0d is %0d core cycles, marker arrivals give %0d", p, offset[p], expected[p]));
        if (offset[p] > latest)
          latest = offset[p];
      end
    total = 0;
    for (int p = 0; p < 4; p++)
      if (enabled[p]) begin
        weight[p] = (latest - offset[p] > 4095 ? 4095 : latest - offset[p]) + 128;
        total += weight[p];
      end
    want = 0;
    for (int p = 0; p < 4; p++)
      want[8*p +: 7] = !enabled[p] ? 7'd10 : total == 0 ? 7'd16 : 7'(10 + 24 * weight[p] / total);
    round_estimate = want;
    repeat (400) @(posedge core_clk);
    if (state.model_ctrl[4]) begin
      reg_check(REG_RESV_NOW, state.model_resv_fixed, 32'h7F7F_7F7F, "RESV_NOW after a marker round under CTRL[4]");
      state.note($sformatf("marker round %0d: offsets %0d %0d %0d %0d, reservations 0x%08h (fixed, estimate 0x%08h)",
                     marker_id, offset[0], offset[1], offset[2], offset[3], state.model_resv_fixed, want));
    end else begin
      reg_check(REG_RESV_NOW, want, 32'h7F7F_7F7F, "RESV_NOW after the marker round");
      state.note($sformatf("marker round %0d: offsets %0d %0d %0d %0d, reservations 0x%08h", marker_id, offset[0],
                     offset[1], offset[2], offset[3], want));
    end
  endtask

  task automatic start_traffic_base(int psn);
    reg_write(REG_EXPECT, 32'(psn));
  endtask

  // Tests

  // Partition behaviour that no port shows, and so no test covers:
  // admission discards a cell that is neither a packet's first nor inside a
  // packet, which only a packer leaving reset with a cell or an overflowed
  // input FIFO could make. The second of two descriptors waiting in a
  // partition ends at most seven cells behind the first one's last cell, so
  // bit 8 of its length field is 0, and a later send target for it delays it
  // only until a last cell already queued has left. A push register that
  // left a core reset valid would send one idle cell, which changes only
  // cell_data while cell_kind is idle, before any plane can deliver a beat. A
  // plane cut released one core edge early finds the FIFO empty and its
  // write side still in reset, and the plane side's count, not the
  // acknowledgment, sets RESET_END.

  // Four planes at line rate with skewed latencies; measures the release rate
  task automatic test_workload();
    int latest;
    int ids [4];
    int gap;
    int segment [4];
    longint bytes;
    real gbps;
    string arrangement;
    next_psn = (1 << 24) - 150;
    reg_write(REG_TIMEOUT, 4000);
    start_traffic_base(next_psn);
    // Place the planes from the bench's own generator. A random start reseeds
    // $urandom, and the workload must not change with it.
    state.latency_beats[2] = 0;
    state.latency_beats[1] = state.ns_to_beats(1000.0);
    state.latency_beats[0] = state.ns_to_beats(state.rng.fraction() * 1000.0);
    state.latency_beats[3] = state.ns_to_beats(state.rng.fraction() * 1000.0);

    // Take another arrangement from +latencies=L0,L1,L2,L3 (plane cycles), with the seed's packets
    if ($value$plusargs("latencies=%s", arrangement))
      if ($sscanf(arrangement, "%d,%d,%d,%d", state.latency_beats[0], state.latency_beats[1], state.latency_beats[2],
                  state.latency_beats[3]) != 4)
        state.fail($sformatf("+latencies=%s is not four plane-cycle counts", arrangement));
    latest = 0;
    for (int p = 0; p < 4; p++)
      if (state.latency_beats[p] > state.latency_beats[latest])
        latest = p;
    state.note($sformatf("latencies %0d %0d %0d %0d plane cycles", state.latency_beats[0], state.latency_beats[1], state.latency_beats[2],
                   state.latency_beats[3]));

    // Markers at one sender time, then data once the reservations follow them
    gap = state.ns_to_beats(1300.0);
    segment[0] = gap;
    segment[1] = gap + state.ns_to_beats(700.0);
    segment[2] = segment[1] + state.ns_to_beats(7000.0);
    segment[3] = segment[2] + state.ns_to_beats(300.0);
    for (int p = 0; p < 4; p++) begin
      slot_t s;
      s = state.blank_slot(p, state.latency_beats[p], 32);
      s.kind = TYPE_MARKER;
      s.marker_id = 1;
      s.psn = 0;
      s.mark = 10 + p;
      state.slots.push_back(s);
      state.fill_exact(p, state.latency_beats[p] + segment[0], state.latency_beats[p] + segment[1], p == latest, 1);
      state.fill_exact(p, state.latency_beats[p] + segment[1], state.latency_beats[p] + segment[2], p == latest, 2);
      state.fill_exact(p, state.latency_beats[p] + segment[2], state.latency_beats[p] + segment[3], 0, -1);
    end
    next_psn = state.assign_psns(next_psn);
    state.emit_plan();
    state.note("streaming four planes at line rate");
    wait_queues();
    settle(500);
    gbps = state.measure_gbps(1, 2, bytes);
    state.note($sformatf("steady window: %0d bytes between the two sender alignment points", bytes));
    $display("FIGURE release_gbps %0.2f", gbps);
    if (gbps < 396.0)
      state.fail($sformatf("release rate %0.2f Gb/s is below 396 Gb/s", gbps));
    foreach (ids[p])
      ids[p] = state.marked_frame[10 + p];
    check_marker_round(1, ids, 4'hF);
    final_checks("workload");
    for (int p = 0; p < 4; p++)
      foreach (state.plane_frames[p][k])
        if (state.frames[state.plane_frames[p][k]].out_source >= 0 && state.frames[state.plane_frames[p][k]].outcome != OUT_RELEASED)
          state.fail($sformatf("%s left on spill in the workload", state.frames[state.plane_frames[p][k]].describe()));
  endtask

  // Equal latencies, 256 B packets at line rate
  task automatic test_equal256();
    longint bytes;
    real gbps;
    int count;
    next_psn = state.rng.range(0, PSN_MASK);
    start_traffic_base(next_psn);
    foreach (state.latency_beats[p])
      state.latency_beats[p] = 0;
    count = 240;
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < count; k++) begin
        slot_t s;
        s = state.blank_slot(p, 16 * k, 256);
        s.expect_release = 1;
        if (p == 3 && k == 40)
          s.mark = 1;
        if (p == 3 && k == count - 10)
          s.mark = 2;
        state.slots.push_back(s);
      end
    next_psn = state.assign_psns(next_psn);
    state.emit_plan();
    state.note("streaming 256 B packets on four planes");
    settle(500);
    gbps = state.measure_gbps(1, 2, bytes);
    state.note($sformatf("equal256 release rate %0.2f Gb/s over %0d bytes", gbps, bytes));
    if (gbps < 396.0)
      state.fail($sformatf("equal256 release rate %0.2f Gb/s is below 396 Gb/s", gbps));

    // Queue 240 descriptors on plane 0 behind a missing PSN. Its queue of 256
    // keeps at least 4 entries free, so every packet is admitted and released.
    // The 32 B packets come at the packet rate of 128 B ones at line rate.
    reg_write(REG_TIMEOUT, 8000);
    begin
      int missing;
      missing = next_psn;
      for (int k = 0; k < 240; k++)
        state.plan_data(0, 8 * k, 32, 1, psn_add(missing, 1 + k));
      state.plan_data(1, 1940, 256, 1, missing);
      next_psn = psn_add(missing, 241);
    end
    state.emit_plan();
    state.note("240 descriptors wait in the queue of plane 0");
    final_checks("equal256");
  endtask

  // Short packets back to back at line rate, on each plane alone and then on
  // all four. A 20 to 32 B packet arrives every two plane cycles and a 33 to
  // 48 B one every three, so a plane must admit it while the descriptors of
  // the packets before it still wait for their last cells.
  task automatic test_short();
    int first [4];
    int released;
    int spilled;
    int dropped;
    next_psn = state.rng.range(0, PSN_MASK);
    start_traffic_base(next_psn);
    foreach (state.latency_beats[p])
      state.latency_beats[p] = 0;

    // Each plane alone, with its reservation nearly empty: one-cell packets of 20 to 32 B every two beats, then
    // two-cell packets of 33 to 48 B every three
    for (int step = 2; step <= 3; step++)
    for (int p = 0; p < 4; p++) begin
      bit [31:0] admit_old;
      bit [31:0] admit_new;
      bit [31:0] spill_old;
      bit [31:0] spill_new;
      bit [31:0] drop_old;
      bit [31:0] drop_new;
      int count;
      reg_read(REG_ADMIT + 16 * p, admit_old);
      reg_read(REG_SPILL + 16 * p, spill_old);
      reg_read(REG_DROP + 16 * p, drop_old);
      count = 0;
      for (int position = 0; position < 120 * step; position += step) begin
        state.plan_data(p, position, step == 2 ? state.rng.range(20, 32) : state.rng.range(33, 48), 1);
        count++;
      end
      next_psn = state.assign_psns(next_psn);
      state.emit_plan();
      state.note($sformatf("%0d packets of %s B back to back on plane %0d alone", count, step == 2 ? "20 to 32" : "33 to 48", p));
      settle(300);
      reg_read(REG_ADMIT + 16 * p, admit_new);
      reg_read(REG_SPILL + 16 * p, spill_new);
      reg_read(REG_DROP + 16 * p, drop_new);
      state.note($sformatf("plane %0d alone: ADMIT%0d +%0d, SPILL%0d +%0d, DROP%0d +%0d", p, p,
                           16'(admit_new - admit_old), p, 16'(spill_new - spill_old), p, 16'(drop_new - drop_old)));
      if (16'(admit_new - admit_old) != 16'(count) || spill_new[15:0] != spill_old[15:0] ||
          drop_new[15:0] != drop_old[15:0])
        state.fail($sformatf("plane %0d alone admitted %0d of %0d packets of %s B, spilled %0d, dropped %0d", p,
                             16'(admit_new - admit_old), count, step == 2 ? "20 to 32" : "33 to 48",
                             16'(spill_new - spill_old), 16'(drop_new - drop_old)));
    end

    // All four planes: 33 to 48 B, then 20 to 128 B
    for (int p = 0; p < 4; p++) begin
      int position;
      state.latency_beats[p] = state.rng.range(0, 3);
      first[p] = state.plane_frames[p].size();
      for (position = state.latency_beats[p]; position < state.latency_beats[p] + 780; position += 3)
        state.plan_data(p, position, state.rng.range(33, 48), 0);
      void'(state.fill_random(p, position, position + 1560, 20, 128, 100, 0));
    end
    next_psn = state.assign_psns(next_psn);
    state.emit_plan();
    state.note("short packets back to back on all four planes");
    final_checks("short");

    // Report where the packets of all four planes went
    released = 0;
    spilled = 0;
    dropped = 0;
    for (int p = 0; p < 4; p++)
      for (int k = first[p]; k < state.plane_frames[p].size(); k++) begin
        frame f;
        f = state.frames[state.plane_frames[p][k]];
        if (f.kind != TYPE_DATA)
          continue;
        released += f.outcome == OUT_RELEASED;
        spilled += f.outcome == OUT_SPILLED;
        dropped += f.outcome == OUT_NONE;
      end
    state.note($sformatf("all four planes: %0d packets released, %0d spilled, %0d dropped", released, spilled, dropped));
  endtask

  // Around a reset held from beat flag: a 32 B packet that starts one cycle
  // before RESET_END must be dropped, and one that starts at RESET_END must
  // be taken. The reset rises 16 cycles and a fraction after the flag beat
  // is driven, so RESET_END is the beat driven 32 cycles after it.
  task automatic plan_reset_access(int p, int flag, inout int position, input int length, input int psn = -1,
                                   input bit to_release = 1);
    int reset_end_beat;
    reset_end_beat = flag + 32;
    if (position <= reset_end_beat - 2) begin
      slot_t s;
      s = state.blank_slot(p, reset_end_beat - 2, 32);
      s.psn = psn_add(next_psn, -3000 - p);
      state.slots.push_back(s);
    end
    if (position < reset_end_beat)
      position = reset_end_beat;
    if (length > 0) begin
      slot_t s;
      s = state.blank_slot(p, position, length);
      s.expect_release = to_release;
      s.psn = psn;
      if (psn >= 0)
        s.expect_ahead = !to_release;
      s.mark = 60 + p;
      state.slots.push_back(s);
      position += state.beats_for(length);
    end
  endtask

  // Plane resets alone, at minimum length, with an access in the first cycle after each
  task automatic test_plane_reset();
    int repeats;
    reg_write(REG_TIMEOUT, 512);
    next_psn = state.rng.range(0, PSN_MASK);
    start_traffic_base(next_psn);
    repeats = 8;
    for (int p = 0; p < 4; p++)
      state.latency_beats[p] = state.rng.range(0, 16);
    for (int p = 0; p < 4; p++) begin
      int position;
      int rep;
      position = state.latency_beats[p];
      rep = 0;
      while (rep < repeats || position < state.latency_beats[p] + 240 * repeats + 200) begin
        int length;
        int count;
        position += state.rng.range(0, 10);
        length = state.rng.range(64, 1024);
        count = state.beats_for(length);
        if (rep < repeats && position >= state.latency_beats[p] + 60 + 240 * rep + 60 * p) begin
          int variant;
          int flag;
          slot_t s;
          variant = (rep + p) % 3;
          s = state.blank_slot(p, position, length);
          if (variant == 0) begin
            // Reset inside a packet that ends before the reset does
            if (count < 2) begin
              length = 64;
              count = 4;
              s.length = 64;
            end
            flag = position + count - 1 - state.rng.range(0, count - 2 < 15 ? count - 2 : 15);
            state.slots.push_back(s);
            position += count;
          end else if (variant == 1) begin
            // Reset a few cycles after a packet's last beat, while it crosses the FIFO
            flag = position + count - 1 + (rep / 3 + p) % 8;
            state.slots.push_back(s);
            position += count;
          end else begin
            // Packet runs past the reset; its later beats are headers of fake packets
            length = state.rng.range(600, 1024);
            count = state.beats_for(length);
            s.length = length;
            flag = position + state.rng.range(1, count - 18);
            s.forge_from = flag - position + 1;
            state.slots.push_back(s);
            position += count;
          end
          state.plan_action(p, flag, ACT_PLANE, 0.05 + 0.85 * state.rng.fraction());
          plan_reset_access(p, flag, position, state.rng.range(64, 512));
          rep++;
        end else begin
          state.plan_data(p, position, length, 1);
          position += count;
        end
      end
    end
    next_psn = state.assign_psns(next_psn);
    state.emit_plan();
    state.note("plane resets in mid-traffic");
    final_checks("plane_reset");
    for (int p = 0; p < 4; p++)
      if (state.plane_resets[p] != repeats)
        state.fail($sformatf("plane %0d was reset %0d times, planned %0d", p, state.plane_resets[p], repeats));

    // Reset each plane while it is idle. No packet is cut, so ERROR must not move.
    for (int p = 0; p < 4; p++) begin
      bit [31:0] count_old;
      bit [31:0] count_new;
      reg_read(REG_ERROR + 16 * p, count_old);
      state.plan_action(p, 40, ACT_PLANE, 0.05 + 0.9 * state.rng.fraction());
      state.emit_plan();
      wait_queues();
      repeat (100) @(posedge core_clk);
      reg_read(REG_ERROR + 16 * p, count_new);
      state.note($sformatf("plane %0d reset while idle: ERROR%0d %0d, then %0d", p, p, count_old[15:0], count_new[15:0]));
      if (count_new[15:0] != count_old[15:0])
        state.fail($sformatf("ERROR%0d moved from %0d to %0d over a reset of the idle plane", p, count_old[15:0], count_new[15:0]));
    end
  endtask

  // Core reset alone and with plane resets, then the first report sets E
  task automatic test_core_reset();
    for (int rep = 0; rep < 4; rep++) begin
      int flag;
      int first;
      int access;
      int first_plane;
      frame f;
      cfg_cmd c;
      bit [31:0] value;
      reg_write(REG_TIMEOUT, 256);
      next_psn = state.rng.range(0, PSN_MASK);
      start_traffic_base(next_psn);
      rel_ready_pct = 70;
      spill_ready_pct = 80;

      // Traffic that the reset cuts at a random point
      flag = state.rng.range(300, 560);
      for (int p = 0; p < 4; p++) begin
        state.latency_beats[p] = state.rng.range(0, 30);
        void'(state.fill_random(p, state.latency_beats[p], flag + 8, 64, 2048, 80, 0));
      end
      next_psn = state.assign_psns(next_psn);
      state.plan_action(0, flag, rep < 2 ? ACT_CORE : ACT_BOTH, 0.05 + 0.2 * state.rng.fraction());
      if (rep == 3)
        for (int p = 1; p < 4; p++) begin
          state.plan_action(p, flag + 1, ACT_PLANE, 0.6 + 0.3 * state.rng.fraction());
          c = state.cfg_make(p, 0, REG_ID, 0);
          state.plan_existing(p, flag + 17, c.frame_id);
        end
      first = next_psn ^ 24'h5A_5A5A;
      access = flag + 8;
      plan_reset_access(0, flag, access, 0);
      if (rep == 0) begin
        c = state.cfg_make(0, 0, REG_EXPECT, 0);
        c.expect_status = 0;
        c.expect_mask = 32'h8000_0000;
        c.expect_value = 0;
        state.plan_existing(0, access, c.frame_id);
        access += 3;
      end
      // Plane 3 brings the first packet after the second reset. Its beats
      // start 16 beats late because plane 0 may still hold idle beats.
      first_plane = rep == 1 ? 3 : 0;
      begin
        slot_t s;
        s = state.blank_slot(first_plane, first_plane == 0 ? access : access + 16, state.rng.range(64, 700));
        // A packet of one cell is judged ahead at that cell alone, so the third reset takes one
        if (rep == 2)
          s.length = 24;
        s.psn = first;
        s.expect_ahead = 1;
        s.mark = 20;
        state.slots.push_back(s);
      end
      state.emit_plan();
      state.note($sformatf("core reset %0d (%s) in mid-traffic", rep, rep < 2 ? "alone" : "with plane resets"));
      wait_queues();
      rel_ready_pct = 100;
      spill_ready_pct = 100;
      if (rep == 0)
        cfg_wait(c);
      repeat (200) @(posedge core_clk);
      f = state.frames[state.marked_frame[20]];
      reg_check(REG_EXPECT, 32'h8000_0000 | first, 32'h80FF_FFFF, "EXPECT after the first report");
      if (!(f.outcome == OUT_SPILLED && f.out_source == first_plane && !f.out_late))
        state.fail($sformatf("%s, the first packet after the core reset, did not leave whole on spill (outcome %0d)",
                       f.describe(), f.outcome));
      if (rep == 0) begin
        reg_check(REG_ID, ID_VALUE, '1, "ID");
        reg_check(REG_CTRL, 32'h0000_000F, 32'h0000_001F, "CTRL after core reset");
        reg_check(REG_TIMEOUT, 2048, 32'h0000_FFFF, "TIMEOUT after core reset");
        reg_check(REG_SPILL_TIMEOUT, 256, 32'h0000_FFFF, "SPILL_TIMEOUT after core reset");
        reg_check(REG_RESV_FIXED, 32'h1010_1010, 32'h7F7F_7F7F, "RESV_FIXED after core reset");
        reg_check(REG_RESV_NOW, 32'h1010_1010, 32'h7F7F_7F7F, "RESV_NOW after core reset");
        reg_check(REG_MARKER, 0, 32'h8000_0000, "MARKER after core reset");
      end

      // Traffic after the reset resumes in order. E waits on the spilled
      // first packet, so rule 4 has timed out and is restarted by a write.
      next_psn = psn_add(first, 1);
      start_traffic_base(next_psn);
      for (int p = 0; p < 4; p++)
        void'(state.fill_random(p, 0, 300, 64, 1024, 70, 1));
      next_psn = state.assign_psns(next_psn);
      state.emit_plan();
      final_checks($sformatf("core_reset %0d", rep));
    end
    if (state.core_resets != 4)
      state.fail($sformatf("%0d core resets took place, planned 4", state.core_resets));
  endtask

  // Bad packets, admitted and spilled, and the packets after them
  task automatic test_errors();
    int base;
    int plane;
    reg_write(REG_TIMEOUT, 512);
    next_psn = state.rng.range(0, PSN_MASK);
    start_traffic_base(next_psn);
    base = next_psn;

    // Admitted: every fault on the next expected PSN, then the good packet
    for (int fault = 1; fault < FAULT_COUNT; fault++) begin
      slot_t s;
      plane = fault % 4;
      s = state.blank_slot(plane, 0, fault % 2 == 0 ? 4096 : state.rng.range(40, 2100));
      s.fault = fault;
      s.psn = next_psn;
      if (fault == FAULT_RUNT_ARRIVED || fault == FAULT_OVER_ARRIVED)
        s.length = 256;
      state.slots.push_back(s);
      state.plan_data(plane, 260, state.rng.range(1000, 4096), 1, next_psn);
      state.plan_data(plane, 520, state.rng.range(20, 300), 1, psn_add(next_psn, 1));
      next_psn = psn_add(next_psn, 2);
      state.emit_plan();
      wait_queues();
      repeat (100) @(posedge core_clk);
    end
    state.note("admitted bad packets done");

    // A gap inside a packet ends it; the rest is dropped up to its tlast
    begin
      frame first;
      frame rest;
      int length;
      length = 1500;
      first = state.new_frame(2);
      first.build(TYPE_DATA, length, next_psn, 0, state.rng);
      rest = state.new_frame(2);
      rest.data = new[length - 640];
      foreach (rest.data[i])
        rest.data[i] = first.data[640 + i];
      first.data = new[640] (first.data);
      first.gap_end = 1;
      first.default_keep();
      first.classify();
      rest.default_keep();
      rest.classify();
      rest.blocked = 1;
      rest.dropped_by_gap_rule = 1;
      state.push_frame(2, first);
      state.push_idle(2, 1);
      state.push_frame(2, rest);
      state.push_idle(2, 20);
      state.plan_data(2, 0, 700, 1, next_psn);
      next_psn = psn_add(next_psn, 1);
      state.emit_plan();
      wait_queues();
    end

    // Spilled: the same faults behind E, then ahead of the window
    for (int fault = 1; fault < FAULT_COUNT; fault++) begin
      slot_t s;
      plane = (fault + 1) % 4;
      s = state.blank_slot(plane, 0, fault % 2 == 1 ? 4096 : state.rng.range(40, 2100));
      s.fault = fault;
      s.psn = psn_add(base, fault % 8);
      if (fault == FAULT_RUNT_ARRIVED || fault == FAULT_OVER_ARRIVED)
        s.length = 256;
      state.slots.push_back(s);
      s = state.blank_slot(plane, 400, 1024);
      s.fault = fault;
      s.psn = psn_add(next_psn, 2000 + fault);
      if (fault == FAULT_RUNT_ARRIVED || fault == FAULT_OVER_ARRIVED)
        s.length = 256;
      state.slots.push_back(s);
      s = state.blank_slot(plane, 800, state.rng.range(20, 1500));
      s.psn = psn_add(base, 10);
      s.expect_late = 1;
      state.slots.push_back(s);
      state.emit_plan();
      wait_queues();
      repeat (100) @(posedge core_clk);
    end
    repeat (1200) @(posedge core_clk);
    state.note("spilled bad packets done");

    // E must not have moved to a bad packet's PSN: the next PSNs still release
    for (int p = 0; p < 4; p++)
      void'(state.fill_random(p, 0, 400, 20, 4096, 90, 1));
    next_psn = state.assign_psns(next_psn);
    state.emit_plan();

    // A corrupted header among packets spilled in the window for lack of room
    wait_queues();
    settle(300);
    rel_ready_pct = 0;
    for (int p = 0; p < 4; p++)
      void'(state.fill_random(p, 0, 1500, 1024, 2048, 100, 0));
    next_psn = state.assign_psns(next_psn);
    begin
      slot_t s;
      s = state.blank_slot(1, 1600, 2048);
      s.psn = psn_add(next_psn, 3);
      s.fault = FAULT_PSN_CORRUPT;
      state.slots.push_back(s);
      state.plan_data(1, 1800, 512, 0, next_psn);
      state.plan_data(2, 1800, 512, 0, psn_add(next_psn, 1));
      state.plan_data(3, 1800, 512, 0, psn_add(next_psn, 2));
      state.plan_data(0, 1800, 512, 0, psn_add(next_psn, 3));
      next_psn = psn_add(next_psn, 4);
    end
    state.emit_plan();
    wait_queues();
    repeat (300) @(posedge core_clk);
    rel_ready_pct = 100;

    // Let the buffer drain, and restart E so that rule 4 has not timed out
    settle(300);
    start_traffic_base(next_psn);
    for (int p = 0; p < 4; p++)
      void'(state.fill_random(p, 0, 200, 64, 512, 80, 1));
    next_psn = state.assign_psns(next_psn);
    state.emit_plan();
    final_checks("errors");
  endtask

  // Spill under host stalls, late packets and the spill timeout
  task automatic test_spill();
    int dup;
    frame f;
    int id;
    reg_write(REG_TIMEOUT, 256);
    reg_write(REG_SPILL_TIMEOUT, 100);
    next_psn = state.rng.range(0, PSN_MASK);
    start_traffic_base(next_psn);

    // Release stalled while four planes run at line rate; then spill stalled too
    rel_ready_pct = 0;
    spill_ready_pct = 100;
    for (int p = 0; p < 4; p++) begin
      state.latency_beats[p] = state.rng.range(0, 100);
      void'(state.fill_random(p, state.latency_beats[p], state.latency_beats[p] + 2800, 256, 4096, 100, 0));
    end
    next_psn = state.assign_psns(next_psn);
    state.emit_plan();
    state.note("release stalled, planes at line rate");
    while (state.beats[0].size() > 800)
      @(posedge core_clk);
    spill_ready_pct = 0;
    state.note("spill stalled as well");
    wait_queues();
    repeat (300) @(posedge core_clk);
    spill_ready_pct = 60;
    rel_ready_pct = 100;
    settle(state.quiet_cycles());
    spill_ready_pct = 100;
    state.note("stalls released");

    // Late packets from the planes, one and then two at a time
    for (int p = 0; p < 4; p++) begin
      slot_t s;
      s = state.blank_slot(p, 0, 1024);
      s.psn = psn_add(next_psn, -300 - p);
      s.expect_late = 1;
      state.slots.push_back(s);
      state.emit_plan();
      wait_queues();
      repeat (60) @(posedge core_clk);
    end
    for (int p = 0; p < 4; p += 2) begin
      slot_t s;
      s = state.blank_slot(p, 0, 1024);
      s.psn = psn_add(next_psn, -310 - p);
      s.expect_late = 1;
      state.slots.push_back(s);
      s = state.blank_slot(p + 1, 0, 1024);
      s.psn = psn_add(next_psn, -320 - p);
      s.expect_late = 1;
      state.slots.push_back(s);
      state.emit_plan();
      wait_queues();
      repeat (60) @(posedge core_clk);
    end
    state.note("late packets from the planes done");

    // Move E to a known value. TIMEOUT is raised first because the packet
    // equal to E comes 400 plane cycles after the two copies, and the first
    // round's read back takes a few microseconds. Rule 4 would otherwise jump
    // to the copies.
    settle(state.quiet_cycles());
    reg_write(REG_TIMEOUT, 20000);
    next_psn = psn_add(next_psn, 600);
    start_traffic_base(next_psn);

    // Two copies of one PSN: the lower plane releases, the other is read back late
    for (int round = 0; round < 2; round++) begin
      slot_t s;
      s = state.blank_slot(0, 0, 2048);
      s.psn = psn_add(next_psn, 1);
      s.expect_release = 1;
      state.slots.push_back(s);
      s = state.blank_slot(1, 0, round == 0 ? 2048 : 4096);
      s.psn = psn_add(next_psn, 1);
      s.mark = 30 + round;
      state.slots.push_back(s);
      state.plan_data(2, 400, 256, 1, next_psn);
      state.plan_data(2, 500, 256, 1, psn_add(next_psn, 2));
      next_psn = psn_add(next_psn, 3);
      state.emit_plan();
      if (round == 0) begin
        // Short stalls below SPILL_TIMEOUT must not cut it
        state.note("late read back with stalls shorter than SPILL_TIMEOUT");
        while (!state.sp_active[4] && !state.queues_empty())
          @(posedge core_clk);
        while (!state.sp_active[4])
          @(posedge core_clk);
        while (state.sp_active[4]) begin
          spill_ready_pct = 0;
          repeat (80) @(posedge core_clk);
          spill_ready_pct = 100;
          repeat (3) @(posedge core_clk);
        end
      end else begin
        state.note("late read back with a stall longer than SPILL_TIMEOUT");
        while (!state.sp_active[4])
          @(posedge core_clk);
        spill_ready_pct = 0;
        repeat (300) @(posedge core_clk);
        spill_ready_pct = 100;
      end
      settle(300);
      id = state.marked_frame[30 + round];
      f = state.frames[id];
      if (round == 0 && !(f.outcome == OUT_SPILLED && f.out_source == 4))
        state.fail($sformatf("%s, the second copy, did not leave whole as late from the buffer (outcome %0d, source %0d)",
                       f.describe(), f.outcome, f.out_source));
      if (round == 1 && !(f.outcome == OUT_CUT && f.out_source == 4))
        state.fail($sformatf("%s was not cut after the stall beyond SPILL_TIMEOUT (outcome %0d, source %0d)",
                       f.describe(), f.outcome, f.out_source));
    end

    // Late read back and late planes at once, with short spill stalls. Each
    // PSN comes on planes 0 and 1 together, so one copy is read back late.
    spill_ready_pct = 75;
    for (int k = 0; k < 12; k++) begin
      state.plan_data(0, 40 * k, 512, 0, psn_add(next_psn, k));
      state.plan_data(1, 40 * k, 512, 0, psn_add(next_psn, k));
    end
    for (int p = 2; p < 4; p++)
      for (int k = 0; k < 16; k++)
        state.plan_data(p, 30 * k, 256, 0, psn_add(next_psn, -400 - 20 * p - k));
    next_psn = psn_add(next_psn, 12);
    state.emit_plan();
    state.note("late read back beside late planes");
    settle(300);
    spill_ready_pct = 100;
    reg_write(REG_TIMEOUT, 256);
    final_checks("spill");
  endtask

  // Fill every booking to its last page with the release stalled, then
  // release. Each 1024 B packet fills one page from a page-aligned write
  // position, so the fifteenth packet of a plane leaves it holding its 16
  // pages, spare included, and all 64 pages of the buffer are in use. The
  // short packets behind find no room and spill, and every page request must
  // still be granted in time.
  task automatic fill_buffer_once(int round);
    int behind [4][$];
    rel_ready_pct = 0;
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 15; k++)
        state.plan_data(p, 64 * k, 1024, 1);

      // The first packet behind needs a single cell and follows at once, so
      // its decision meets the last write of the fifteenth packet
      for (int k = 0; k < 8; k++)
        state.plan_data(p, 960 + 16 * k, k == 0 ? 32 : 128, 0);
    end
    next_psn = state.assign_psns(next_psn);
    state.emit_plan();
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 8; k++)
        behind[p].push_back(state.plane_frames[p][state.plane_frames[p].size() - 8 + k]);
    state.note($sformatf("release stalled while all 64 pages fill (round %0d)", round));
    wait_queues();
    repeat (200) @(posedge core_clk);
    rel_ready_pct = 100;
    settle(600);

    // Check that no packet behind a full booking was admitted
    for (int p = 0; p < 4; p++)
      foreach (behind[p][k])
        if (state.frames[behind[p][k]].outcome == OUT_RELEASED)
          state.fail($sformatf("%s was released, but the booking of plane %0d was full when it arrived",
                               state.frames[behind[p][k]].describe(), p));
  endtask

  // Cut the late planes by a marker round once their 4096 B packets have
  // filled their bookings, with the release stalled, then raise them within
  // what they hold. Their held pages stay counted, so the early planes get
  // no raise before the release resumes. All packets that can be admitted
  // are whole pages, so a plane booked beyond the free pages waits on a full
  // page and its input overflows.
  task automatic cut_while_full(bit [3:0] early_set, int first_marker);
    int ids [4];
    int booked [4];
    int a_late;
    int a_early;
    int b_early;
    int b_late;
    bit [31:0] value;
    reg_read(REG_RESV_NOW, value);
    a_late = 0;
    for (int p = 0; p < 4; p++) begin
      booked[p] = int'(value[8*p +: 7]);
      if (!early_set[p] && 64 * (booked[p] - 5) > a_late)
        a_late = 64 * (booked[p] - 5);
    end

    // Leads of about 1050 and 200 core cycles
    a_early = 64 * ((a_late - 706) / 64);
    b_early = a_late + 386;
    b_late = b_early + 133;
    rel_ready_pct = 0;
    for (int p = 0; p < 4; p++) begin
      slot_t s;
      int from;
      bit early;
      early = early_set[p];
      s = state.blank_slot(p, early ? a_early : a_late, 32);
      s.kind = TYPE_MARKER;
      s.marker_id = first_marker;
      s.psn = 0;
      state.slots.push_back(s);
      s = state.blank_slot(p, early ? b_early : b_late, 32);
      s.kind = TYPE_MARKER;
      s.marker_id = first_marker + 1;
      s.psn = 0;
      s.mark = 70 + p;
      state.slots.push_back(s);
      if (early) begin
        for (int k = 0; k < booked[p] - 1; k++)
          state.plan_data(p, 64 * k < a_early ? 64 * k : 2 + 64 * k, 1024, 1);
        for (from = 64 * (booked[p] - 1) + 2; from + 64 <= b_early; from += 64)
          state.plan_data(p, from, 1024, 0);
        for (int k = 0; k < 8; k++)
          state.plan_data(p, b_early + 2 + 64 * k, 1024, 0);
      end else begin
        for (int k = 0; k < booked[p] - 5; k++)
          state.plan_data(p, 64 * k, 1024, 1);
        state.plan_data(p, 64 * (booked[p] - 5) + 2, 4096, 1);
        for (from = a_late + 264; from + 8 <= b_late; from += 16)
          state.plan_data(p, from, 128, 0);
        for (from = b_late + 2; from < b_late + 375; from += 16)
          state.plan_data(p, from, 128, 0);
      end
    end
    next_psn = state.assign_psns(next_psn);
    state.emit_plan();
    state.note($sformatf("release stalled while marker rounds %0d and %0d cut and raise the bookings of a full buffer",
                         first_marker, first_marker + 1));
    wait_queues();
    repeat (200) @(posedge core_clk);
    rel_ready_pct = 100;
    settle(600);
    foreach (ids[p])
      ids[p] = state.marked_frame[70 + p];
    check_marker_round(first_marker + 1, ids, 4'hF);
  endtask

  // Cut plane 0 from 16 to 2 pages by a write of RESV_FIXED, with a 4096 B
  // packet on plane 0 at a sweep of offsets behind the command, and raise
  // plane 2 by 9 and plane 3 by 5 out of what is left. E waits on a missing
  // PSN, so no page is freed meanwhile. A packet admitted in the last cycles
  // before the cut reaches the plane still takes up to five more pages, and
  // the raises must leave them counted. The offsets reach well past the cut
  // so that a longer pipeline still crosses it.
  task automatic cut_sweep();
    bit [31:0] value;
    bit [31:0] marks_before;
    int missing;
    int admitted;
    int plane2_first;
    missing = psn_add(next_psn, 1000);
    reg_write(REG_TIMEOUT, 30000);
    start_traffic_base(missing);
    reg_write(REG_RESV_FIXED, 32'h1010_1010);
    reg_write(REG_CTRL, 32'h0000_001F);
    reg_check(REG_RESV_NOW, 32'h1010_1010, 32'h7F7F_7F7F, "RESV_NOW before the cut sweep");
    reg_read(REG_MARKS_PASSED, marks_before);
    admitted = 0;
    plane2_first = 0;
    for (int trial = 0; trial < 32; trial++) begin
      cfg_cmd c;
      slot_t s;
      frame f;
      int booked [4];
      int need;
      string verdict;

      // Send the cut and the packet behind it
      c = state.cfg_make(0, 1, REG_RESV_FIXED, 32'h1519_1002);
      c.expect_status = 0;
      c.expect_value = 32'h1519_1002;
      c.expect_mask = 32'h7F7F_7F7F;
      state.plan_existing(0, 0, c.frame_id);
      s = state.blank_slot(0, 2 + trial, 4096);
      s.psn = psn_add(missing, 1);
      s.mark = 80;
      state.slots.push_back(s);
      state.emit_plan();
      cfg_wait(c);
      wait_queues();
      repeat (100) @(posedge core_clk);
      reg_read(REG_RESV_NOW, value);

      // Release the missing PSN and see whether the packet was admitted
      state.plan_data(1, 0, 256, 1, missing);
      state.emit_plan();
      settle(300);
      f = state.frames[state.marked_frame[80]];
      need = f.outcome == OUT_RELEASED ? 5 : 2;
      admitted += f.outcome == OUT_RELEASED;
      for (int p = 0; p < 4; p++)
        booked[p] = int'(value[8*p +: 7]);
      plane2_first += f.outcome == OUT_RELEASED && booked[2] == 25;
      verdict = f.outcome == OUT_RELEASED ? "admitted" : "not admitted";
      state.note($sformatf("cut sweep offset %0d: packet %s, bookings %0d %0d %0d %0d", 2 + trial, verdict, booked[0],
                           booked[1], booked[2], booked[3]));
      if (booked[0] != 2 || booked[1] != 16 || booked[2] > 25 || booked[3] > 21 || booked[2] < 16 || booked[3] < 16)
        state.fail($sformatf("RESV_NOW 0x%08h after the cut, targets 0x15191002", value));
      if (need == 2 && (booked[2] != 25 || booked[3] != 21))
        state.fail($sformatf("RESV_NOW 0x%08h after the cut, although plane 0 is within its booking of 2 pages", value));
      if (booked[1] + booked[2] + booked[3] > 64 - need)
        state.fail($sformatf("planes 1 to 3 are booked %0d pages while plane 0 holds or may request %0d (offset %0d)",
                             booked[1] + booked[2] + booked[3], need, 2 + trial));

      // Undo the cut once the pages are free
      state.model_resv_fixed = 32'h1519_1002;
      reg_write(REG_RESV_FIXED, 32'h1010_1010);
      repeat (50) @(posedge core_clk);
      reg_check(REG_RESV_NOW, 32'h1010_1010, 32'h7F7F_7F7F, "RESV_NOW after the cut is undone");
      missing = psn_add(missing, 2);
    end
    state.note($sformatf("cut sweep: %0d of 32 packets admitted, %0d of them with plane 2 raised first", admitted,
                         plane2_first));
    if (admitted == 0 || admitted == 32)
      state.fail($sformatf("cut sweep admitted %0d of 32 packets, so it did not cross the cut", admitted));

    // Every packet not admitted left a spill mark, which E passed
    reg_check(REG_MARKS_PASSED, marks_before + 32'(32 - admitted), 32'h0000_FFFF, "MARKS_PASSED after the cut sweep");
    reg_check(REG_EXPECT, 32'h8000_0000 | missing, 32'h80FF_FFFF, "EXPECT after the cut sweep");
    next_psn = missing;
    reg_write(REG_CTRL, 32'h0000_000F);
    reg_write(REG_TIMEOUT, 4000);
  endtask

  // Cut plane 1 below the pages that a rewound 4096 B packet left it. Its
  // written cells then fit the new booking, but the pages it holds do not,
  // so a short packet behind must not be admitted. E waits on a missing PSN,
  // so no page is freed meanwhile.
  task automatic cut_after_rewind();
    int missing;
    slot_t s;
    frame f;
    missing = next_psn;
    reg_write(REG_TIMEOUT, 30000);
    start_traffic_base(missing);
    s = state.blank_slot(1, 0, 4096);
    s.psn = psn_add(missing, 1);
    s.fault = FAULT_CRC_PAYLOAD;
    state.slots.push_back(s);
    state.emit_plan();
    wait_queues();
    repeat (100) @(posedge core_clk);
    reg_write(REG_RESV_FIXED, 32'h1010_0410);
    reg_write(REG_CTRL, 32'h0000_001F);
    repeat (50) @(posedge core_clk);
    s = state.blank_slot(1, 0, 64);
    s.psn = psn_add(missing, 2);
    s.mark = 81;
    state.slots.push_back(s);
    state.emit_plan();
    wait_queues();
    repeat (100) @(posedge core_clk);
    state.plan_data(2, 0, 256, 1, missing);
    state.emit_plan();
    settle(300);
    f = state.frames[state.marked_frame[81]];
    state.note($sformatf("short packet after the cut below the rewound pages: outcome %0d", f.outcome));
    if (f.outcome != OUT_SPILLED)
      state.fail($sformatf("%s did not leave on spill (outcome %0d), but plane 1 held more pages than its booking of 4",
                           f.describe(), f.outcome));
    reg_write(REG_RESV_FIXED, 32'h1010_1010);
    reg_write(REG_CTRL, 32'h0000_000F);
    reg_write(REG_TIMEOUT, 4000);
    next_psn = psn_add(missing, 3);
  endtask

  // Reservation changes by markers while release is stalled
  task automatic test_reservation();
    int ids [4];
    int start [4];
    next_psn = state.rng.range(0, PSN_MASK);

    // Hold E through the long stalls below, so that rule 4 never drains
    reg_write(REG_TIMEOUT, 30000);
    start_traffic_base(next_psn);
    for (int round = 0; round < 2; round++)
      fill_buffer_once(round);
    cut_while_full(4'b0011, 30);
    cut_while_full(4'b1100, 32);

    reg_write(REG_TIMEOUT, 4000);
    start_traffic_base(next_psn);
    rel_ready_pct = 0;

    // Marker arrivals: plane 0 first, then 3, 1 and 2 about a microsecond later
    start[0] = 40;
    start[3] = 40 + state.ns_to_beats(853.0);
    start[1] = 40 + state.ns_to_beats(896.0);
    start[2] = 40 + state.ns_to_beats(938.0);
    foreach (state.latency_beats[p])
      state.latency_beats[p] = 0;
    for (int p = 0; p < 4; p++) begin
      slot_t s;
      s = state.blank_slot(p, start[p], 32);
      s.kind = TYPE_MARKER;
      s.marker_id = 3;
      s.psn = 0;
      s.mark = 40 + p;
      state.slots.push_back(s);
    end
    void'(state.fill_random(0, 0, 38, 1024, 1024, 100, 0));
    void'(state.fill_random(0, 44, 1600, 512, 2048, 100, 0));
    void'(state.fill_random(1, 0, start[1] - 2, 512, 2048, 70, 0));
    void'(state.fill_random(2, 0, start[2] - 2, 512, 2048, 70, 0));
    void'(state.fill_random(3, 0, start[3] - 70, 1024, 1024, 50, 0));

    // The 4096 B packet on plane 3 is being written when its reservation is cut
    state.plan_data(3, start[3] + 2, 4096, 1);
    void'(state.fill_random(1, start[1] + 2, 1600, 512, 2048, 100, 0));
    void'(state.fill_random(2, start[2] + 2, 1600, 512, 2048, 100, 0));
    void'(state.fill_random(3, start[3] + 260, 1600, 256, 1024, 100, 0));
    next_psn = state.assign_psns(next_psn);
    state.emit_plan();
    state.note("release stalled while markers move the reservations");
    wait_queues();
    repeat (500) @(posedge core_clk);
    rel_ready_pct = 100;
    settle(state.quiet_cycles());
    foreach (ids[p])
      ids[p] = state.marked_frame[40 + p];
    check_marker_round(3, ids, 4'hF);

    // Release stalled again, now with the new reservations
    rel_ready_pct = 0;
    for (int p = 0; p < 4; p++)
      void'(state.fill_random(p, 0, 1200, 1024, 4096, 100, 0));
    next_psn = state.assign_psns(next_psn);
    state.emit_plan();
    wait_queues();
    rel_ready_pct = 100;

    // Equal arrivals again, with E restarted because rule 4 has long timed out
    settle(state.quiet_cycles());
    start_traffic_base(next_psn);
    for (int p = 0; p < 4; p++) begin
      slot_t s;
      s = state.blank_slot(p, 0, 32);
      s.kind = TYPE_MARKER;
      s.marker_id = 4;
      s.psn = 0;
      s.mark = 40 + p;
      state.slots.push_back(s);
      void'(state.fill_random(p, 4, 600, 128, 2048, 90, 1));
    end
    next_psn = state.assign_psns(next_psn);
    state.emit_plan();
    settle(state.quiet_cycles());
    foreach (ids[p])
      ids[p] = state.marked_frame[40 + p];
    check_marker_round(4, ids, 4'hF);
    cut_sweep();
    cut_after_rewind();
    final_checks("reservation");
  endtask

  // E stuck cases, long jumps and writes of E
  task automatic test_stuck_e();
    frame f;
    bit [31:0] value;
    int base;
    reg_write(REG_TIMEOUT, 256);

    // After reset E is unset: the first report sets it and release follows
    base = state.rng.range(0, PSN_MASK);
    next_psn = base;
    for (int p = 0; p < 4; p++) begin
      int position;
      position = state.fill_random(p, 0, 200, 64, 1024, 80, 0);
      void'(state.fill_random(p, position + 100, position + 400, 64, 1024, 80, 1));
    end
    next_psn = state.assign_psns(next_psn);
    state.emit_plan();
    state.note("traffic with E unset");
    settle(state.quiet_cycles());

    // A gap of more than 512 PSNs
    next_psn = psn_add(next_psn, 600 + state.rng.range(0, 100));
    for (int p = 0; p < 4; p++) begin
      int position;
      position = state.fill_random(p, 0, 150, 64, 1024, 80, 0);
      void'(state.fill_random(p, position + 200, position + 500, 64, 1024, 80, 1));
    end
    next_psn = state.assign_psns(next_psn);
    state.emit_plan();
    state.note("traffic after a gap of more than 512 PSNs");
    settle(state.quiet_cycles());

    // E = 100; plane 0 brings 300 (4096 B) while plane 1 reports 1124 ahead
    start_traffic_base(100);
    repeat (100) @(posedge core_clk);
    begin
      slot_t s;
      s = state.blank_slot(0, 0, 4096);
      s.psn = 300;
      s.expect_release = 1;
      state.slots.push_back(s);
      s = state.blank_slot(1, 40, 64);
      s.psn = 1124;
      s.expect_ahead = 1;
      state.slots.push_back(s);
      state.plan_data(0, 400, 256, 1, 301);
      state.plan_data(1, 400, 256, 1, 302);
      state.plan_data(2, 420, 256, 1, 303);

      // Send a PSN far behind E whose low twelve bits borrow
      s = state.blank_slot(3, 0, 64);
      s.psn = psn_add(100, -65537);
      s.expect_late = 1;
      state.slots.push_back(s);
    end
    state.emit_plan();
    state.note("long jump with a descriptor in flight");
    settle(state.quiet_cycles());
    reg_check(REG_EXPECT, 32'h8000_0000 | 304, 32'h80FF_FFFF, "EXPECT after the in-flight descriptor case");

    // A write of E while descriptors wait in the queues
    reg_write(REG_TIMEOUT, 8000);
    for (int k = 0; k < 6; k++) begin
      slot_t s;
      s = state.blank_slot(k % 2, 100 * (k / 2), 512);
      s.psn = 306 + k;
      state.slots.push_back(s);
    end
    state.emit_plan();
    wait_queues();
    repeat (200) @(posedge core_clk);
    reg_write(REG_EXPECT, 900);
    for (int p = 0; p < 4; p++)
      void'(state.fill_random(p, 0, 200, 64, 1024, 80, 1));
    next_psn = state.assign_psns(900);
    state.emit_plan();
    settle(state.quiet_cycles());
    for (int k = 0; k < 6; k++)
      foreach (state.psn_index[306 + k][j]) begin
        f = state.frames[state.psn_index[306 + k][j]];
        if (f.outcome == OUT_RELEASED)
          state.fail($sformatf("%s released after E was written past it", f.describe()));
        if (f.outcome != OUT_NONE && f.out_source != 4)
          state.fail($sformatf("%s left from source %0d, not as late from the buffer", f.describe(), f.out_source));
      end
    final_checks("stuck_e before the mid-packet core resets");

    // Core reset inside a packet whose later beats look like headers
    for (int rep = 0; rep < 2; rep++) begin
      slot_t s;
      int first;
      reg_write(REG_TIMEOUT, 256);
      next_psn = state.rng.range(0, PSN_MASK);
      start_traffic_base(next_psn);
      s = state.blank_slot(0, 0, 1024);
      s.psn = next_psn;
      s.forge_from = 6;
      state.slots.push_back(s);
      state.plan_action(0, 5, rep == 0 ? ACT_CORE : ACT_BOTH, 0.1 + 0.8 * state.rng.fraction());
      first = psn_add(next_psn, 40000);
      s = state.blank_slot(0, 64, 300);
      s.psn = first;
      s.expect_ahead = 1;
      s.mark = 50;
      state.slots.push_back(s);
      state.emit_plan();
      state.note($sformatf("core reset inside a packet (%s)", rep == 0 ? "alone" : "with the plane reset"));
      wait_queues();
      repeat (200) @(posedge core_clk);
      reg_check(REG_EXPECT, 32'h8000_0000 | first, 32'h80FF_FFFF, "EXPECT after a reset inside a packet");
      f = state.frames[state.marked_frame[50]];
      if (!(f.outcome == OUT_SPILLED && f.out_source == 0))
        state.fail($sformatf("%s, the first packet after the reset, did not leave whole on spill", f.describe()));
      next_psn = psn_add(first, 1);
      for (int p = 0; p < 4; p++)
        void'(state.fill_random(p, 0, 200, 64, 1024, 80, 1));
      next_psn = state.assign_psns(next_psn);
      state.emit_plan();
      final_checks($sformatf("stuck_e reset inside a packet %0d", rep));
    end

    // Run the corrupted-header case in the same bench run
    test_corrupt_jump();
  endtask

  // A corrupted header inside the window while E waits for a lost packet
  task automatic test_corrupt_jump();
    slot_t s;
    frame f;
    int first;
    int late;
    int missing;
    reg_write(REG_TIMEOUT, 256);
    start_traffic_base(100);
    first = state.frames.size();
    foreach (state.latency_beats[p])
      state.latency_beats[p] = 0;

    // Lose 100, and let plane 1 bring a 4096 B copy of 150 whose header reads 350
    // The packet is admitted at 350 and is still arriving when the timeout expires, so rule 4 sees it as pending.
    s = state.blank_slot(1, 0, 4096);
    s.psn = 150;
    s.fault = FAULT_PSN_CORRUPT;
    state.slots.push_back(s);

    // Send 101 after the bad packet has ended, then 102 to 349 on planes 0, 2 and 3
    // 101 comes alone because the drain before its rule-4 jump turns away the packets that start during it.
    state.plan_data(0, 320, 128, 1, 101);
    for (int k = 0; k < 248; k++)
      state.plan_data(k % 3 == 0 ? 0 : k % 3 + 1, 384 + 8 * (k / 3), 128, 1, 102 + k);
    state.emit_plan();
    state.note("corrupted header at 350 while E waits at 100");
    settle(state.quiet_cycles());

    // Check that 101 to 349 left in order on the release stream
    late = 0;
    missing = 0;
    for (int psn = 101; psn <= 349; psn++)
      foreach (state.psn_index[psn][j]) begin
        f = state.frames[state.psn_index[psn][j]];
        if (f.id < first)
          continue;
        if (f.outcome == OUT_SPILLED && f.out_late)
          late++;
        else if (f.outcome != OUT_RELEASED)
          missing++;
      end
    if (late != 0 || missing != 0)
      state.fail($sformatf("of PSN 101 to 349, %0d left as late and %0d more were not released", late, missing));
    reg_check(REG_EXPECT, 32'h8000_0000 | 350, 32'h80FF_FFFF, "EXPECT after the corrupted header case");
    final_checks("corrupt_jump");
  endtask

  // Registers, statuses, dropped commands and marker rounds
  task automatic test_config();
    cfg_cmd c;
    cfg_cmd pending [$];
    cfg_cmd polls [$];
    bit [31:0] value;
    bit [31:0] resv_before;
    int ids [4];
    int delay [4];
    int read_only [7];
    int unknown [6];
    int opcodes [5];

    // Reset values
    state.note("register reset values");
    reg_check(REG_ID, ID_VALUE, '1, "ID");
    reg_check(REG_CTRL, 32'h0000_000F, 32'h0000_001F, "CTRL");
    reg_check(REG_EXPECT, 0, 32'h8000_0000, "EXPECT");
    reg_check(REG_TIMEOUT, 2048, 32'h0000_FFFF, "TIMEOUT");
    reg_check(REG_SPILL_TIMEOUT, 256, 32'h0000_FFFF, "SPILL_TIMEOUT");
    reg_check(REG_RESV_FIXED, 32'h1010_1010, 32'h7F7F_7F7F, "RESV_FIXED");
    reg_check(REG_RESV_NOW, 32'h1010_1010, 32'h7F7F_7F7F, "RESV_NOW");
    reg_check(REG_MARKER, 0, 32'h8000_00FF, "MARKER");
    for (int p = 0; p < 4; p++) begin
      reg_check(REG_OFFSET + 4 * p, 0, 32'h0000_FFFF, $sformatf("OFFSET%0d", p));
      reg_check(REG_ADMIT + 16 * p, 0, 32'h0000_FFFF, $sformatf("ADMIT%0d", p));
      reg_check(REG_SPILL + 16 * p, 0, 32'h0000_FFFF, $sformatf("SPILL%0d", p));
      reg_check(REG_DROP + 16 * p, 0, 32'h0000_FFFF, $sformatf("DROP%0d", p));
      reg_check(REG_ERROR + 16 * p, 0, 32'h0000_FFFF, $sformatf("ERROR%0d", p));
    end
    for (int a = REG_RELEASED; a <= REG_MARKS_PASSED; a += 4)
      reg_check(a, 0, 32'h0000_FFFF, $sformatf("counter 0x%02h", a));

    // Writes and read-back
    state.note("register writes");
    reg_write(REG_TIMEOUT, 100);
    reg_check(REG_TIMEOUT, 100, 32'h0000_FFFF, "TIMEOUT");
    reg_write(REG_TIMEOUT, 10);
    reg_check(REG_TIMEOUT, 10, 32'h0000_FFFF, "TIMEOUT");
    reg_write(REG_SPILL_TIMEOUT, 300);
    reg_check(REG_SPILL_TIMEOUT, 300, 32'h0000_FFFF, "SPILL_TIMEOUT");
    reg_write(REG_EXPECT, 32'h00AB_CDEF);
    reg_check(REG_EXPECT, 32'h80AB_CDEF, 32'h80FF_FFFF, "EXPECT");
    reg_write(REG_TIMEOUT, 2048);

    // Statuses: read-only, unknown address, unknown opcode, refused total
    state.note("command statuses");
    read_only = '{REG_ID, REG_RESV_NOW, REG_MARKER, REG_OFFSET, REG_ADMIT, REG_RELEASED, REG_MARKS_PASSED};
    foreach (read_only[k])
      reg_write(read_only[k], 32'h1234_5678, 1);
    reg_check(REG_ID, ID_VALUE, '1, "ID after a refused write");
    unknown = '{'h98, 'h9C, 'h3C, 'h02, 'h100, 'hFFFC};
    foreach (unknown[k]) begin
      int address;
      address = unknown[k];
      c = state.cfg_make(0, 0, address, 0);
      c.expect_status = 1;
      cfg_send(c);
      state.push_idle(0, 12);
      cfg_wait(c);
      c = state.cfg_make(0, 1, address, 32'hFFFF_FFFF);
      c.expect_status = 1;
      cfg_send(c);
      state.push_idle(0, 12);
      cfg_wait(c);
    end
    opcodes = '{2, 3, 7, 128, 255};
    foreach (opcodes[k]) begin
      c = state.cfg_make(0, opcodes[k], REG_CTRL, 32'h0);
      c.expect_status = 2;
      cfg_send(c);
      state.push_idle(0, 12);
      cfg_wait(c);
    end
    reg_check(REG_CTRL, 32'h0000_000F, 32'h0000_001F, "CTRL after unknown opcodes");
    reg_write(REG_RESV_FIXED, 32'h2020_2020, 3);
    reg_write(REG_RESV_FIXED, 32'h1111_1120, 3);
    reg_check(REG_RESV_FIXED, 32'h1010_1010, 32'h7F7F_7F7F, "RESV_FIXED after a refused write");
    c = state.cfg_make(0, 0, REG_ID, 0, 8'hA5);
    c.expect_status = 0;
    c.expect_value = ID_VALUE;
    c.expect_mask = '1;
    cfg_send(c);
    state.push_idle(0, 12);
    cfg_wait(c);

    // Fixed reservations
    state.note("fixed reservations");
    reg_write(REG_RESV_FIXED, 32'h0810_0C18);
    reg_write(REG_CTRL, 32'h0000_001F);
    repeat (300) @(posedge core_clk);
    reg_check(REG_RESV_NOW, 32'h0810_0C18, 32'h7F7F_7F7F, "RESV_NOW with fixed reservations");
    reg_write(REG_CTRL, 32'h0000_000F);
    repeat (300) @(posedge core_clk);
    reg_check(REG_RESV_NOW, 32'h1010_1010, 32'h7F7F_7F7F, "RESV_NOW back to the estimator");

    // Counter reads at a carry
    // Each round takes ERROR0 past a multiple of 64 with the bad packet just ahead of the read. The counter's high
    // bits take that carry up to 22 cycles later, and the read must still return the exact count. The gap before
    // the last packet moves each round against those 22 cycles, and the ID read first leaves no counter selected.
    state.note("counter reads at a carry");
    reg_read(REG_ERROR, value);
    for (int round = 0; round < 12; round++) begin
      int count;
      count = 64 - int'(value[5:0]);
      reg_check(REG_ID, ID_VALUE, '1, "ID");
      for (int k = 0; k < count; k++) begin
        slot_t s;
        s = state.blank_slot(0, k < count - 1 ? 2 * k : 2 * k + round, 32);
        s.kind = TYPE_CONFIG;
        s.fault = FAULT_CRC_FIELD;
        state.plan_slot(s);
      end
      state.emit_plan();
      value = value + 32'(count);
      c = state.cfg_make(0, 0, REG_ERROR, 0);
      c.expect_status = 0;
      c.expect_value = value;
      c.expect_mask = 32'h0000_FFFF;
      cfg_send(c);
      state.push_idle(0, 12);
      cfg_wait(c);
    end

    // Commands on other planes are dropped and counted
    state.note("commands on planes 1 to 3");
    for (int p = 1; p < 4; p++) begin
      c = state.cfg_make(p, 1, REG_TIMEOUT, 77);
      cfg_send(c);
    end
    wait_queues();
    repeat (200) @(posedge core_clk);
    reg_check(REG_TIMEOUT, 2048, 32'h0000_FFFF, "TIMEOUT after commands on other planes");

    // With rel_tready low, two to six commands in a row are answered
    state.note("commands while rel_tready is held low");
    rel_ready_pct = 0;
    for (int k = 0; k < 9; k++) begin
      c = state.cfg_make(0, 0, REG_ID, 0);
      c.expect_status = 0;
      c.expect_value = ID_VALUE;
      c.expect_mask = '1;
      if (k >= 2)
        c.may_drop = 1;
      if (k >= 6)
        c.must_drop = 1;
      pending.push_back(c);
      cfg_send(c);
      state.push_idle(0, 60);
    end
    wait_queues();
    repeat (200) @(posedge core_clk);
    rel_ready_pct = 100;
    cfg_wait(pending[0]);
    cfg_wait(pending[1]);
    repeat (100) @(posedge core_clk);
    begin
      int answered;
      answered = 0;
      foreach (pending[k])
        if (pending[k].done) begin
          if (answered != k)
            state.fail($sformatf("command %0d of the stalled burst was answered after command %0d was dropped", k,
                                 answered));
          answered++;
        end
      state.note($sformatf("%0d of %0d commands answered while rel_tready was low", answered, pending.size()));
      if (answered < 2 || answered > 6)
        state.fail($sformatf("%0d commands answered while rel_tready was low, expected 2 to 6", answered));
      state.cfg_overflow_drops += pending.size() - answered;
    end

    // Responses leave between packets of live traffic
    state.note("commands among data packets");
    next_psn = state.rng.range(0, PSN_MASK);
    start_traffic_base(next_psn);
    for (int p = 0; p < 4; p++)
      void'(state.fill_random(p, 0, 600, 64, 2048, 90, 1));
    for (int k = 0; k < 8; k++) begin
      c = state.cfg_make(0, 0, REG_CTRL, 0);
      c.expect_status = 0;
      c.expect_value = 32'hF;
      c.expect_mask = 32'h1F;
      state.plan_existing(0, 610 + 40 * k, c.frame_id);
    end
    next_psn = state.assign_psns(next_psn);
    state.emit_plan();
    settle(state.quiet_cycles());

    // Marker round with skewed arrivals
    state.note("marker rounds");
    delay = '{300, 0, 800, 150};
    for (int p = 0; p < 4; p++)
      state.plan_marker(p, state.ns_to_beats(delay[p]), 5);
    state.emit_plan();
    for (int p = 0; p < 4; p++)
      ids[p] = state.plane_frames[p][$];
    settle(200);
    check_marker_round(5, ids, 4'hF);

    // Marker 6 missing on plane 3; marker 7 abandons its round
    for (int p = 0; p < 3; p++)
      state.plan_marker(p, 0, 6);
    state.emit_plan();
    settle(200);
    reg_check(REG_MARKER, 32'h8000_0005, 32'h8000_00FF, "MARKER after a missing marker");
    delay = '{0, 400, 200, 600};
    for (int p = 0; p < 4; p++)
      state.plan_marker(p, state.ns_to_beats(delay[p]), 7);
    state.emit_plan();
    for (int p = 0; p < 4; p++)
      ids[p] = state.plane_frames[p][$];
    settle(200);
    check_marker_round(7, ids, 4'hF);

    // Plane 3 disabled: the round closes without it
    reg_write(REG_CTRL, 32'h0000_0007);
    delay = '{500, 100, 0, 0};
    for (int p = 0; p < 3; p++)
      state.plan_marker(p, state.ns_to_beats(delay[p]), 9);
    state.emit_plan();
    for (int p = 0; p < 4; p++)
      ids[p] = state.plane_frames[p][$];
    settle(200);
    check_marker_round(9, ids, 4'h7);
    reg_write(REG_CTRL, 32'h0000_000F);

    // One plane far behind: the weight saturates
    delay = '{0, 0, 4000, 0};
    for (int p = 0; p < 4; p++)
      state.plan_marker(p, state.ns_to_beats(delay[p]), 11);
    state.emit_plan();
    for (int p = 0; p < 4; p++)
      ids[p] = state.plane_frames[p][$];
    settle(200);
    check_marker_round(11, ids, 4'hF);

    // A round waits for plane q, whose report of a newer number comes first
    for (int q = 1; q < 4; q++) begin
      for (int p = 0; p < 4; p++)
        if (p != q)
          state.plan_marker(p, 0, 10 + 2 * q);
      state.emit_plan();
      settle(200);
      for (int p = 0; p < 4; p++)
        state.plan_marker(p, p == q ? 0 : state.ns_to_beats(300.0), 11 + 2 * q);
      state.emit_plan();
      for (int p = 0; p < 4; p++)
        ids[p] = state.plane_frames[p][$];
      settle(200);
      check_marker_round(11 + 2 * q, ids, 4'hF);
    end

    // The number of the round just completed opens a new round, first on
    // planes 0, 1 and 2 in turn while the later planes still show it
    for (int first = 0; first < 3; first++) begin
      delay = '{0, 300, 600, 150};
      delay[first] = 0;
      delay[0] = first == 0 ? 0 : 450;
      for (int p = 0; p < 4; p++)
        state.plan_marker(p, state.ns_to_beats(delay[p]), 17);
      state.emit_plan();
      for (int p = 0; p < 4; p++)
        ids[p] = state.plane_frames[p][$];
      settle(200);
      check_marker_round(17, ids, 4'hF);
    end

    // Targets of a repeated round
    // Both rounds give planes 0 to 2 twelve pages and plane 3 twenty-seven. RESV_NOW is read every 12 core cycles
    // through the second round, while its shares are computed one plane after the other, and must stay between the
    // bookings before and after it.
    delay = '{800, 800, 800, 0};
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < 4; p++)
        state.plan_marker(p, state.ns_to_beats(delay[p]), 19 + 2 * round);
      state.emit_plan();
      for (int p = 0; p < 4; p++)
        ids[p] = state.plane_frames[p][$];
      if (round == 1) begin
        resv_before = value;
        for (int k = 0; k < 40; k++) begin
          c = state.cfg_make(0, 0, REG_RESV_NOW, 0);
          c.expect_status = 0;
          polls.push_back(c);
          cfg_send(c);
          state.push_idle(0, 6);
        end
      end
      settle(200);
      check_marker_round(19 + 2 * round, ids, 4'hF);
      reg_read(REG_RESV_NOW, value);
    end
    foreach (polls[k]) begin
      cfg_wait(polls[k]);
      for (int p = 0; p < 4; p++) begin
        int earlier;
        int later;
        int now;
        earlier = int'(resv_before[8*p +: 7]);
        later = int'(value[8*p +: 7]);
        now = int'(polls[k].value[8*p +: 7]);
        if (polls[k].done && (now < (earlier < later ? earlier : later) || now > (earlier > later ? earlier : later)))
          state.fail($sformatf("RESV_NOW read %0d in a repeated round gives plane %0d %0d pages, booked %0d before and %0d after",
                               k, p, now, earlier, later));
      end
    end
    state.note($sformatf("repeated round: %0d reads of RESV_NOW between 0x%08h and 0x%08h", polls.size(), resv_before,
                         value));

    // Marker round under fixed reservations
    // The round's arrivals would give 20, 14, 17 and 11 pages. It completes while CTRL[4] is 1, so it sets no targets,
    // and when CTRL[4] returns to 0 the targets are again those of the round before it.
    state.note("marker round under fixed reservations");
    resv_before = value;
    reg_write(REG_RESV_FIXED, 32'h0810_0C18);
    reg_write(REG_CTRL, 32'h0000_001F);
    repeat (300) @(posedge core_clk);
    reg_check(REG_RESV_NOW, 32'h0810_0C18, 32'h7F7F_7F7F, "RESV_NOW with fixed reservations before the round");
    delay = '{0, 400, 200, 600};
    for (int p = 0; p < 4; p++)
      state.plan_marker(p, state.ns_to_beats(delay[p]), 23);
    state.emit_plan();
    for (int p = 0; p < 4; p++)
      ids[p] = state.plane_frames[p][$];
    settle(200);
    check_marker_round(23, ids, 4'hF);
    if ((round_estimate & 32'h7F7F_7F7F) == (resv_before & 32'h7F7F_7F7F))
      state.fail($sformatf("marker round 23 gives the targets 0x%08h of the round before it, so it cannot tell them apart",
                           round_estimate));
    reg_write(REG_CTRL, 32'h0000_000F);
    repeat (300) @(posedge core_clk);
    reg_read(REG_RESV_NOW, value);
    if ((value & 32'h7F7F_7F7F) != (resv_before & 32'h7F7F_7F7F))
      state.fail($sformatf("RESV_NOW reads 0x%08h after CTRL[4] returns to 0, expected 0x%08h of the last round booked while it was 0 (round 23 would give 0x%08h)",
                           value, resv_before, round_estimate));
    state.note($sformatf("after fixed reservations: RESV_NOW 0x%08h, round 23 would give 0x%08h", value,
                         round_estimate));
    final_checks("config");
  endtask

  // Random mix of everything
  task automatic test_random();
    int phases;
    int ends [4];
    reg_write(REG_TIMEOUT, 32'(state.rng.range(128, 600)));
    reg_write(REG_SPILL_TIMEOUT, 32'(state.rng.range(64, 300)));
    next_psn = state.rng.range(0, PSN_MASK);
    start_traffic_base(next_psn);
    state.set_latencies(state.rng.fraction() * 1000.0);
    phases = 6;
    for (int phase = 0; phase < phases; phase++) begin
      int length_low;
      int length_high;
      int load;
      length_low = state.rng.chance(30) ? 20 : 128;
      length_high = state.rng.chance(50) ? 1500 : 4096;
      load = state.rng.range(40, 100);
      for (int p = 0; p < 4; p++) begin
        int position;
        position = state.latency_beats[p];
        ends[p] = position;
        while (position < state.latency_beats[p] + 900) begin
          slot_t s;
          int length;
          length = state.rng.range(length_low, length_high);
          s = state.blank_slot(p, position, length);
          if (state.rng.chance(4))
            s.fault = state.rng.range(1, FAULT_COUNT - 1);
          if (state.rng.chance(3))
            s.psn = psn_add(next_psn, -state.rng.range(0, 40));
          state.slots.push_back(s);
          if (s.fault == FAULT_OVER_ARRIVED)
            length = 4096 + 64;
          if (s.fault == FAULT_KEEP_ZERO)
            length += 16;
          position += state.beats_for(length) + (load < 100 ? state.rng.range(0, 2 * state.beats_for(length) * (100 - load) / load) : 0);
          ends[p] = position;
        end
      end
      if (state.rng.chance(50))
        for (int p = 0; p < 4; p++)
          state.plan_marker(p, ends[p] + 2, 20 + phase);
      if (state.rng.chance(40)) begin
        int p;
        p = state.rng.range(0, 3);
        state.plan_action(p, state.latency_beats[p] + state.rng.range(50, 850), ACT_PLANE, 0.05 + 0.9 * state.rng.fraction());
      end
      next_psn = state.assign_psns(next_psn);
      state.emit_plan();
      rel_ready_pct = state.rng.chance(30) ? 100 : state.rng.range(0, 100);
      spill_ready_pct = state.rng.chance(50) ? 100 : state.rng.range(20, 100);
      state.note($sformatf("random phase %0d: lengths %0d to %0d, load %0d%%, rel_tready %0d%%, spill_tready %0d%%", phase,
                     length_low, length_high, load, rel_ready_pct, spill_ready_pct));
      while (state.beats[0].size() > 200)
        @(posedge core_clk);
      begin
        bit [31:0] value;
        cfg_cmd c;
        c = state.cfg_make(0, 0, REG_CTRL, 0);
        c.expect_status = 0;
        c.expect_value = 32'hF;
        c.expect_mask = 32'h1F;
        cfg_send(c);
      end
    end
    wait_queues();
    rel_ready_pct = 100;
    spill_ready_pct = 100;
    final_checks("random");
  endtask

  // Core cycles from time from to time to, rounded up
  function automatic int cycles_between(real from, real to);
    return int'($ceil((to - from) / state.core_period));
  endfunction

  longint stall_from;

  // Queue PSN base + 1 to base + count on planes 0 and 1 in turn, each with a copy of the same PSN and length on plane
  // 2 when copies is set, behind E = base. Then send base on plane 3, with spill_tready held low from just before it
  // when stall is set, and wait up to limit core cycles from its last beat for the release of them all. cycles is the
  // time from that last beat to the end of the release of base + count, or -1 if the release did not end in time.
  task automatic late_round(int base, int lengths [$], bit copies, bit stall, int limit, output int cycles,
                            output int originals [$], output int copy_ids [$]);
    int position [4];
    int count;
    int waited;
    bit done;
    frame gate;
    frame last;
    slot_t s;
    count = lengths.size();
    originals.delete();
    copy_ids.delete();
    reg_write(REG_EXPECT, base);
    position = '{0, 0, 0, 0};
    for (int k = 0; k < count; k++) begin
      s = state.blank_slot(k % 2, position[k % 2], lengths[k]);
      s.psn = psn_add(base, 1 + k);
      s.expect_release = 1;
      s.mark = 100 + k;
      state.slots.push_back(s);
      position[k % 2] += state.beats_for(lengths[k]) + 2;
      if (copies) begin
        s = state.blank_slot(2, position[2], lengths[k]);
        s.psn = psn_add(base, 1 + k);
        s.mark = 200 + k;
        state.slots.push_back(s);
        position[2] += state.beats_for(lengths[k]) + 2;
      end
    end
    state.emit_plan();
    for (int k = 0; k < count; k++) begin
      originals.push_back(state.marked_frame[100 + k]);
      if (copies)
        copy_ids.push_back(state.marked_frame[200 + k]);
    end
    wait_queues();
    repeat (100) @(posedge core_clk);

    // Check that everything waits for base
    foreach (originals[k])
      if (state.frames[originals[k]].outcome != OUT_NONE)
        state.fail($sformatf("%s left (outcome %0d) while E waited at PSN %0d", state.frames[originals[k]].describe(),
                             state.frames[originals[k]].outcome, base));

    // Send base, behind a stall of the spill port if asked
    if (stall) begin
      spill_ready_pct = 0;
      repeat (2) @(posedge core_clk);
      stall_from = state.core_cycle;
    end
    s = state.blank_slot(3, 0, 64);
    s.psn = base;
    s.expect_release = 1;
    s.mark = 99;
    state.slots.push_back(s);
    state.emit_plan();
    gate = state.frames[state.marked_frame[99]];
    waited = 0;
    while (gate.t_last == 0 && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end

    // Wait for the release of base and every original
    waited = 0;
    done = 0;
    while (!done && waited < limit) begin
      @(posedge core_clk);
      waited++;
      done = gate.outcome == OUT_RELEASED;
      foreach (originals[k])
        if (state.frames[originals[k]].outcome != OUT_RELEASED)
          done = 0;
    end
    last = state.frames[originals[count - 1]];
    cycles = done ? cycles_between(gate.t_last, last.t_rel_last) : -1;
  endtask

  // Report the originals of a round that were not released
  function automatic void report_unreleased(string label, int base, int originals [$], int limit);
    int released;
    int first;
    released = 0;
    first = -1;
    foreach (originals[k])
      if (state.frames[originals[k]].outcome == OUT_RELEASED)
        released++;
      else if (first < 0)
        first = originals[k];
    if (first >= 0)
      state.fail($sformatf("%s: %0d of %0d packets after PSN %0d released within %0d core cycles of its last beat; %s was not (outcome %0d)",
                           label, released, originals.size(), base, limit, state.frames[first].describe(),
                           state.frames[first].outcome));
  endfunction

  // Read the late packet counters: LATE_SPILLED, LATE_FREED and SPILL_CUT
  task automatic read_late_counters(output int counts [3]);
    bit [31:0] value;
    reg_read(REG_LATE_SPILLED, value);
    counts[0] = int'(value[15:0]);
    reg_read(REG_LATE_FREED, value);
    counts[1] = int'(value[15:0]);
    reg_read(REG_SPILL_CUT, value);
    counts[2] = int'(value[15:0]);
  endtask

  // Every copy became late: it left whole on spill from the buffer with the late bit, was cut with an errored closing
  // transfer, or was freed, and the counters add up to the copies. With the spill port stalled through every pop,
  // at most four copies can be held, so at most four leave on spill and the others are freed at their pop.
  task automatic check_late_copies(string label, int copy_ids [$], int start_counts [3], bit stalled, int first_frame);
    int after [3];
    int spilled;
    int freed;
    int cut;
    int whole;
    int cut_seen;
    int none;
    int plane_cut;
    int plane_lost;
    read_late_counters(after);
    spilled = (after[0] - start_counts[0]) & 16'hFFFF;
    freed = (after[1] - start_counts[1]) & 16'hFFFF;
    cut = (after[2] - start_counts[2]) & 16'hFFFF;
    whole = 0;
    cut_seen = 0;
    none = 0;
    foreach (copy_ids[k]) begin
      frame f;
      f = state.frames[copy_ids[k]];
      if (f.outcome == OUT_SPILLED && f.out_source == 4 && f.out_late)
        whole++;
      else if (f.outcome == OUT_CUT && f.out_source == 4)
        cut_seen++;
      else if (f.outcome == OUT_NONE)
        none++;
      else
        state.fail($sformatf("%s: %s left with outcome %0d from source %0d, but it is a copy that E passed, so it is late",
                             label, f.describe(), f.outcome, f.out_source));
    end

    // Count the other packets of the round that a plane's spill source cut or that never left, since SPILL_CUT
    // counts the first and may count the second
    plane_cut = 0;
    plane_lost = 0;
    for (int id = first_frame; id < state.frames.size(); id++)
      if (state.frames[id].kind == TYPE_DATA && !(state.frames[id].id inside {copy_ids})) begin
        plane_cut += state.frames[id].outcome == OUT_CUT && state.frames[id].out_source < 4;
        plane_lost += state.frames[id].outcome == OUT_NONE;
      end
    state.note($sformatf("%s: %0d copies spilled whole, %0d cut, %0d freed; LATE_SPILLED +%0d, LATE_FREED +%0d, SPILL_CUT +%0d",
                         label, whole, cut_seen, none, spilled, freed, cut));
    if (spilled != whole + cut_seen)
      state.fail($sformatf("%s: LATE_SPILLED rose by %0d, but %0d late copies left on spill", label, spilled,
                           whole + cut_seen));
    if (freed + cut < cut_seen + none + plane_cut || freed + cut > cut_seen + none + plane_cut + plane_lost)
      state.fail($sformatf("%s: LATE_FREED + SPILL_CUT rose by %0d, but %0d copies were cut and %0d freed (%0d other packets cut on a plane source)",
                           label, freed + cut, cut_seen, none, plane_cut));
    if (stalled && whole + cut_seen > 4)
      state.fail($sformatf("%s: %0d late copies left on spill, but with spill_tready low at most 4 can be held", label,
                           whole + cut_seen));
    if (stalled && freed < copy_ids.size() - 4)
      state.fail($sformatf("%s: LATE_FREED rose by %0d, but at most 4 of the %0d copies can be held, so at least %0d are freed at their pop",
                           label, freed, copy_ids.size(), copy_ids.size() - 4));
  endtask

  // Late copies on a plane while the release runs, with the spill port free and then stalled. Rule 1 pops one late
  // packet a cycle ahead of rule 2, and late reads never delay release reads, so the copies may cost the release one
  // head cycle each. The bound adds 64 core cycles, the beats of one 4096 B packet, for the read scheduler's choice
  // and the bank slots.
  task automatic test_late_stall();
    int lengths [$];
    int originals [$];
    int copy_ids [$];
    int start_counts [3];
    int plain;
    int timed;
    int bound;
    int base;
    int count;
    int first_frame;
    longint burst_from;
    reg_write(REG_TIMEOUT, 65535);
    reg_write(REG_SPILL_TIMEOUT, 256);
    reg_write(REG_RESV_FIXED, 32'h041C_1010);
    reg_write(REG_CTRL, 32'h0000_001F);
    rel_ready_pct = 100;
    spill_ready_pct = 100;
    foreach (state.latency_beats[p])
      state.latency_beats[p] = 0;
    base = state.rng.range(0, PSN_MASK);

    // Time the release of 20 packets of 200 to 1000 B, without copies and then with late copies on plane 2
    count = 20;
    for (int k = 0; k < count; k++)
      lengths.push_back(state.rng.range(200, 1000));
    late_round(base, lengths, 0, 0, 3000, plain, originals, copy_ids);
    if (plain < 0)
      report_unreleased("release without copies", base, originals, 3000);
    state.note($sformatf("%0d packets without copies released in %0d core cycles", count, plain));
    bound = plain + count + 64;
    read_late_counters(start_counts);
    first_frame = state.frames.size();
    base = psn_add(base, 100);
    late_round(base, lengths, 1, 0, 3000, timed, originals, copy_ids);
    state.note($sformatf("%0d packets with late copies on plane 2 released in %0d core cycles (bound %0d)", count,
                         timed, bound));
    if (timed < 0)
      report_unreleased("release beside late copies", base, originals, 3000);
    else if (timed > bound)
      state.fail($sformatf("late copies slow the release: %0d packets took %0d core cycles, %0d without the copies (bound %0d)",
                           count, timed, plain, bound));
    settle(300);
    check_late_copies("late copies with spill_tready high", copy_ids, start_counts, 0, first_frame);

    // With spill_tready low from just before the first PSN: the release must not stop, and no plane may keep its
    // pages held for the length of the stall. Sixteen packets of 200 to 700 B leave every pop well inside the first
    // SPILL_TIMEOUT of the stall.
    count = 16;
    lengths.delete();
    for (int k = 0; k < count; k++)
      lengths.push_back(state.rng.range(200, 700));
    base = psn_add(base, 100);
    late_round(base, lengths, 0, 0, 3000, plain, originals, copy_ids);
    if (plain < 0)
      report_unreleased("release without copies", base, originals, 3000);
    bound = plain + count + 64;
    read_late_counters(start_counts);
    first_frame = state.frames.size();
    base = psn_add(base, 100);
    late_round(base, lengths, 1, 1, bound, timed, originals, copy_ids);
    state.note($sformatf("%0d packets with late copies and spill_tready low released in %0d core cycles (bound %0d, %0d without copies)",
                         count, timed, bound, plain));
    if (timed < 0)
      report_unreleased("release beside late copies with spill_tready low", base, originals, bound);
    reg_check(REG_EXPECT, 32'h8000_0000 | psn_add(base, count + 1), 32'h80FF_FFFF, "EXPECT while spill_tready is low");

    // Send 24 pages of 1024 B packets on plane 2, booked 28, once the stall has lasted four times SPILL_TIMEOUT.
    // They are released as they arrive, but pages are freed in chain order, so if the copies' pages stay held for
    // the stall the booking fills and the later packets spill or drop.
    while (state.core_cycle - stall_from < 1024)
      @(posedge core_clk);
    burst_from = state.core_cycle;
    for (int k = 0; k < 24; k++)
      state.plan_data(2, 66 * k, 1024, 1, psn_add(base, count + 1 + k));
    state.emit_plan();
    state.note($sformatf("24 packets of 1024 B on plane 2, %0d core cycles into the stall", burst_from - stall_from));
    wait_queues();
    repeat (100) @(posedge core_clk);
    for (int k = 0; k < 24; k++) begin
      frame f;
      f = state.frames[state.plane_frames[2][state.plane_frames[2].size() - 24 + k]];
      if (f.outcome != OUT_RELEASED) begin
        state.fail($sformatf("%s, sent %0d core cycles into the stall of spill_tready, was not released (outcome %0d, source %0d)",
                             f.describe(), burst_from - stall_from, f.outcome, f.out_source));
        break;
      end
    end
    state.note($sformatf("spill_tready rises after %0d core cycles", state.core_cycle - stall_from));
    spill_ready_pct = 100;
    settle(300);
    check_late_copies("late copies with spill_tready low", copy_ids, start_counts, 1, first_frame);

    next_psn = psn_add(base, count + 25);
    reg_write(REG_CTRL, 32'h0000_000F);
    reg_write(REG_RESV_FIXED, 32'h1010_1010);
    reg_write(REG_TIMEOUT, 2048);
    final_checks("late_stall");
  endtask

  // Four planes at 90% of line rate, 5% of the PSNs sent twice, and the spill port stalled for 17,500 core cycles in
  // the middle. Every PSN must still be released once, and the release must go on through the stall.
  task automatic test_late_load();
    int base;
    int total;
    int free_at [4];
    int span;
    int first_frame;
    int pairs;
    int missing;
    int first_missing;
    int released_before;
    int released_in_stall;
    longint last_change;
    int last_count;
    bit stopped;
    reg_write(REG_TIMEOUT, 2048);
    reg_write(REG_SPILL_TIMEOUT, 256);
    reg_write(REG_RESV_FIXED, 32'h1010_1010);
    reg_write(REG_CTRL, 32'h0000_001F);
    spill_ready_pct = 100;
    rel_ready_pct = 100;
    base = state.rng.range(0, PSN_MASK);
    start_traffic_base(base);

    // Spread the plane latencies over 200 plane cycles, which is 300 core cycles
    for (int p = 0; p < 4; p++)
      state.latency_beats[p] = state.rng.range(0, 200);
    first_frame = state.frames.size();

    // Give each PSN to the plane that frees first, and send 5% again on the next free plane
    free_at = '{0, 0, 0, 0};
    total = 1200;
    pairs = 0;
    for (int k = 0; k < total; k++) begin
      slot_t s;
      int p;
      int length;
      int count;
      int start;
      p = 0;
      for (int q = 1; q < 4; q++)
        if (free_at[q] < free_at[p])
          p = q;
      length = state.rng.range(128, 2048);
      count = state.beats_for(length);
      start = free_at[p];
      s = state.blank_slot(p, state.latency_beats[p] + start, length);
      s.psn = psn_add(base, k);
      free_at[p] = start + count + state.rng.range(0, 2 * count / 9);
      if (state.rng.chance(5)) begin
        slot_t copy;
        int q;
        int copy_start;
        q = p == 0 ? 1 : 0;
        for (int r = 0; r < 4; r++)
          if (r != p && free_at[r] < free_at[q])
            q = r;
        copy_start = free_at[q] > start ? free_at[q] : start;
        copy = state.blank_slot(q, state.latency_beats[q] + copy_start, length);
        copy.psn = s.psn;
        state.slots.push_back(copy);
        free_at[q] = copy_start + count + state.rng.range(0, 2 * count / 9);
        pairs++;
      end else
        s.expect_release = 1;
      state.slots.push_back(s);
    end
    span = 0;
    foreach (free_at[p])
      if (free_at[p] + state.latency_beats[p] > span)
        span = free_at[p] + state.latency_beats[p];
    next_psn = psn_add(base, total);
    state.emit_plan();
    state.note($sformatf("%0d PSNs over four planes at 90%% of line rate, %0d of them twice, latencies %0d %0d %0d %0d plane cycles",
                         total, pairs, state.latency_beats[0], state.latency_beats[1], state.latency_beats[2],
                         state.latency_beats[3]));

    // Stall the spill port from 30% of the traffic on
    repeat (int'(0.3 * span * PLANE_PERIOD / state.core_period)) @(posedge core_clk);
    spill_ready_pct = 0;
    stall_from = state.core_cycle;
    released_before = state.epoch_released;
    last_change = state.core_cycle;
    last_count = state.epoch_released;
    stopped = 0;
    state.note("spill_tready low for 17,500 core cycles");
    while (state.core_cycle - stall_from < 17500) begin
      @(posedge core_clk);
      if (state.epoch_released != last_count) begin
        last_count = state.epoch_released;
        last_change = state.core_cycle;
      end
      if (!stopped && state.core_cycle - last_change > 2000 && !state.queues_empty()) begin
        stopped = 1;
        state.fail($sformatf("the release stopped: nothing released for 2000 core cycles, %0d core cycles into the stall of spill_tready, after PSN %0d",
                             state.core_cycle - stall_from, state.last_psn));
      end
    end
    released_in_stall = state.epoch_released - released_before;
    spill_ready_pct = 100;
    state.note($sformatf("%0d packets released while spill_tready was low", released_in_stall));
    wait_queues();
    settle(state.quiet_cycles());

    // Check that every PSN was released once
    missing = 0;
    first_missing = -1;
    for (int k = 0; k < total; k++) begin
      int psn;
      int released;
      psn = psn_add(base, k);
      released = 0;
      if (state.psn_index.exists(psn))
        foreach (state.psn_index[psn][j])
          if (state.psn_index[psn][j] >= first_frame && state.frames[state.psn_index[psn][j]].outcome == OUT_RELEASED)
            released++;
      if (released == 0) begin
        missing++;
        if (first_missing < 0)
          first_missing = psn;
      end
    end
    state.note($sformatf("late_load: %0d of %0d PSNs released", total - missing, total));
    if (missing != 0)
      state.fail($sformatf("%0d of %0d PSNs were never released after a stall of spill_tready, the first PSN %0d",
                           missing, total, first_missing));
    reg_write(REG_CTRL, 32'h0000_000F);
    final_checks("late_load");
  endtask

  // A 64 B packet equal to E, four times on each plane, released within 36 core cycles of its last beat. Admission
  // takes up to 11, the wait for the bank slot up to N - 1, the release path 11, and the cell queue, the partition's
  // output register and the bench's sampling of the port about 5 more. Then a few more packets over all planes.
  task automatic test_banks();
    int bound;
    bound = 36;
    rel_ready_pct = 100;
    spill_ready_pct = 100;
    foreach (state.latency_beats[p])
      state.latency_beats[p] = 0;
    for (int trial = 0; trial < 16; trial++) begin
      int p;
      int base;
      int waited;
      int cycles;
      frame f;
      p = trial % 4;
      base = state.rng.range(0, PSN_MASK);
      reg_write(REG_EXPECT, base);
      state.plan_data(p, state.rng.range(0, 7), 64, 1, base);
      state.emit_plan();
      f = state.frames[state.plane_frames[p][$]];
      waited = 0;
      while (f.t_last == 0 && waited < 200) begin
        @(posedge core_clk);
        waited++;
      end
      waited = 0;
      while (f.outcome != OUT_RELEASED && waited < 200) begin
        @(posedge core_clk);
        waited++;
      end

      // Stop at the first miss, since configuration may no longer be answered
      if (f.outcome != OUT_RELEASED) begin
        state.fail($sformatf("%s, equal to E, was not released within 200 core cycles of its last beat (N_BANKS %0d, outcome %0d)",
                             f.describe(), N_BANKS, f.outcome));
        state.finish_run();
      end
      cycles = cycles_between(f.t_last, f.t_rel_last);
      state.note($sformatf("plane %0d: 64 B packet released %0d core cycles after its last beat (N_BANKS %0d)", p,
                           cycles, N_BANKS));
      if (cycles > bound)
        state.fail($sformatf("%s was released %0d core cycles after its last beat, more than %0d (N_BANKS %0d)",
                             f.describe(), cycles, bound, N_BANKS));
      repeat (20) @(posedge core_clk);
    end

    // Packets of 64 to 2048 B on all planes
    next_psn = state.rng.range(0, PSN_MASK);
    start_traffic_base(next_psn);
    for (int p = 0; p < 4; p++)
      void'(state.fill_random(p, 0, 300, 64, 2048, 80, 1));
    next_psn = state.assign_psns(next_psn);
    state.emit_plan();
    final_checks("banks");
  endtask

  // A 179 B packet ahead of the window is being spilled on its plane's source when that plane's reset cuts it, 10 to
  // 16 plane cycles after its first beat. The cells before the cut must arrive byte for byte, and the closing
  // transfer, errored with spill_tlast, must carry no byte under spill_tkeep.
  task automatic test_reset_spill();
    int base;
    base = state.rng.range(0, PSN_MASK);

    // Hold rule 4 off, so that a packet spilled whole, whose ahead report could move E, leaves the later ones ahead
    reg_write(REG_TIMEOUT, 65535);
    start_traffic_base(base);
    foreach (state.latency_beats[p])
      state.latency_beats[p] = 0;
    rel_ready_pct = 100;
    spill_ready_pct = 100;
    for (int p = 0; p < 4; p++)
      for (int point = 10; point <= 16; point++) begin
        slot_t s;
        frame f;
        real phase;
        real after_last;
        s = state.blank_slot(p, 0, 179);
        s.psn = psn_add(base, 'h40_0000 + 16 * p + point);
        s.expect_ahead = 1;
        s.mark = 90;
        state.slots.push_back(s);

        // The action of beat point + 1 starts as that beat is driven, one plane cycle before it is sampled
        phase = 0.05 + 0.4 * state.rng.fraction();
        state.plan_action(p, point + 1, ACT_PLANE, phase);
        state.emit_plan();
        f = state.frames[state.marked_frame[90]];
        wait_queues();
        repeat (100) @(posedge core_clk);
        state.note($sformatf("plane %0d reset %0.2f plane cycles after the first beat: %0d spill transfers, the last with tkeep 0x%08h",
                             p, point + phase, f.spill_transfers, f.close_keep));
        // Allow a whole packet where the reset may miss its last cell
        // A reset that falls 7 to 9 core cycles after the last beat, or 6 to 8 when admission's synchronizer resolves
        // late, may come after the last cell has passed admission. The last of the 12 beats is beat 11, and half a core
        // cycle covers the sampling of the reset.
        after_last = (point + phase - 11.0) * PLANE_PERIOD / state.core_period;
        if (f.outcome == OUT_SPILLED && f.out_source == p && after_last >= 5.5)
          state.note($sformatf("%s, reset %0.2f core cycles after its last beat, spilled whole", f.describe(), after_last));
        else if (f.outcome != OUT_CUT || f.out_source != p)
          state.fail($sformatf("%s, cut by a plane reset %0.2f plane cycles after its first beat, did not end on spill source %0d with an errored last transfer (outcome %0d, source %0d)",
                               f.describe(), point + phase, p, f.outcome, f.out_source));
        else begin
          if (f.spill_transfers < 2)
            state.fail($sformatf("%s, cut %0.2f plane cycles after its first beat, sent no cell before its closing transfer",
                                 f.describe(), point + phase));
          if (f.close_keep != 0)
            state.fail($sformatf("%s, cut by a plane reset %0.2f plane cycles after its first beat: its closing transfer has spill_tkeep 0x%08h, not 0",
                                 f.describe(), point + phase, f.close_keep));
          if (f.close_user[0])
            state.fail($sformatf("%s: its closing transfer has the late bit", f.describe()));
        end
      end
    next_psn = psn_add(base, 1);

    // Restore TIMEOUT before the counters, since the wait for quiet traffic is twice TIMEOUT
    reg_write(REG_TIMEOUT, 2048);
    final_checks("reset_spill");
  endtask

  // A good in-window packet of six cells (161 to 187 B) on one plane, alone or right behind a packet of 33 to 512 B,
  // and a plane reset 9.0 to 10.4 core cycles after its last beat at the plane input, at minimum length. Every such
  // packet must be released whole: a reset that falls 9 core cycles or more after the last beat comes after the last
  // cell has passed admission. The packets step through the four planes, the byte counts, the reset's point in the
  // plane cycle and the core cycle at which each packet starts, so that its first cell meets its bank's slot at every
  // distance.
  task automatic test_reset_tail();
    int base;
    int trials;
    int ids [$];
    real after [$];
    int released;
    int shortest;
    int longest;
    int lead;
    int follow;
    int psn;
    base = state.rng.range(0, PSN_MASK);
    psn = base;
    if (!$value$plusargs("tail_follow=%d", follow))
      follow = 1;
    if (!$value$plusargs("tail_trials=%d", trials))
      trials = 96;
    // A probe may move the reset earlier to find where the cuts end; the test itself runs at the default
    if (!$value$plusargs("tail_lead=%d", lead))
      lead = 7;
    if (!$value$plusargs("tail_min=%d", shortest))
      shortest = 161;
    if (!$value$plusargs("tail_max=%d", longest))
      longest = 187;

    // Hold rule 4 off, so that the window stays on the next packet through each reset
    reg_write(REG_TIMEOUT, 65535);
    start_traffic_base(base);
    foreach (state.latency_beats[p])
      state.latency_beats[p] = 0;
    rel_ready_pct = 100;
    spill_ready_pct = 100;
    for (int trial = 0; trial < trials; trial++) begin
      slot_t s;
      int p;
      int length;
      real phase;
      int start;
      p = trial % 4;
      length = shortest + (7 * trial) % (longest - shortest + 1);
      start = 0;

      // Every other packet follows one of 33 to 512 B on the same plane without a gap
      if (trial % 2 == 1 && follow) begin
        int ahead;
        ahead = state.rng.range(33, 512);
        state.plan_data(p, 0, ahead, 1, psn);
        psn = psn_add(psn, 1);
        start = state.beats_for(ahead);
      end
      s = state.blank_slot(p, start, length);
      s.psn = psn;
      psn = psn_add(psn, 1);
      s.mark = 91;
      state.slots.push_back(s);

      // The action of beat point + 1 starts as that beat is driven, one plane cycle before it is sampled, so the
      // action of beat last + lead starts lead - 1 plane cycles and the phase after the edge that samples the last beat
      phase = 0.02 + 0.96 * state.rng.fraction();
      state.plan_action(p, start + state.beats_for(length) - 1 + lead, ACT_PLANE, phase);
      state.emit_plan();
      ids.push_back(state.marked_frame[91]);
      after.push_back((lead - 1 + phase) * state.plane_period[p] / state.core_period);
      wait_queues();
      repeat (100 + state.rng.range(0, 2 * N_BANKS)) @(posedge core_clk);
    end
    next_psn = psn;
    reg_write(REG_TIMEOUT, 2048);
    final_checks("reset_tail");

    // Check each packet against the reset that followed it
    released = 0;
    foreach (ids[k]) begin
      frame f;
      f = state.frames[ids[k]];
      if (after[k] < 9.0)
        state.fail($sformatf("%s: its reset came %0.2f core cycles after its last beat, not 9 or more", f.describe(),
                             after[k]));
      if (f.outcome == OUT_RELEASED)
        released++;
      else
        state.fail($sformatf("%s, last beat at %0.3f ns, reset %0.2f core cycles after it, was not released (outcome %0d)",
                             f.describe(), f.t_last, after[k], f.outcome));
    end
    state.note($sformatf("reset_tail: %0d of %0d packets released with a plane reset 9.0 to 10.4 core cycles after their last beat",
                         released, ids.size()));
  endtask

  // Admitted bad packets back to back on one plane alone at line rate, then good packets, all in the window. Every
  // bad packet must be discarded and counted in ERRORp, and every good one released whole.
  task automatic rewind_case(int p, int count, int shortest, int longest, int fault, int mix, int good_shortest,
                             int good_longest, int good, int first_good = 0);
    bit [31:0] admit_old;
    bit [31:0] admit_new;
    bit [31:0] error_old;
    bit [31:0] error_new;
    int position;
    int admitted;
    reg_read(REG_ADMIT + 16 * p, admit_old);
    reg_read(REG_ERROR + 16 * p, error_old);

    // Queue the bad packets, each followed by mix good ones, then the good ones left
    // A bad packet takes the PSN of the good packet that follows it.
    position = 0;
    for (int k = 0; k < count; k++) begin
      slot_t s;
      int length;
      length = state.rng.range(shortest, longest);
      s = state.blank_slot(p, position, length);
      s.fault = fault;
      s.psn = next_psn;
      state.slots.push_back(s);
      position += (length + 15) / 16;
      for (int j = 0; j < mix; j++) begin
        length = state.rng.range(good_shortest, good_longest);
        state.plan_data(p, position, length, 1, next_psn);
        next_psn = psn_add(next_psn, 1);
        position += (length + 15) / 16;
      end
    end
    for (int k = 0; k < good; k++) begin
      int length;
      length = k == 0 && first_good != 0 ? first_good : state.rng.range(good_shortest, good_longest);
      state.plan_data(p, position, length, 1, next_psn);
      next_psn = psn_add(next_psn, 1);
      position += (length + 15) / 16;
    end
    state.emit_plan();
    state.note($sformatf("plane %0d: %0d bad packets of %0d to %0d B (fault %0d), each followed by %0d good, then %0d good of %0d to %0d B%s",
                         p, count, shortest, longest, fault, mix, good, good_shortest, good_longest,
                         first_good != 0 ? $sformatf(", the first of %0d B", first_good) : ""));
    settle(300);

    // Check that every packet took its decision and every bad one ended as an error
    reg_read(REG_ADMIT + 16 * p, admit_new);
    reg_read(REG_ERROR + 16 * p, error_new);
    admitted = count * (mix + 1) + good;
    state.note($sformatf("plane %0d: ADMIT%0d +%0d, ERROR%0d +%0d", p, p, 16'(admit_new - admit_old), p,
                         16'(error_new - error_old)));
    if (16'(admit_new - admit_old) != 16'(admitted) || 16'(error_new - error_old) != 16'(count))
      state.fail($sformatf("plane %0d admitted %0d of %0d packets and counted %0d of %0d errors", p,
                           16'(admit_new - admit_old), admitted, 16'(error_new - error_old), count));
  endtask

  // Bursts of admitted bad packets of two or three cells at line rate, alone or each followed by a one-cell good
  // packet. Such a packet arrives in less time than a bank slot rotation, so a burst overflows the plane's input FIFO
  // if each rewind costs the first bank a rotation. The first case is eleven 40 B packets with a bad CRC ahead of a
  // good 256 B packet. One burst on one plane of the sizes, fault and counts that plusargs give replaces the cases,
  // and +rewind_case picks one case.
  task automatic test_rewinds();
    int count;
    next_psn = state.rng.range(0, PSN_MASK);
    start_traffic_base(next_psn);
    foreach (state.latency_beats[p])
      state.latency_beats[p] = 0;
    if ($value$plusargs("rewind_count=%d", count)) begin
      int plane;
      int shortest;
      int longest;
      int fault;
      int mix;
      int good;
      if (!$value$plusargs("rewind_plane=%d", plane))
        plane = 0;
      if (!$value$plusargs("rewind_min=%d", shortest))
        shortest = 33;
      if (!$value$plusargs("rewind_max=%d", longest))
        longest = 48;
      if (!$value$plusargs("rewind_fault=%d", fault))
        fault = FAULT_CRC_PAYLOAD;
      if (!$value$plusargs("rewind_mix=%d", mix))
        mix = 0;
      if (!$value$plusargs("rewind_good=%d", good))
        good = 8;
      rewind_case(plane, count, shortest, longest, fault, mix, 20, 64, good);
    end else begin
      int only;
      if (!$value$plusargs("rewind_case=%d", only))
        only = 0;
      if (only == 0 || only == 1)
        rewind_case(1, 11, 40, 40, FAULT_CRC_PAYLOAD, 0, 33, 48, 8, 256);
      if (only == 0 || only == 2)
        rewind_case(0, 40, 33, 64, FAULT_CRC_PAYLOAD, 0, 33, 48, 8);
      if (only == 0 || only == 3)
        rewind_case(2, 40, 33, 64, FAULT_KEEP_HOLE, 0, 33, 48, 8);
      if (only == 0 || only == 4)
        rewind_case(3, 48, 65, 80, FAULT_CRC_PAYLOAD, 0, 33, 48, 8);
      if (only == 0 || only == 5)
        rewind_case(0, 48, 33, 48, FAULT_CRC_PAYLOAD, 1, 20, 32, 8);
      if (only == 0 || only == 6)
        rewind_case(1, 40, 40, 96, FAULT_LONGER, 0, 33, 48, 8);
    end
    final_checks("rewinds");
  endtask

  // One admitted bad packet at a time among good packets of 33 to 48 B at line rate, on all four planes at once. The
  // good packets behind each bad one start at its first bank, and the gap before the next bad packet steps through
  // the slot phases.
  task automatic test_rewind_wait();
    int rounds;
    int good;
    bit [31:0] admit_old [4];
    bit [31:0] error_old [4];
    rounds = 8;
    good = 6;
    reg_write(REG_TIMEOUT, 512);
    next_psn = state.rng.range(0, PSN_MASK);
    start_traffic_base(next_psn);
    foreach (state.latency_beats[p])
      state.latency_beats[p] = 0;
    for (int p = 0; p < 4; p++) begin
      reg_read(REG_ADMIT + 16 * p, admit_old[p]);
      reg_read(REG_ERROR + 16 * p, error_old[p]);
    end

    // Plan the rounds on all four planes, each bad packet ahead of every good one but in the window
    for (int p = 0; p < 4; p++) begin
      int position;
      position = p;
      for (int round = 0; round < rounds; round++) begin
        slot_t s;
        s = state.blank_slot(p, position, state.rng.range(33, 48));
        s.fault = FAULT_CRC_PAYLOAD;
        s.psn = psn_add(next_psn, 400 + rounds * p + round);
        state.slots.push_back(s);
        position += 3;
        for (int k = 0; k < good; k++) begin
          state.plan_data(p, position, state.rng.range(33, 48), 1);
          position += 3;
        end
        position += 20 + (round + 3 * p) % 8;
      end
    end
    next_psn = state.assign_psns(next_psn);
    state.emit_plan();
    state.note($sformatf("%0d rounds of one bad and %0d good packets of 33 to 48 B on all four planes", rounds, good));
    settle(300);

    // Check that every packet took its decision and every bad one ended as an error
    for (int p = 0; p < 4; p++) begin
      bit [31:0] admit_new;
      bit [31:0] error_new;
      reg_read(REG_ADMIT + 16 * p, admit_new);
      reg_read(REG_ERROR + 16 * p, error_new);
      state.note($sformatf("plane %0d: ADMIT%0d +%0d, ERROR%0d +%0d", p, p, 16'(admit_new - admit_old[p]), p,
                           16'(error_new - error_old[p])));
      if (16'(admit_new - admit_old[p]) != 16'(rounds * (good + 1)) || 16'(error_new - error_old[p]) != 16'(rounds))
        state.fail($sformatf("plane %0d admitted %0d of %0d packets and counted %0d of %0d errors", p,
                             16'(admit_new - admit_old[p]), rounds * (good + 1), 16'(error_new - error_old[p]),
                             rounds));
    end
    final_checks("rewind_wait");
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "equal256": test_equal256();
      "short": test_short();
      "plane_reset": test_plane_reset();
      "core_reset": test_core_reset();
      "errors": test_errors();
      "spill": test_spill();
      "reservation": test_reservation();
      "stuck_e": test_stuck_e();
      "corrupt_jump": test_corrupt_jump();
      "config": test_config();
      "random": test_random();
      "late_stall": test_late_stall();
      "late_load": test_late_load();
      "banks": test_banks();
      "reset_spill": test_reset_spill();
      "reset_tail": test_reset_tail();
      "rewinds": test_rewinds();
      "rewind_wait": test_rewind_wait();
      default: state.fail($sformatf("unknown test %s", state.test_name));
    endcase
  endtask

  // Start

  // Seed the bench's generator from the seed and one test's name
  function automatic prng test_rng(string name);
    prng rng;
    rng = new(64'(state.seed) * 64'd1000003 + 64'(name.len()) * 64'd7919 + 64'(name[0]));
    return rng;
  endfunction

  function automatic real test_allowance(string name);
    case (name)
      "workload": return 40000;
      "random": return 60000;
      "reservation": return 120000;
      "late_load": return 90000;
      default: return 50000;
    endcase
  endfunction

  initial begin
    real period_ns;
    string run_tests;
    string tests [$];
    state = new();
    state.errors = 0;
    state.finished = 0;
    state.core_cycle = 0;
    judging = 0;
    state.epoch = 0;
    state.core_resets = 0;
    watchdog_ns = 0;
    watchdog_end = 0;
    state.last_activity = 0;
    state.rel_beat_count = 0;
    state.order_valid = 0;
    state.e_write_pending = 0;
    state.epoch_released = 0;
    state.epoch_late_spilled = 0;
    state.responses_seen = 0;
    state.cfg_next_tag = 1000;
    state.cfg_serial = 0;
    state.cfg_last_serial = -1;
    state.cfg_overflow_drops = 0;
    state.spill_low_run = 0;
    state.last_low_run = 0;
    state.late_low_before = 0;
    rel_hold = 0;
    spill_hold = 0;
    core_low_before = 0;
    rel_offered = 0;
    spill_offered = 0;
    for (int s = 0; s < 5; s++) begin
      state.sp_active[s] = 0;
      state.sp_frame[s] = -1;
      state.sp_cell[s] = 0;
      state.sp_late[s] = 0;
      state.sp_low_max[s] = 0;
    end
    for (int p = 0; p < 4; p++) begin
      state.sp_last_id[p] = -1;
      state.plane_resets[p] = 0;
      state.latency_beats[p] = 0;
      state.on_wire[p] = state.idle_beat();
      state.side_low[p] = 1;
      state.accept_from[p] = 0.0;
    end
    state.model_reset();

    // Take one test or a list of tests, run in turn
    if (!$value$plusargs("test=%s", run_tests))
      run_tests = "workload";
    begin
      int from;
      from = 0;
      for (int i = 0; i <= run_tests.len(); i++)
        if (i == run_tests.len() || run_tests[i] == ",") begin
          tests.push_back(run_tests.substr(from, i - 1));
          from = i + 1;
        end
    end
    state.test_name = tests[0];
    if (!$value$plusargs("seed=%d", state.seed))
      state.seed = 1;
    state.trace_on = $test$plusargs("trace");
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.853;
    state.core_period = period_ns;
    state.rng = test_rng(state.test_name);
    state.noise = new(64'(state.seed) + 64'd77);

    // Give every reset a falling edge before the first clock edge
    // A simulated synchronizer acts on the edge, where a power-on reset acts by its level, so a random start would
    // otherwise leave the reset copies low until the first clock edge.
    core_rst_n = 1;
    for (int p = 0; p < 4; p++)
      plane_rst_n[p] = 1;
    #0.001;

    // Clocks, resets and idle inputs
    core_clk = 0;
    core_rst_n = 0;
    rel_tready = 0;
    spill_tready = 0;
    rel_ready_pct = 100;
    spill_ready_pct = 100;
    scan_en = 0;
    scan_in = '0;
    for (int p = 0; p < 4; p++) begin
      plane_clk[p] = 0;
      plane_rst_n[p] = 0;
      plane_tvalid[p] = 0;
      plane_tlast[p] = 0;
      plane_tdata[p] = '0;
      plane_tkeep[p] = '0;
      state.plane_period[p] = PLANE_PERIOD * (1.0 + (state.rng.fraction() * 10.0 - 5.0) * 1.0e-6);
      state.plane_phase[p] = state.rng.fraction() * PLANE_PERIOD;
    end
    if (state.trace_on) begin
      $display("TRACE CFG rel_tready 0.000 0");
      $display("TRACE CFG spill_tready 0.000 0");
    end
    $display("%s seed %0d, %0d banks: core period %0.3f ns, plane periods %0.7f %0.7f %0.7f %0.7f ns", run_tests,
             state.seed, N_BANKS, state.core_period, state.plane_period[0], state.plane_period[1], state.plane_period[2], state.plane_period[3]);
    fork
      run_core_clock();
      run_plane_clock(0);
      run_plane_clock(1);
      run_plane_clock(2);
      run_plane_clock(3);
    join_none

    watchdog_ns = test_allowance(tests[0]);
    watchdog_end = watchdog_ns;

    // Refuse a bank count that this build does not pass to the design
`ifndef RLB_BENCH_BANKS
    if (N_BANKS != 8)
      state.fail($sformatf("N_BANKS is %0d, but this build passes no bank count to the design", N_BANKS));
`endif

    // Power-on reset, then let every reset synchronizer settle
    #(40.0 + state.rng.fraction() * 3.0);
    core_rst_n = 1;
    for (int p = 0; p < 4; p++) begin
      plane_rst_n[p] = 1;
      state.side_low[p] = 0;
      state.accept_from[p] = $realtime + 16.0 * state.plane_period[p];
    end
    if (state.trace_on) begin
      $display("TRACE CFG reset core 0.000 %0.3f", $realtime);
      for (int p = 0; p < 4; p++)
        $display("TRACE CFG reset plane%0d 0.000 %0.3f", p, $realtime);
    end
    repeat (2) @(posedge core_clk);
    judging = 1;
    repeat (60) @(posedge core_clk);

    foreach (tests[k]) begin
      state.test_name = tests[k];
      if (k > 0) begin
        state.note($sformatf("%s: start", tests[k]));
        state.rng = test_rng(tests[k]);
        watchdog_ns = test_allowance(tests[k]);
        watchdog_end = $realtime + watchdog_ns;
      end
      run_test(tests[k]);
    end
    state.test_name = run_tests;
    state.finish_run();
  end

endmodule
