// Release output unit test
`timescale 1ns/1ps
module rlb_release_out_tb;

  localparam int CELLS = 3000;

  logic           clk = 1'b0;
  logic           rst = 1'b1;
  logic           scan_en = 1'b0;
  logic [1:0]     issue_valid = 2'd0;
  logic [2*4-1:0] issue_slot = '0;
  logic [1:0]     lane_valid = 2'd0;
  logic [2*5-1:0] lane_seq = '0;
  logic [1:0]     lane_last = 2'd0;
  logic [2*5-1:0] lane_bytes = '0;
  logic [2*2-1:0] lane_plane = '0;
  logic [511:0]   lane_data = '0;
  logic [4:0]     rob_base;
  logic [3:0]     release_done;
  logic           resp_valid = 1'b0;
  logic [255:0]   resp_data = '0;
  logic           resp_take;
  logic [511:0]   rel_tdata;
  logic [63:0]    rel_tkeep;
  logic           rel_tlast;
  logic [0:0]     rel_tuser;
  logic           rel_tvalid;
  logic           rel_tready = 1'b0;

  rlb_release_out dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .issue_valid  (issue_valid),
    .issue_slot   (issue_slot),
    .lane_valid   (lane_valid),
    .lane_seq     (lane_seq),
    .lane_last    (lane_last),
    .lane_bytes   (lane_bytes),
    .lane_plane   (lane_plane),
    .lane_data    (lane_data),
    .rob_base     (rob_base),
    .release_done (release_done),
    .resp_valid   (resp_valid),
    .resp_data    (resp_data),
    .resp_take    (resp_take),
    .rel_tdata    (rel_tdata),
    .rel_tkeep    (rel_tkeep),
    .rel_tlast    (rel_tlast),
    .rel_tuser    (rel_tuser),
    .rel_tvalid   (rel_tvalid),
    .rel_tready   (rel_tready)
  );

  always #1 clk = ~clk;

  // Cells in release order
  logic [255:0] cell_data [CELLS];
  bit           cell_last [CELLS];
  int           cell_bytes [CELLS];
  int           cell_plane [CELLS];
  int           cell_position [CELLS];
  bit           delivered [CELLS];
  int           cell_count = 0;
  int           next_out = 0;
  int           errors = 0;
  int           responses_sent = 0;
  int           responses_seen = 0;
  bit           at_boundary = 1'b1;
  int           done_count [4] = '{default: 0};
  int           done_expected [4] = '{default: 0};
  logic [255:0] response_queue [$];
  logic [255:0] held [$];
  int           commands = 0;
  int           dropped = 0;

  // Port history for the stream rules
  bit           stalled = 1'b0;
  logic [511:0] stalled_data;
  logic [63:0]  stalled_keep;
  logic [1:0]   stalled_flags;
  bit           loaded = 1'b0;
  bit           load_boundary = 1'b1;
  int           valid_run = 0;
  int           valid_run_before = 0;
  int           shown = 0;

  // Check the stream rules at the port
  // A beat held with rel_tready low must not change. A packet may not start while a response has been
  // pending since the cycle before the port showed the beat ahead of it (or since the cycle before an
  // empty port), because the output stage takes its next beat behind a held one.
  always @(posedge clk) begin
    if (!rst) begin
      if (stalled && (!rel_tvalid || rel_tdata != stalled_data || rel_tkeep != stalled_keep
                      || {rel_tlast, rel_tuser[0]} != stalled_flags)) begin
        $display("FAIL beat changed while stalled");
        errors++;
      end
      if (loaded && rel_tvalid) begin
        if (!rel_tuser[0]) begin
          if (load_boundary && valid_run_before >= (shown > 0 ? shown : 1)) begin
            $display("FAIL packet started ahead of a waiting response");
            errors++;
          end
          load_boundary = rel_tlast;
        end
      end
      stalled = rel_tvalid && !rel_tready;
      stalled_data = rel_tdata;
      stalled_keep = rel_tkeep;
      stalled_flags = {rel_tlast, rel_tuser[0]};
      shown = loaded ? int'(rel_tvalid) : shown + 1;
      loaded = !rel_tvalid || rel_tready;
      valid_run_before = valid_run;
      valid_run = resp_valid ? valid_run + 1 : 0;
    end
  end

  // Check every beat against the cells in order
  always @(posedge clk) begin
    if (!rst) begin
      for (int p = 0; p < 4; p++) done_count[p] += int'(release_done[p]);
      if (resp_take) response_queue.push_back(resp_data);
      if (rel_tvalid && rel_tready) begin
        if (rel_tuser[0]) begin
          responses_seen++;
          if (!at_boundary || !rel_tlast || rel_tkeep != {32'd0, 32'hffff_ffff}
              || response_queue.size() == 0 || rel_tdata[255:0] != response_queue[0]) begin
            $display("FAIL response beat %0d", responses_seen);
            errors++;
          end
          if (response_queue.size() != 0) void'(response_queue.pop_front());
        end else begin
          logic [63:0] keep;
          bit          last;
          keep = {32'd0, 32'hffff_ffff >> (32 - cell_bytes[next_out])};
          last = cell_last[next_out];
          if (rel_tdata[255:0] != cell_data[next_out]) begin
            $display("FAIL cell %0d data", next_out);
            errors++;
          end
          if (!cell_last[next_out]) begin
            keep[63:32] = 32'hffff_ffff >> (32 - cell_bytes[next_out + 1]);
            last = cell_last[next_out + 1];
            if (rel_tdata[511:256] != cell_data[next_out + 1]) begin
              $display("FAIL cell %0d data", next_out + 1);
              errors++;
            end
            next_out++;
          end
          next_out++;
          if (rel_tkeep != keep || rel_tlast != last) begin
            $display("FAIL beat before cell %0d: keep %h last %b, expected %h %b", next_out, rel_tkeep, rel_tlast, keep, last);
            errors++;
          end
          at_boundary = last;
        end
      end
    end
  end

  // Hold up to two responses until taken, as the configuration unit does
  task automatic command();
    commands++;
    if (held.size() < 2) begin
      held.push_back({8{$urandom}});
      responses_sent++;
    end else begin
      dropped++;
    end
    resp_valid = 1'b1;
    resp_data = held[0];
  endtask

  task automatic cycle();
    bit taking;
    taking = resp_take;
    @(posedge clk);
    #0.1;
    if (taking) begin
      void'(held.pop_front());
    end
    resp_valid = held.size() != 0;
    resp_data = resp_valid ? held[0] : '0;
  endtask

  initial begin
    int psn;
    int base;
    int position;
    int picks [2];

    // Make packets of 1 to 9 cells over four planes, each starting at an even position
    position = 0;
    while (cell_count < CELLS - 20) begin
      int length;
      int plane;
      length = 20 + ($urandom % 300);
      plane = $urandom % 4;
      done_expected[plane]++;
      for (int k = 0; k < (length + 31) / 32; k++) begin
        cell_data[cell_count] = {8{$urandom}};
        cell_last[cell_count] = k == (length + 31) / 32 - 1;
        cell_bytes[cell_count] = cell_last[cell_count] ? (length - 1) % 32 + 1 : 32;
        cell_plane[cell_count] = plane;
        cell_position[cell_count] = position;
        position++;
        delivered[cell_count] = 1'b0;
        cell_count++;
      end
      position += position % 2;
    end

    repeat (3) @(posedge clk);
    #0.1;
    rst = 1'b0;

    // Land two cells a cycle in any order within the window, with responses and a stalling port
    // Positions are announced a cycle ahead of the data, as the read scheduler does.
    base = 0;
    picks = '{-1, -1};
    while (next_out < cell_count || picks[0] >= 0 || picks[1] >= 0) begin
      int picked;
      lane_valid = 2'd0;
      for (int l = 0; l < 2; l++) begin
        if (picks[l] >= 0) begin
          lane_valid[l] = 1'b1;
          lane_seq[5*l +: 5] = 5'(cell_position[picks[l]]);
          lane_last[l] = cell_last[picks[l]];
          lane_bytes[5*l +: 5] = 5'(cell_bytes[picks[l]] - 1);
          lane_plane[2*l +: 2] = 2'(cell_plane[picks[l]]);
          lane_data[256*l +: 256] = cell_data[picks[l]];
        end
      end
      picked = 0;
      picks = '{-1, -1};
      issue_valid = 2'd0;
      base = next_out;
      for (int k = 0; k < 24 && picked < 2; k++) begin
        int c;
        c = base + ($urandom % 16);
        if (c < cell_count && !delivered[c] && 5'(cell_position[c]) - rob_base < 5'd16) begin
          delivered[c] = 1'b1;
          picks[picked] = c;
          issue_valid[picked] = 1'b1;
          issue_slot[4*picked +: 4] = 4'(cell_position[c]);
          picked++;
        end
      end
      rel_tready = ($urandom % 4) != 0;
      if (responses_sent < 60 && ($urandom % 30) == 0) begin
        command();
      end
      cycle();
    end
    lane_valid = 2'd0;
    rel_tready = 1'b1;
    repeat (200) cycle();
    if (resp_valid) begin
      $display("FAIL a response was never sent");
      errors++;
    end

    // Offer four commands with rel_tready low: three are answered, the fourth is dropped
    $display("four commands with rel_tready low");
    rel_tready = 1'b0;
    dropped = 0;
    for (int k = 0; k < 4; k++) begin
      command();
      repeat (6) cycle();
    end
    if (dropped != 1 || held.size() != 2 || !rel_tvalid || !rel_tuser[0]) begin
      $display("FAIL %0d dropped, %0d held, rel_tvalid %b rel_tuser %b", dropped, held.size(), rel_tvalid, rel_tuser[0]);
      errors++;
    end
    rel_tready = 1'b1;
    repeat (20) cycle();
    if (responses_seen != responses_sent || resp_valid) begin
      $display("FAIL %0d of %0d responses sent", responses_seen, responses_sent);
      errors++;
    end
    for (int p = 0; p < 4; p++) begin
      if (done_count[p] != done_expected[p]) begin
        $display("FAIL plane %0d: %0d packets done, expected %0d", p, done_count[p], done_expected[p]);
        errors++;
      end
    end
    $display("%0d cells and %0d responses checked", next_out, responses_seen);
    if (errors == 0) begin
      $display("PASS rlb_release_out_tb");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
