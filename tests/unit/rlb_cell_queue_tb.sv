// Cell queue testbench
module rlb_cell_queue_tb;

  localparam int N_BANKS = 8;
  localparam int CELLS = 20000;
  localparam int PLANE = 1;
  localparam int OFFSET = PLANE * N_BANKS / 4;
  localparam int PLACES = 5;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         q_valid = 1'b0;
  logic [1:0]   q_kind = 2'd0;
  logic         q_last = 1'b0;
  logic [10:0]  q_aux = 11'd0;
  logic [255:0] q_data = '0;
  logic         q_hold = 1'b0;
  logic         q_ready;
  logic         q_release = 1'b0;
  logic         q_cancel = 1'b0;
  logic [2:0]   slot_q;
  logic [1:0]   cell_kind;
  logic         cell_last;
  logic [10:0]  cell_aux;
  logic [255:0] cell_data;
  logic         cell_plan;

  rlb_cell_queue #(.N_BANKS(N_BANKS)) dut (.*);

  always #5 clk = !clk;

  // Model the top's slot counter and the partition's input register.
  // Cycle t owns bank (s + OFFSET) mod N, and slot_q names cycle t + 2.
  int cycle = 0;
  int slot_count = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    slot_count <= rst ? 0 : (slot_count + 1) % N_BANKS;
  end

  function automatic int owned_bank(input int count);
    return (count + OFFSET) % N_BANKS;
  endfunction

  assign slot_q = 3'(owned_bank(slot_count + 2));

  typedef struct packed {
    logic [1:0]   kind;
    logic         last;
    logic [10:0]  aux;
    logic [255:0] data;
  } entry_t;

  entry_t expected [$];
  int     plan_at [$];
  int     errors = 0;
  int     sent = 0;
  int     pushed = 0;
  int     longest_wait = 0;
  int     push_cycle [$];
  int     plan_count = 0;
  int     full_cycles = 0;
  int     last_out = 0;
  int     queued_behind = 0;
  int     held_runs = 0;
  int     cancelled_cells = 0;

  // Push cells: runs of bank writes at consecutive banks, spill and configuration
  // A run of bank writes is a packet. Its first three cells are held unless they end it, and a bad packet pushes no
  // last cell and is cancelled a few cycles after its last push: its cells leave only when it had more than three.
  initial begin
    int next_bank;
    int run;
    int kind;
    bit bad;
    int start_bank;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    $display("rlb_cell_queue_tb: pushing %0d cells at N_BANKS %0d", CELLS, N_BANKS);
    next_bank = $urandom_range(N_BANKS - 1);
    while (pushed < CELLS) begin
      kind = $urandom_range(9) < 7 ? 1 : $urandom_range(2, 3);
      run = $urandom_range(1, 8);
      if ($urandom_range(3) == 0) begin
        next_bank = $urandom_range(N_BANKS - 1);
      end
      bad = kind == 1 && $urandom_range(2) == 0;
      start_bank = next_bank;
      for (int i = 0; i < run; i++) begin
        entry_t entry;
        entry.kind = 2'(kind);
        entry.last = i == run - 1 && !bad;
        entry.data = {8{$urandom}};
        if (kind == 1) begin
          entry.aux = {8'($urandom), 3'(next_bank)};
          next_bank = (next_bank + 1) % N_BANKS;
        end else begin
          entry.aux = 11'($urandom);
        end
        repeat ($urandom_range(4) == 0 ? $urandom_range(1, 12) : $urandom_range(0, 1)) @(negedge clk);
        q_valid = 1'b1;
        q_kind = entry.kind;
        q_last = entry.last;
        q_aux = entry.aux;
        q_data = entry.data;
        q_hold = kind == 1 && i < 3 && !entry.last;
        while (!q_ready) begin
          @(negedge clk);
        end

        // Count the stay of held cells from the push that releases them
        if (kind == 1 && i == 3 || entry.last && kind == 1) begin
          for (int k = 1; k <= (i < 3 ? i : 3); k++) begin
            push_cycle[push_cycle.size() - k] = cycle;
          end
        end
        expected.push_back(entry);
        push_cycle.push_back(cycle);
        pushed++;
        @(negedge clk);
        q_valid = 1'b0;
        q_hold = 1'b0;
        if (pushed % 5000 == 0) begin
          $display("rlb_cell_queue_tb: %0d cells pushed, %0d sent", pushed, sent);
        end
      end

      // Cancel a bad packet, whose cells are all held when it has three or fewer
      if (bad) begin
        int cells;
        cells = run < 4 ? run : 0;
        repeat ($urandom_range(2)) @(negedge clk);
        q_cancel = 1'b1;
        @(negedge clk);
        q_cancel = 1'b0;
        for (int k = 0; k < cells; k++) begin
          expected.delete(expected.size() - 1);
          void'(push_cycle.pop_back());
        end
        pushed -= cells;
        cancelled_cells += cells;
        held_runs++;
        if (cells != 0) begin
          next_bank = start_bank;
        end
      end
    end
    repeat (40) @(negedge clk);
    if (expected.size() != 0) begin
      $display("ERROR: %0d cells never left", expected.size());
      errors++;
    end
    if (plan_at.size() != 0) begin
      $display("ERROR: %0d plans without a bank write", plan_at.size());
      errors++;
    end
    // Bound the stay by five cells in order, each leaving within one rotation of the one ahead, and the plan two
    // cycles ahead of the output register
    if (longest_wait > PLACES * N_BANKS + 3) begin
      $display("ERROR: a cell waited %0d cycles", longest_wait);
      errors++;
    end
    if (errors == 0) begin
      $display("%0d cells, %0d bank writes planned, longest stay %0d cycles, full %0d cycles, %0d queued behind another",
               sent, plan_count, longest_wait, full_cycles, queued_behind);
      $display("%0d bad packets, %0d cells cancelled", held_runs, cancelled_cells);
      $display("PASS rlb_cell_queue_tb");
    end else begin
      $display("FAIL rlb_cell_queue_tb: %0d errors", errors);
    end
    $finish;
  end

  // Check order, slots and plans at the output register
  always @(posedge clk) begin
    if (!rst) begin
      if (cell_plan) begin
        plan_at.push_back(cycle + 2);
        plan_count++;
      end
      if (cell_kind == 2'd0 && cell_last) begin
        $display("ERROR: cell_last while idle at cycle %0d", cycle);
        errors++;
      end

      // Check that the queue takes cells until it holds five
      // A cell leaves the count here when it reaches the output register, in the cycle after its place is freed, and
      // the queue takes a cell in the cycle that a place is freed, so it is full only with five counted cells.
      if (!q_ready && pushed - sent < PLACES) begin
        $display("ERROR: q_ready low with %0d cells held at cycle %0d", pushed - sent, cycle);
        errors++;
      end
      if (!q_ready) begin
        full_cycles++;
      end
      if (cell_kind == 2'd1) begin
        if (plan_at.size() == 0 || plan_at[0] != cycle) begin
          $display("ERROR: bank write at cycle %0d without a plan two cycles before", cycle);
          errors++;
        end else begin
          void'(plan_at.pop_front());
        end
        if (int'(cell_aux[2:0]) != owned_bank(slot_count)) begin
          $display("ERROR: bank %0d written in the slot of bank %0d at cycle %0d",
                   cell_aux[2:0], owned_bank(slot_count), cycle);
          errors++;
        end
      end else if (plan_at.size() != 0 && plan_at[0] == cycle) begin
        $display("ERROR: plan at cycle %0d without a bank write", cycle);
        errors++;
        void'(plan_at.pop_front());
      end
      if (cell_kind != 2'd0) begin
        entry_t want;
        int waited;
        int pushed_at;
        sent++;
        if (expected.size() == 0) begin
          $display("ERROR: unexpected cell at cycle %0d", cycle);
          errors++;
        end else begin
          // Copy the head, then delete it. Verilator 5.046 returns zero when
          // pop_front takes the last element of a queue of wide packed values.
          want = expected[0];
          expected.delete(0);
          pushed_at = push_cycle.pop_front();
          waited = cycle - pushed_at;
          if (waited > longest_wait) begin
            longest_wait = waited;
          end

          // Check that a cell already queued when the cell ahead committed leaves within one rotation of it
          // The cell ahead committed three cycles before it left, and a push is stored a cycle after it is offered.
          if (pushed_at + 4 < last_out && cycle - last_out > N_BANKS) begin
            $display("ERROR: cell %0d left %0d cycles after the cell ahead of it", sent, cycle - last_out);
            errors++;
          end
          if (pushed_at + 4 < last_out) begin
            queued_behind++;
          end
          last_out = cycle;
          if (cell_kind !== want.kind || cell_last !== want.last || cell_aux !== want.aux
              || cell_data !== want.data) begin
            $display("ERROR: cell %0d differs at cycle %0d: kind %0d/%0d aux %h/%h",
                     sent, cycle, cell_kind, want.kind, cell_aux, want.aux);
            errors++;
          end
        end
      end
      if (errors > 10) begin
        $display("FAIL rlb_cell_queue_tb: too many errors");
        $finish;
      end
    end
  end

endmodule
