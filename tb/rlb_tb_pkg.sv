// Amur-RLB testbench package

`timescale 1ns / 1ps

package rlb_tb_pkg;

  // Header types
  localparam int TYPE_DATA   = 0;
  localparam int TYPE_MARKER = 1;
  localparam int TYPE_CONFIG = 2;

  // Register map
  localparam int REG_ID            = 'h00;
  localparam int REG_CTRL          = 'h04;
  localparam int REG_EXPECT        = 'h08;
  localparam int REG_TIMEOUT       = 'h0C;
  localparam int REG_SPILL_TIMEOUT = 'h10;
  localparam int REG_RESV_FIXED    = 'h14;
  localparam int REG_RESV_NOW      = 'h18;
  localparam int REG_MARKER        = 'h1C;
  localparam int REG_OFFSET        = 'h20;
  localparam int REG_ADMIT         = 'h40;
  localparam int REG_SPILL         = 'h44;
  localparam int REG_DROP          = 'h48;
  localparam int REG_ERROR         = 'h4C;
  localparam int REG_RELEASED      = 'h80;
  localparam int REG_LATE_SPILLED  = 'h84;
  localparam int REG_LATE_FREED    = 'h88;
  localparam int REG_SPILL_CUT     = 'h8C;
  localparam int REG_CFG_DROPPED   = 'h90;
  localparam int REG_MARKS_PASSED  = 'h94;

  localparam bit [31:0] ID_VALUE = 32'h524C_4201;

  // Frame outcomes
  localparam int OUT_NONE     = 0;
  localparam int OUT_RELEASED = 1;
  localparam int OUT_SPILLED  = 2;
  localparam int OUT_CUT      = 3;
  localparam int OUT_BAD      = 4;
  localparam int OUT_SPILLING = 5;

  // Faults that a test can put into a data frame
  localparam int FAULT_NONE          = 0;
  localparam int FAULT_CRC_PAYLOAD   = 1;
  localparam int FAULT_CRC_FIELD     = 2;
  localparam int FAULT_RUNT_ARRIVED  = 3;
  localparam int FAULT_RUNT_HEADER   = 4;
  localparam int FAULT_OVER_ARRIVED  = 5;
  localparam int FAULT_OVER_HEADER   = 6;
  localparam int FAULT_LONGER        = 7;
  localparam int FAULT_SHORTER       = 8;
  localparam int FAULT_KEEP_MIDDLE   = 9;
  localparam int FAULT_KEEP_HOLE     = 10;
  localparam int FAULT_KEEP_ZERO     = 11;
  localparam int FAULT_TYPE          = 12;
  localparam int FAULT_PSN_CORRUPT   = 13;
  localparam int FAULT_COUNT         = 14;

  localparam int PSN_MASK = 24'hFF_FFFF;

  function automatic int psn_add(int psn, int delta);
    return (psn + delta) & PSN_MASK;
  endfunction

  // Distance d = (a - b) mod 2^24
  function automatic int psn_dist(int a, int b);
    return (a - b) & PSN_MASK;
  endfunction

  // Pseudo-random numbers (xorshift64*), independent of the simulator's seed
  class prng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int range(int low, int high);
      bit [31:0] span;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function real fraction();
      return real'(next()) / 4294967296.0;
    endfunction
  endclass

  // CRC-32 as zlib computes it
  function automatic bit [31:0] crc_step(bit [31:0] state, byte unsigned value);
    state ^= {24'b0, value};
    repeat (8)
      state = state[0] ? (state >> 1) ^ 32'hEDB8_8320 : (state >> 1);
    return state;
  endfunction

  function automatic bit [31:0] crc_run(bit [31:0] state, ref byte unsigned data[], input int first, input int count);
    for (int i = first; i < first + count; i++)
      state = crc_step(state, data[i]);
    return state;
  endfunction

  function automatic bit [31:0] crc_word(bit [31:0] state, bit [31:0] word);
    for (int i = 0; i < 4; i++)
      state = crc_step(state, word[8*i +: 8]);
    return state;
  endfunction

  // Find four bytes that take the CRC register from state to target.
  // The register after four bytes is affine in their 32 bits, so one
  // GF(2) elimination solves it.
  function automatic bit [31:0] crc_patch(bit [31:0] state, bit [31:0] target);
    bit [31:0] base;
    bit [31:0] rows [32];
    bit [31:0] rhs;
    bit [31:0] column;
    bit [31:0] solution;
    int rank;
    base = crc_word(state, 32'h0);
    foreach (rows[j])
      rows[j] = '0;
    for (int i = 0; i < 32; i++) begin
      column = crc_word(state, 32'h1 << i) ^ base;
      for (int j = 0; j < 32; j++)
        rows[j][i] = column[j];
    end
    rhs = target ^ base;
    rank = 0;
    for (int col = 0; col < 32; col++) begin
      int pivot;
      bit [31:0] swap_row;
      bit swap_bit;
      pivot = -1;
      for (int r = rank; r < 32; r++)
        if (pivot < 0 && rows[r][col])
          pivot = r;
      if (pivot < 0)
        continue;
      swap_row = rows[pivot];
      rows[pivot] = rows[rank];
      rows[rank] = swap_row;
      swap_bit = rhs[pivot];
      rhs[pivot] = rhs[rank];
      rhs[rank] = swap_bit;
      for (int r = 0; r < 32; r++)
        if (r != rank && rows[r][col]) begin
          rows[r] ^= rows[rank];
          rhs[r] ^= rhs[rank];
        end
      rank++;
    end
    solution = '0;
    for (int r = 0; r < 32; r++)
      for (int col = 0; col < 32; col++)
        if (rows[r] == (32'h1 << col))
          solution[col] = rhs[r];
    return solution;
  endfunction

  // One frame as the plane input sees it: valid beats from a start to
  // tlast, or to tvalid falling
  class frame;
    int id;
    int plane;
    byte unsigned data [];
    bit [15:0] keep [];
    bit gap_end;
    int fault;

    // Header fields as sent
    int kind;
    int length_field;
    int psn;
    int marker_id;

    // Verdict of the packet rules
    bit good;
    string why;

    // Bench bookkeeping
    int epoch;
    bit sampled;
    bit affected;
    bit blocked;
    real reset_end;
    bit cut_sure;
    int outcome;
    int out_source;
    bit out_late;
    bit expect_late;
    bit expect_ahead;
    bit expect_release;
    int cfg_tag;
    real t_first;
    real t_last;
    real t_rel_first;
    real t_rel_last;
    bit dropped_by_gap_rule;
    int spill_transfers;
    bit [31:0] close_keep;
    bit [1:0] close_user;

    function new(int id, int plane);
      this.id = id;
      this.plane = plane;
      gap_end = 0;
      fault = FAULT_NONE;
      epoch = 0;
      sampled = 0;
      affected = 0;
      blocked = 0;
      cut_sure = 0;
      outcome = OUT_NONE;
      out_source = -1;
      out_late = 0;
      expect_late = 0;
      expect_ahead = 0;
      expect_release = 0;
      cfg_tag = -1;
      t_first = 0;
      t_last = 0;
      t_rel_first = 0;
      t_rel_last = 0;
      dropped_by_gap_rule = 0;
      spill_transfers = 0;
      close_keep = 0;
      close_user = 0;
    endfunction

    function int beats();
      return (data.size() + 15) / 16;
    endfunction

    function void put_byte(int index, int value);
      data[index] = 8'(value);
    endfunction

    function int get_le(int index, int count);
      int value;
      value = 0;
      for (int i = 0; i < count; i++)
        value |= int'(data[index + i]) << (8 * i);
      return value;
    endfunction

    function void put_le(int index, int count, bit [31:0] value);
      for (int i = 0; i < count; i++)
        data[index + i] = value[8*i +: 8];
    endfunction

    // Fill a whole packet: header, payload and CRC
    function void build(int kind, int length, int psn, int marker_id, prng rng);
      data = new[length];
      for (int i = 0; i < length; i++)
        data[i] = 8'(rng.next());
      data[0] = {4'(rng.next()), 4'(kind)};
      put_le(1, 2, 32'(length));
      put_le(3, 3, 32'(psn));
      data[6] = 8'(marker_id);
      data[7] = 8'h00;
      put_le(8, 4, 32'(id));
      seal();
    endfunction

    // Write the CRC over bytes 0 to size-5
    function void seal();
      bit [31:0] state;
      if (data.size() < 4)
        return;
      state = crc_run(32'hFFFF_FFFF, data, 0, data.size() - 4);
      put_le(data.size() - 4, 4, ~state);
    endfunction

    // Default byte enables for the driven bytes
    function void default_keep();
      int count;
      int rest;
      count = beats();
      keep = new[count];
      foreach (keep[i])
        keep[i] = 16'hFFFF;
      rest = data.size() % 16;
      if (count > 0 && rest != 0)
        keep[count - 1] = 16'((1 << rest) - 1);
    endfunction

    // Judge the frame by the packet rules
    function void classify();
      int arrived;
      int count;
      bit [31:0] state;
      bit [15:0] last_keep;
      count = keep.size();
      arrived = 0;
      foreach (keep[i])
        arrived += $countones(keep[i]);
      kind = data.size() > 0 ? int'(data[0][3:0]) : -1;
      length_field = data.size() >= 3 ? get_le(1, 2) : -1;
      psn = data.size() >= 6 ? get_le(3, 3) : -1;
      marker_id = data.size() >= 7 ? int'(data[6]) : -1;
      good = 1;
      why = "";
      if (gap_end) begin
        good = 0;
        why = "gap";
        return;
      end
      for (int i = 0; i < count - 1; i++)
        if (keep[i] != 16'hFFFF) begin
          good = 0;
          why = "tkeep";
          return;
        end
      last_keep = count > 0 ? keep[count - 1] : 16'h0;
      if (last_keep == 0 || (last_keep & (last_keep + 16'h1)) != 0) begin
        good = 0;
        why = "tkeep";
        return;
      end
      if (arrived < 20 || length_field < 20) begin
        good = 0;
        why = "runt";
        return;
      end
      if (arrived > 4096 || length_field > 4096) begin
        good = 0;
        why = "oversize";
        return;
      end
      if (arrived != length_field) begin
        good = 0;
        why = "length";
        return;
      end
      state = crc_run(32'hFFFF_FFFF, data, 0, arrived - 4);
      if (~state != 32'(get_le(arrived - 4, 4))) begin
        good = 0;
        why = "crc";
        return;
      end
      if (kind > 2 || (kind == TYPE_CONFIG && arrived != 32)) begin
        good = 0;
        why = "type";
        return;
      end
    endfunction

    function string describe();
      return $sformatf("frame %0d (plane %0d, type %0d, PSN %0d, %0d B, %s)", id, plane, kind, psn, data.size(),
                       good ? "good" : {"bad ", why});
    endfunction
  endclass

  // One configuration command and its response
  class cfg_cmd;
    int tag;
    int serial;
    int plane;
    byte unsigned request [32];
    bit [31:0] value;
    int status;
    bit done;
    bit must_drop;
    bit may_drop;
    bit lost;
    int expect_status;
    bit [31:0] expect_value;
    bit [31:0] expect_mask;
    int frame_id;

    function new();
      done = 0;
      must_drop = 0;
      may_drop = 0;
      lost = 0;
      status = -1;
      value = 0;
      expect_status = 0;
      expect_value = 0;
      expect_mask = 0;
      frame_id = -1;
    endfunction
  endclass

  localparam real PLANE_PERIOD = 1.28;
  localparam real RESET_NS = 20.5;
  localparam real GUARD_NS = 40.0;
  localparam int ACT_PLANE = 1;
  localparam int ACT_CORE = 2;
  localparam int ACT_BOTH = 3;

  typedef struct {
    int plane;
    int start;
    int length;
    int kind;
    int fault;
    int psn;
    int marker_id;
    int forge_from;
    int frame_id;
    int mark;
    bit expect_release;
    bit expect_late;
    bit expect_ahead;
  } slot_t;

  typedef struct {
    int plane;
    int position;
    int action;
    real phase;
  } action_t;

  typedef struct {
    bit valid;
    bit last;
    bit [127:0] data;
    bit [15:0] keep;
    int frame_id;
    int index;
    int action;
    real phase;
  } beat_t;


  // Testbench state and the checks that need no simulation time
  class bench;
    string test_name;
    int seed;
    real core_period;
    prng rng;
    prng noise;
    int errors;
    bit finished;
    bit trace_on;
    longint core_cycle;
    // Run control
    function void finish_run();
      if (finished)
        return;
      finished = 1;
      if (trace_on)
        $display("TRACE CFG end %0.3f", $realtime);
      if (errors == 0) begin
        $display("[%0.1f ns] %s done", $realtime, test_name);
        $display("BENCH PASS");
      end else begin
        $display("[%0.1f ns] %s: %0d checks failed", $realtime, test_name, errors);
        $display("BENCH FAIL");
      end
      $finish;
    endfunction

    function void fail(string message);
      if (finished)
        return;
      errors++;
      $display("BENCH FAIL [%0.3f ns, core cycle %0d] %s", $realtime, core_cycle, message);
      if (errors >= 25)
        finish_run();
    endfunction

    function void note(string message);
      if (finished)
        return;
      $display("[%0.1f ns] %s", $realtime, message);
    endfunction

    real plane_period [4];
    real plane_phase [4];
    frame frames [$];
    int plane_frames [4][$];
    int plane_started [4][$];
    int psn_index [int][$];
    int epoch;
    slot_t slots [$];
    action_t actions [$];
    int latency_beats [4];
    int marked_frame [int];
    // Frames and the traffic plan
    function frame new_frame(int plane);
      frame f;
      f = new(frames.size(), plane);
      frames.push_back(f);
      plane_frames[plane].push_back(f.id);
      return f;
    endfunction

    function void index_frame(frame f);
      if (f.good && f.kind == TYPE_DATA)
        psn_index[f.psn].push_back(f.id);
    endfunction

    function slot_t blank_slot(int plane, int start, int length);
      slot_t s;
      s.plane = plane;
      s.start = start;
      s.length = length;
      s.kind = TYPE_DATA;
      s.fault = FAULT_NONE;
      s.psn = -1;
      s.marker_id = 0;
      s.forge_from = -1;
      s.frame_id = -1;
      s.mark = -1;
      s.expect_release = 0;
      s.expect_late = 0;
      s.expect_ahead = 0;
      return s;
    endfunction

    function void plan_slot(slot_t s);
      slots.push_back(s);
    endfunction

    function void plan_data(int plane, int start, int length, bit expect_release = 0, int psn = -1);
      slot_t s;
      s = blank_slot(plane, start, length);
      s.expect_release = expect_release;
      s.psn = psn;
      slots.push_back(s);
    endfunction

    function void plan_marker(int plane, int start, int marker_id);
      slot_t s;
      s = blank_slot(plane, start, 32);
      s.kind = TYPE_MARKER;
      s.marker_id = marker_id;
      s.psn = int'(rng.next()) & PSN_MASK;
      slots.push_back(s);
    endfunction

    function void plan_existing(int plane, int start, int frame_id);
      slot_t s;
      s = blank_slot(plane, start, frames[frame_id].data.size());
      s.frame_id = frame_id;
      slots.push_back(s);
    endfunction

    function void plan_action(int plane, int position, int action, real phase);
      action_t a;
      a.plane = plane;
      a.position = position;
      a.action = action;
      a.phase = phase;
      actions.push_back(a);
    endfunction

    // Number data slots in the order the sender started them
    function int assign_psns(int next_psn);
      longint keys [$];
      foreach (slots[i])
        if (slots[i].kind == TYPE_DATA && slots[i].psn < 0 && slots[i].frame_id < 0)
          keys.push_back(((longint'(slots[i].start - latency_beats[slots[i].plane]) + 64'd1000000) * 4
                          + slots[i].plane) * 64'd1048576 + i);
      keys.sort();
      foreach (keys[k]) begin
        int i;
        i = int'(keys[k] % 64'd1048576);
        slots[i].psn = next_psn;
        next_psn = psn_add(next_psn, 1);
      end
      return next_psn;
    endfunction

    // Write fake headers of good packets with far PSNs into every beat from
    // first_beat on. Four bytes in each fake header set the CRC register back
    // to its initial value, so each fake and the real packet end with one
    // valid CRC.
    function void forge(frame f, int first_beat, int bogus_psn);
      bit [31:0] state;
      int length;
      length = f.data.size();
      state = crc_run(32'hFFFF_FFFF, f.data, 0, 16 * first_beat);
      for (int beat = first_beat; 16 * beat + 32 <= length; beat++) begin
        int base;
        base = 16 * beat;
        f.data[base] = 8'h10;
        f.put_le(base + 1, 2, 32'(length - base));
        f.put_le(base + 3, 3, 32'(psn_add(bogus_psn, 3 * beat)));
        f.data[base + 6] = 8'h00;
        f.data[base + 7] = 8'h00;
        state = crc_run(state, f.data, base, 12);
        f.put_le(base + 12, 4, crc_patch(state, 32'hFFFF_FFFF));
        state = 32'hFFFF_FFFF;
      end
      f.seal();
    endfunction

    function void apply_fault(frame f, int fault);
      int length;
      int count;
      length = f.data.size();
      f.fault = fault;
      case (fault)
        FAULT_CRC_PAYLOAD: begin
          int index;
          index = length > 20 ? rng.range(16, length - 5) : 12;
          f.data[index] ^= 8'(1 << rng.range(0, 7));
        end
        FAULT_CRC_FIELD: begin
          int index;
          index = length - rng.range(1, 4);
          f.data[index] ^= 8'(1 << rng.range(0, 7));
        end
        FAULT_RUNT_ARRIVED: begin
          f.data = new[18] (f.data);
          f.put_le(1, 2, 32'd18);
          f.seal();
          f.default_keep();
        end
        FAULT_RUNT_HEADER: begin
          f.put_le(1, 2, 32'(rng.range(0, 19)));
          f.seal();
        end
        FAULT_OVER_ARRIVED: begin
          f.data = new[4096 + 16 * rng.range(1, 4)] (f.data);
          f.put_le(1, 2, 32'(f.data.size()));
          f.seal();
          f.default_keep();
        end
        FAULT_OVER_HEADER: begin
          f.put_le(1, 2, 32'(rng.range(4097, 8000)));
          f.seal();
        end
        FAULT_LONGER: begin
          f.put_le(1, 2, 32'(length - rng.range(1, 16)));
          f.seal();
        end
        FAULT_SHORTER: begin
          f.put_le(1, 2, 32'(length + rng.range(1, 16)));
          f.seal();
        end
        FAULT_KEEP_MIDDLE: begin
          count = f.keep.size();
          if (count >= 2) begin
            int index;
            index = rng.range(0, count - 2);
            f.keep[index] &= ~(16'h1 << rng.range(0, 15));
          end
        end
        FAULT_KEEP_HOLE: begin
          count = f.keep.size();
          if (f.keep[count - 1] == 16'h1)
            f.keep[count - 1] = 16'h2;
          else
            f.keep[count - 1] &= 16'hFFFE;
        end
        FAULT_KEEP_ZERO: begin
          count = f.keep.size();
          f.data = new[16 * (count + 1)] (f.data);
          f.keep = new[count + 1] (f.keep);
          f.keep[count] = 16'h0;
        end
        FAULT_TYPE: begin
          f.data[0][3:0] = 4'(rng.range(3, 15));
          f.seal();
        end
        FAULT_PSN_CORRUPT:
          f.put_le(3, 3, 32'(psn_add(f.get_le(3, 3), 200)));
        default: ;
      endcase
    endfunction

    function frame slot_frame(slot_t s);
      frame f;
      if (s.frame_id >= 0)
        return frames[s.frame_id];
      f = new_frame(s.plane);
      f.build(s.kind, s.length, s.psn, s.marker_id, rng);
      if (s.forge_from >= 0)
        forge(f, s.forge_from, psn_add(s.psn, 5000));
      f.default_keep();
      apply_fault(f, s.fault);
      f.classify();
      f.expect_release = s.expect_release;
      f.expect_late = s.expect_late;
      f.expect_ahead = s.expect_ahead;
      index_frame(f);
      return f;
    endfunction

    beat_t beats [4][$];
    beat_t on_wire [4];
    int plane_resets [4];
    int core_resets;
    // Plane drivers
    function beat_t idle_beat();
      beat_t b;
      b.valid = 0;
      b.last = 0;
      b.data = '0;
      b.keep = '0;
      b.frame_id = -1;
      b.index = 0;
      b.action = 0;
      b.phase = 0.0;
      return b;
    endfunction

    function void push_idle(int p, int count);
      for (int i = 0; i < count; i++)
        beats[p].push_back(idle_beat());
    endfunction

    function void push_frame(int p, frame f);
      int count;
      count = f.keep.size();
      for (int i = 0; i < count; i++) begin
        beat_t b;
        b = idle_beat();
        b.valid = 1;
        b.last = (i == count - 1) && !f.gap_end;
        for (int j = 0; j < 16; j++)
          b.data[8*j +: 8] = 16 * i + j < f.data.size() ? f.data[16 * i + j] : 8'h00;
        b.keep = f.keep[i];
        b.frame_id = f.id;
        b.index = i;
        beats[p].push_back(b);
      end
    endfunction

    // Turn the plan into beats at the tail of each plane's queue
    function void emit_plan();
      for (int p = 0; p < 4; p++) begin
        int base;
        int position;
        int order [$];
        base = beats[p].size();
        position = 0;
        foreach (slots[i])
          if (slots[i].plane == p)
            order.push_back(i);
        order.sort() with (slots[item].start);
        foreach (order[k]) begin
          slot_t s;
          frame f;
          s = slots[order[k]];
          if (s.start < position)
            fail($sformatf("plan overlap on plane %0d at beat %0d", p, s.start));
          push_idle(p, s.start - position);
          position = s.start > position ? s.start : position;
          f = slot_frame(s);
          if (s.mark >= 0)
            marked_frame[s.mark] = f.id;
          push_frame(p, f);
          position += f.keep.size();
        end
        foreach (actions[k])
          if (actions[k].plane == p) begin
            int target;
            target = base + actions[k].position;
            while (beats[p].size() <= target)
              beats[p].push_back(idle_beat());
            beats[p][target].action = actions[k].action;
            beats[p][target].phase = actions[k].phase;
          end
      end
      slots.delete();
      actions.delete();
    endfunction

    function bit queues_empty();
      for (int p = 0; p < 4; p++)
        if (beats[p].size() != 0)
          return 0;
      return 1;
    endfunction

    // Plane side reset state: low while either reset pin is low, then
    // RESET_END = 16 plane cycles after the later rise
    bit side_low [4];
    real accept_from [4];

    // Judge a first beat against RESET_END. The edge one plane cycle before
    // RESET_END may go either way, because the count can start at the rise
    // or at the first edge after it.
    function int start_verdict(int p, real t);
      if (side_low[p] || t < accept_from[p] - plane_period[p] - 0.001)
        return 0;
      if (t < accept_from[p] - 0.001)
        return 1;
      return 2;
    endfunction

    function string blocked_reason(frame f);
      if (f.dropped_by_gap_rule)
        return "it is the rest of a packet cut by a gap";
      if (f.reset_end < 0)
        return $sformatf("its first beat came at %0.3f ns with a reset pin low", f.t_first);
      return $sformatf("its first beat came at %0.3f ns, %0.2f plane cycles before RESET_END at %0.3f ns", f.t_first,
                       (f.reset_end - f.t_first) / plane_period[f.plane], f.reset_end);
    endfunction

    // Record the beat that this plane edge samples
    function void sample_beat(int p, beat_t b);
      frame f;
      int verdict;
      f = frames[b.frame_id];
      verdict = start_verdict(p, $realtime);
      if (!f.sampled) begin
        f.sampled = 1;
        plane_started[p].push_back(f.id);
        f.epoch = epoch;
        f.t_first = $realtime;
        f.reset_end = side_low[p] ? -1.0 : accept_from[p];
        if (verdict == 0)
          f.blocked = 1;
        else if (verdict == 1)
          f.affected = 1;
      end else if (verdict != 2 && !f.blocked)
        f.affected = 1;
      if (b.index == f.keep.size() - 1)
        f.t_last = $realtime;
      if (trace_on && b.index == f.keep.size() - 1 && !f.dropped_by_gap_rule)
        trace_input(f);
    endfunction

    // Frames that a plane reset may cut: in progress, or ended within the
    // guard. One in progress whose first cell crossed well before the reset
    // is surely cut after reaching the core side, so ERROR must count it.
    // The plan creates every frame ahead of the run, so walk the frames this
    // plane has started, newest first, and stop at the first one that ended
    // before the guard.
    function void mark_recent(int p, bit plane_only);
      for (int k = plane_started[p].size() - 1; k >= 0; k--) begin
        frame f;
        f = frames[plane_started[p][k]];
        if (f.t_last != 0 && f.t_last < $realtime - GUARD_NS)
          break;
        if (f.blocked)
          continue;
        if (plane_only && f.t_last == 0 && f.keep.size() >= 2 && f.kind == TYPE_DATA &&
            f.t_first + plane_period[p] <= $realtime - GUARD_NS)
          f.cut_sure = 1;
        else
          f.affected = 1;
      end
    endfunction

    // Trace lines for the reference model
    function string hex_bytes(byte unsigned data [$]);
      string text;
      text = "";
      foreach (data[i])
        text = {text, $sformatf("%02h", data[i])};
      return text;
    endfunction

    function void trace_input(frame f);
      byte unsigned kept [$];
      bit keep_fault;
      keep_fault = f.fault == FAULT_KEEP_MIDDLE || f.fault == FAULT_KEEP_HOLE || f.fault == FAULT_KEEP_ZERO;
      foreach (f.keep[i])
        for (int j = 0; j < 16; j++)
          if (f.keep[i][j] && 16 * i + j < f.data.size())
            kept.push_back(f.data[16 * i + j]);
      if (kept.size() == 0)
        return;
      $display("TRACE IN %0d %0.3f %s%s", f.plane, $realtime, hex_bytes(kept),
               f.gap_end ? " gap" : keep_fault ? " tkeep" : "");
    endfunction

    bit [31:0] model_ctrl;
    bit [31:0] model_timeout;
    bit [31:0] model_spill_timeout;
    bit [31:0] model_resv_fixed;
    cfg_cmd cfg_by_tag [int];
    int cfg_next_tag;
    int cfg_serial;
    int cfg_last_serial;
    // Register model and configuration commands
    function void model_reset();
      model_ctrl = 32'h0000_000F;
      model_timeout = 2048;
      model_spill_timeout = 256;
      model_resv_fixed = 32'h1010_1010;
    endfunction

    function cfg_cmd cfg_make(int plane, int opcode, int address, bit [31:0] write_data, int reserved = 0);
      cfg_cmd c;
      frame f;
      c = new();
      c.tag = cfg_next_tag;
      cfg_next_tag++;
      c.serial = cfg_serial;
      cfg_serial++;
      c.plane = plane;
      f = new_frame(plane);
      f.build(TYPE_CONFIG, 32, 0, 0, rng);
      f.data[16] = 8'(opcode);
      f.data[17] = 8'(reserved);
      f.put_le(18, 2, 32'(address));
      f.put_le(20, 4, write_data);
      f.put_le(24, 4, 32'(c.tag));
      f.seal();
      f.default_keep();
      f.classify();
      f.cfg_tag = c.tag;
      foreach (c.request[i])
        c.request[i] = f.data[i];
      c.frame_id = f.id;
      c.must_drop = plane != 0;
      c.expect_status = -1;
      cfg_by_tag[c.tag] = c;
      return c;
    endfunction

    function bit [31:0] field_mask(int address);
      case (address)
        REG_CTRL: return 32'h0000_001F;
        REG_EXPECT: return 32'h80FF_FFFF;
        REG_TIMEOUT: return 32'h0000_FFFF;
        REG_SPILL_TIMEOUT: return 32'h0000_FFFF;
        REG_RESV_FIXED: return 32'h7F7F_7F7F;
        default: return 32'hFFFF_FFFF;
      endcase
    endfunction

    longint last_activity;
    int spill_low_run;
    byte unsigned rel_bytes [$];
    int rel_beat_count;
    real rel_first_time;
    bit order_valid;
    int last_psn;
    bit e_write_pending;
    int e_write_value;
    bit sp_active [5];
    string sp_hex [5];
    int sp_frame [5];
    int sp_cell [5];
    bit sp_late [5];
    int sp_low_max [5];
    int last_low_run;
    int late_low_before;
    int sp_last_id [4];
    int epoch_released;
    int epoch_late_spilled;
    int responses_seen;
    // Core-side monitors
    function void core_reset_begin();
      epoch++;
      core_resets++;
      rel_bytes.delete();
      rel_beat_count = 0;
      order_valid = 0;
      e_write_pending = 0;
      for (int s = 0; s < 5; s++) begin
        if (sp_active[s] && sp_frame[s] >= 0 && frames[sp_frame[s]].outcome == OUT_SPILLING)
          frames[sp_frame[s]].outcome = OUT_NONE;
        sp_active[s] = 0;
      end
      foreach (cfg_by_tag[tag])
        if (!cfg_by_tag[tag].done && frames[cfg_by_tag[tag].frame_id].sampled)
          cfg_by_tag[tag].lost = 1;
      epoch_released = 0;
      epoch_late_spilled = 0;
      model_reset();
      for (int p = 0; p < 4; p++)
        mark_recent(p, 0);
    endfunction

    // Check a finished release packet against the frames sent
    function void finish_release();
      int length;
      int psn;
      int found;
      bit same;
      frame f;
      length = rel_bytes.size();
      if (length < 20) begin
        fail($sformatf("released packet of %0d bytes is shorter than a header and CRC", length));
        return;
      end
      psn = int'(rel_bytes[3]) | (int'(rel_bytes[4]) << 8) | (int'(rel_bytes[5]) << 16);
      if ((int'(rel_bytes[1]) | (int'(rel_bytes[2]) << 8)) != length)
        fail($sformatf("released packet PSN %0d has %0d bytes but its header says %0d", psn, length,
                       int'(rel_bytes[1]) | (int'(rel_bytes[2]) << 8)));
      found = -1;
      if (psn_index.exists(psn))
        foreach (psn_index[psn][k]) begin
          f = frames[psn_index[psn][k]];
          if (found < 0 && f.outcome == OUT_NONE && f.data.size() == length) begin
            same = 1;
            for (int i = 0; i < length && same; i++)
              if (f.data[i] != rel_bytes[i])
                same = 0;
            if (same)
              found = f.id;
          end
        end
      if (found < 0) begin
        string detail;
        if (trace_on)
          $display("TRACE REL %0.3f %s", $realtime, hex_bytes(rel_bytes));
        detail = "no good frame with this PSN was sent";
        if (psn_index.exists(psn))
          foreach (psn_index[psn][k]) begin
            f = frames[psn_index[psn][k]];
            if (f.data.size() == length) begin
              same = 1;
              for (int i = 0; i < length && same; i++)
                if (f.data[i] != rel_bytes[i])
                  same = 0;
              if (same)
                detail = $sformatf("it equals frame %0d, which already left with outcome %0d", f.id, f.outcome);
              else
                detail = $sformatf("frame %0d has this PSN and length but other bytes", f.id);
            end else
              detail = $sformatf("frame %0d has this PSN but %0d bytes", f.id, f.data.size());
          end
        fail($sformatf("released packet PSN %0d (%0d B) matches no packet that was sent: %s", psn, length, detail));
        return;
      end
      f = frames[found];
      if (trace_on)
        $display("TRACE REL %0.3f %s", $realtime, hex_bytes(rel_bytes));
      if (f.epoch != epoch)
        fail($sformatf("%s released although a core reset cleared the buffer", f.describe()));
      if (f.blocked)
        fail($sformatf("%s released, but %s", f.describe(), blocked_reason(f)));
      if (f.cut_sure)
        fail($sformatf("%s released whole, but a plane reset cut it", f.describe()));
      if (order_valid) begin
        int d;
        d = psn_dist(psn, last_psn);
        if (d == 0 || d >= (1 << 23)) begin
          if (!(e_write_pending && psn_dist(psn, e_write_value) < (1 << 23)))
            fail($sformatf("release out of order: PSN %0d after PSN %0d (%s)", psn, last_psn, f.describe()));
        end
      end
      if (e_write_pending && psn_dist(psn, e_write_value) < (1 << 23))
        e_write_pending = 0;
      order_valid = 1;
      last_psn = psn;
      f.outcome = OUT_RELEASED;
      f.t_rel_first = rel_first_time;
      f.t_rel_last = $realtime;
      epoch_released++;
    endfunction

    function void take_response(bit [511:0] data);
      byte unsigned bytes [32];
      int tag;
      cfg_cmd c;
      foreach (bytes[i])
        bytes[i] = data[8*i +: 8];
      if (trace_on) begin
        byte unsigned listed [$];
        foreach (bytes[i])
          listed.push_back(bytes[i]);
        $display("TRACE CFG response %0.3f %s", $realtime, hex_bytes(listed));
      end
      tag = int'(bytes[24]) | (int'(bytes[25]) << 8) | (int'(bytes[26]) << 16) | (int'(bytes[27]) << 24);
      responses_seen++;
      if (!cfg_by_tag.exists(tag)) begin
        fail($sformatf("configuration response with tag %0d that no command carried", tag));
        return;
      end
      c = cfg_by_tag[tag];
      if (c.must_drop)
        fail($sformatf("response to configuration command tag %0d, which must be dropped", tag));
      if (c.lost)
        fail($sformatf("response to configuration command tag %0d after a core reset", tag));
      if (frames[c.frame_id].blocked)
        fail($sformatf("response to configuration command tag %0d, which arrived before the plane side left reset", tag));
      if (c.done)
        fail($sformatf("second response to configuration command tag %0d", tag));
      for (int i = 0; i < 28; i++)
        if ((i < 20 || i >= 24) && bytes[i] != c.request[i])
          fail($sformatf("response tag %0d byte %0d is 0x%02h, the request had 0x%02h", tag, i, bytes[i], c.request[i]));
      for (int i = 29; i < 32; i++)
        if (bytes[i] != 0)
          fail($sformatf("response tag %0d byte %0d is 0x%02h, not 0", tag, i, bytes[i]));
      c.value = {bytes[23], bytes[22], bytes[21], bytes[20]};
      c.status = int'(bytes[28]);
      c.done = 1;
      if (c.expect_status >= 0 && c.status != c.expect_status)
        fail($sformatf("response tag %0d (address 0x%02h, opcode %0d) has status %0d, expected %0d", tag,
                       int'(c.request[18]) | (int'(c.request[19]) << 8), c.request[16], c.status, c.expect_status));
      else if (c.status == 0 && ((c.value ^ c.expect_value) & c.expect_mask) != 0)
        fail($sformatf("response tag %0d (address 0x%02h) value 0x%08h, expected 0x%08h under mask 0x%08h", tag,
                       int'(c.request[18]) | (int'(c.request[19]) << 8), c.value, c.expect_value, c.expect_mask));
      if (c.serial < cfg_last_serial)
        fail($sformatf("response tag %0d overtook a later command", tag));
      cfg_last_serial = c.serial;
    endfunction

    function void take_release_beat(bit [511:0] rel_tdata, bit [63:0] rel_tkeep, bit rel_tlast, bit rel_tuser);
      last_activity = core_cycle;
      if (rel_tuser) begin
        if (rel_beat_count != 0)
          fail("configuration response inside a released packet");
        if (!rel_tlast)
          fail("configuration response without rel_tlast");
        if (rel_tkeep != 64'h0000_0000_FFFF_FFFF)
          fail($sformatf("configuration response rel_tkeep 0x%016h", rel_tkeep));
        take_response(rel_tdata);
        return;
      end
      if (!rel_tlast && rel_tkeep != '1)
        fail($sformatf("rel_tkeep 0x%016h on a beat before the last", rel_tkeep));
      if (rel_tlast && (rel_tkeep == 0 || (rel_tkeep & (rel_tkeep + 64'h1)) != 0))
        fail($sformatf("last beat rel_tkeep 0x%016h is not contiguous from byte 0", rel_tkeep));
      if (rel_beat_count == 0)
        rel_first_time = $realtime;
      rel_beat_count++;
      for (int i = 0; i < 64; i++)
        if (rel_tkeep[i])
          rel_bytes.push_back(rel_tdata[8*i +: 8]);
      if (rel_bytes.size() > 4096 + 64) begin
        fail("released packet runs past 4096 bytes without rel_tlast");
        rel_bytes.delete();
        rel_beat_count = 0;
      end
      if (rel_tlast) begin
        finish_release();
        rel_bytes.delete();
        rel_beat_count = 0;
      end
    endfunction

    function bit cell_matches(frame f, int cell_index, bit [255:0] data, bit [31:0] keep);
      for (int j = 0; j < 32; j++)
        if (keep[j]) begin
          if (32 * cell_index + j >= f.data.size())
            return 0;
          if (f.data[32 * cell_index + j] != data[8*j +: 8])
            return 0;
        end
      return 1;
    endfunction

    function int match_spill(int source, bit [255:0] data, bit [31:0] keep);
      if (source < 4) begin
        foreach (plane_frames[source][k]) begin
          frame f;
          f = frames[plane_frames[source][k]];
          if (f.id > sp_last_id[source] && f.outcome == OUT_NONE && f.sampled && cell_matches(f, 0, data, keep))
            return f.id;
        end
      end else begin
        int psn;
        psn = int'(data[31:24]) | (int'(data[39:32]) << 8) | (int'(data[47:40]) << 16);
        if (psn_index.exists(psn))
          foreach (psn_index[psn][k]) begin
            frame f;
            f = frames[psn_index[psn][k]];
            if (f.outcome == OUT_NONE && cell_matches(f, 0, data, keep))
              return f.id;
          end
      end
      return -1;
    endfunction

    function void take_spill_transfer(bit [255:0] spill_tdata, bit [31:0] spill_tkeep, bit spill_tlast,
                                     bit [2:0] spill_tid, bit [1:0] spill_tuser);
        int source;
      bit late;
      bit error;
      frame f;
      int cell_index;
      int need;
      bit [31:0] want_keep;
      last_activity = core_cycle;
      source = int'(spill_tid);
      late = spill_tuser[0];
      error = spill_tuser[1];
      if (source > 4) begin
        fail($sformatf("spill_tid %0d is not a source", source));
        return;
      end
      if (error && !spill_tlast)
        fail($sformatf("spill error bit without spill_tlast (source %0d)", source));
      if (!sp_active[source]) begin
        int id;
        id = match_spill(source, spill_tdata, spill_tkeep);
        sp_active[source] = 1;
        sp_hex[source] = "";
        sp_cell[source] = 0;
        sp_late[source] = late;
        sp_low_max[source] = 0;
        if (source == 4)
          late_low_before = last_low_run;
        sp_frame[source] = id;
        if (id < 0) begin
          fail($sformatf("spill transfer from source %0d (PSN field %0d, tkeep 0x%08h) starts no packet that was sent",
                         source, int'(spill_tdata[31:24]) | (int'(spill_tdata[39:32]) << 8) |
                         (int'(spill_tdata[47:40]) << 16), spill_tkeep));
        end else begin
          f = frames[id];
          f.outcome = OUT_SPILLING;
          f.out_source = source;
          f.out_late = late;
          if (f.kind != TYPE_DATA && f.good)
            fail($sformatf("%s left on the spill port", f.describe()));
          if (source == 4 && !f.good)
            fail($sformatf("%s read back from the buffer as late", f.describe()));
          if (f.epoch != epoch)
            fail($sformatf("%s spilled although a core reset came after it", f.describe()));
          if (f.blocked)
            fail($sformatf("%s left on spill, but %s", f.describe(), blocked_reason(f)));
        end
      end else if (late != sp_late[source])
        fail($sformatf("late bit changed inside a spilled packet (source %0d)", source));
      if (source == 4 && !late)
        fail("buffer spill transfer without the late bit");
      if (source == 4 && error && spill_tkeep != 0)
        fail($sformatf("buffer source closes a cut late packet with spill_tkeep 0x%08h, not 0", spill_tkeep));
      if (trace_on)
        for (int j = 0; j < 32; j++)
          if (spill_tkeep[j])
            sp_hex[source] = {sp_hex[source], $sformatf("%02h", spill_tdata[8*j +: 8])};
      if (sp_frame[source] >= 0) begin
        f = frames[sp_frame[source]];
        cell_index = sp_cell[source];
        need = f.data.size() - 32 * cell_index;
        if (f.good) begin
          want_keep = need >= 32 ? 32'hFFFF_FFFF : need > 0 ? 32'((64'h1 << need) - 1) : 32'h0;
          if (need <= 0)
            fail($sformatf("%s: spill transfer %0d past the packet's end", f.describe(), cell_index));
          else if (!(error && (source == 4 || f.affected || f.cut_sure))) begin
            if (spill_tkeep != want_keep)
              fail($sformatf("%s: spill transfer %0d (error %0d) tkeep 0x%08h, expected 0x%08h", f.describe(),
                             cell_index, error, spill_tkeep,
                             want_keep));
            if (!cell_matches(f, cell_index, spill_tdata, spill_tkeep)) begin
              int carried;
              carried = -1;
              for (int k = 0; k < (f.data.size() + 31) / 32; k++)
                if (carried < 0 && cell_matches(f, k, spill_tdata, spill_tkeep))
                  carried = k;
              fail($sformatf("%s: spill transfer %0d (source %0d, tlast %0d, error %0d) carries %s", f.describe(),
                             cell_index, source, spill_tlast, error,
                             carried >= 0 ? $sformatf("cell %0d of the packet", carried) : "bytes of no cell"));
            end
          end
          if (!error && spill_tlast != (need <= 32))
            fail($sformatf("%s: spill_tlast %0d on cell %0d of %0d", f.describe(), spill_tlast, cell_index,
                           (f.data.size() + 31) / 32));
        end else begin
          if (spill_tlast && !error)
            fail($sformatf("%s spilled without the error bit on its last transfer", f.describe()));
          if (cell_index > (f.data.size() + 31) / 32 + 1)
            fail($sformatf("%s: spill runs past the bytes that arrived", f.describe()));
        end
        if (f.expect_late && !late)
          fail($sformatf("%s is behind E but spilled without the late bit", f.describe()));
        if (f.expect_ahead && late)
          fail($sformatf("%s is ahead of E but spilled with the late bit", f.describe()));
      end
      sp_cell[source]++;

      // Keep the count and the closing transfer for the tests that judge a cut
      if (sp_frame[source] >= 0) begin
        f = frames[sp_frame[source]];
        f.spill_transfers++;
        if (spill_tlast) begin
          f.close_keep = spill_tkeep;
          f.close_user = spill_tuser;
        end
      end
      if (spill_tlast && trace_on)
        $display("TRACE SPILL %0d %0d %0d %0.3f %s", source, late, error, $realtime, sp_hex[source]);
      if (spill_tlast) begin
        if (sp_frame[source] >= 0) begin
          f = frames[sp_frame[source]];
          f.outcome = !f.good ? OUT_BAD : error ? OUT_CUT : OUT_SPILLED;
          if (source < 4)
            sp_last_id[source] = f.id;
          // A late packet popped during a stall can be cut before any of its transfers leaves, so the stall just
          // before its first transfer counts as well
          if (source == 4 && error && sp_low_max[4] < int'(model_spill_timeout[15:0]) - 2 &&
              late_low_before < int'(model_spill_timeout[15:0]) - 2)
            fail($sformatf("%s: late packet cut after only %0d cycles of spill_tready low (SPILL_TIMEOUT %0d)",
                           f.describe(), sp_low_max[4] > late_low_before ? sp_low_max[4] : late_low_before,
                           model_spill_timeout[15:0]));
          if (source == 4 && !error && sp_low_max[4] >= int'(model_spill_timeout[15:0]) + 8 &&
              sp_cell[4] + 3 <= (f.data.size() + 31) / 32)
            fail($sformatf("%s: late packet not cut after %0d cycles of spill_tready low", f.describe(),
                           sp_low_max[4]));
        end
        if (source == 4)
          epoch_late_spilled++;
        sp_active[source] = 0;
      end
    endfunction

    // Settling and the closing account
    function bit streams_idle();
      if (rel_beat_count != 0)
        return 0;
      for (int s = 0; s < 5; s++)
        if (sp_active[s])
          return 0;
      return 1;
    endfunction

    function int quiet_cycles();
      int timeout;
      timeout = int'(model_timeout[15:0]);
      return (timeout < 64 ? 64 : timeout) * 2 + 400;
    endfunction

    int cfg_overflow_drops;
    // Shared steps
    function int beats_for(int length);
      return (length + 15) / 16;
    endfunction

    function int ns_to_beats(real ns);
      return int'(ns / PLANE_PERIOD);
    endfunction

    function int random_length(int low, int high);
      return rng.range(low, high);
    endfunction

    // Fill [from, to) of one plane with back-to-back frames of 128 to 4096 B.
    // A measured segment ends in 256 beats of 128 B frames on every plane, so
    // the backlog on the release stream at the marked frame is short and alike
    // at both ends of the window. With end_short the last one carries the mark.
    function void fill_exact(int p, int from, int to, bit end_short, int mark);
      int position;
      int limit;
      position = from;
      limit = mark >= 0 ? to - 256 : to;
      while (position < limit) begin
        int rest;
        int count;
        rest = limit - position;
        if (rest <= 256)
          count = rest;
        else begin
          count = rng.range(8, 256);
          if (rest - count < 9)
            count = rest - 9;
        end
        plan_data(p, position, count == 8 ? 128 : 16 * count - rng.range(0, 15), 1);
        position += count;
      end

      // Close the segment with short packets
      for (position = limit; position < to; position += 8) begin
        slot_t s;
        s = blank_slot(p, position, 128);
        s.expect_release = 1;
        if (end_short && position + 8 >= to)
          s.mark = mark;
        slots.push_back(s);
      end
    endfunction

    // Random traffic on one plane with idle gaps; returns the end position
    function int fill_random(int p, int from, int to, int low, int high, int load_pct, bit expect_release);
      int position;
      position = from;
      while (1) begin
        int length;
        int count;
        length = random_length(low, high);
        count = beats_for(length);
        if (position + count > to)
          break;
        plan_data(p, position, length, expect_release);
        position += count;
        if (load_pct < 100)
          position += rng.range(0, 2 * count * (100 - load_pct) / load_pct);
      end
      return position;
    endfunction

    function void set_latencies(real spread_ns);
      for (int p = 0; p < 4; p++)
        latency_beats[p] = ns_to_beats(rng.fraction() * spread_ns);
    endfunction

    function real measure_gbps(int first_mark, int last_mark, output longint bytes);
      frame a;
      frame b;
      int span;
      a = frames[marked_frame[first_mark]];
      b = frames[marked_frame[last_mark]];
      span = psn_dist(b.psn, a.psn);
      bytes = 0;
      foreach (frames[i])
        if (frames[i].kind == TYPE_DATA && frames[i].outcome == OUT_RELEASED && frames[i].epoch == epoch) begin
          int d;
          d = psn_dist(frames[i].psn, a.psn);
          if (d > 0 && d <= span)
            bytes += frames[i].data.size();
        end
      if (a.outcome != OUT_RELEASED || b.outcome != OUT_RELEASED || b.t_rel_last <= a.t_rel_last)
        return 0.0;
      return 8.0 * bytes / (b.t_rel_last - a.t_rel_last);
    endfunction

  endclass

endpackage
