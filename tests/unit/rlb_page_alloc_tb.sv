// Page allocator unit test
`timescale 1ns/1ps
module rlb_page_alloc_tb;

  localparam int PAGE_CELLS = 32;
  localparam int RAISE_WAIT = 3 + 2 * 4 + 1;

  logic           clk = 1'b0;
  logic           rst = 1'b1;
  logic [3:0]     page_req = 4'd0;
  logic [3:0]     page_valid;
  logic [4*6-1:0] page_id;
  logic [4*7-1:0] resv_held = '0;
  logic [4*7-1:0] target = {4{7'd16}};
  logic [4*7-1:0] resv_pages;
  logic           order_valid = 1'b0;
  logic [1:0]     order_plane = 2'd0;
  logic [1:0]     order_stream = 2'd0;
  logic [7:0]     order_cells = 8'd0;
  logic [3:0]     order_room;
  logic [3:0]     release_done = 4'd0;
  logic [3:0]     late_done = 4'd0;
  logic [4*2-1:0] free_cells;
  logic [2*6-1:0] lookup_page = '0;
  logic [2*6-1:0] lookup_next;

  rlb_page_alloc #(
    .N_BANKS (8)
  ) dut (
    .clk          (clk),
    .rst          (rst),
    .page_req     (page_req),
    .page_valid   (page_valid),
    .page_id      (page_id),
    .resv_held    (resv_held),
    .target       (target),
    .resv_pages   (resv_pages),
    .order_valid  (order_valid),
    .order_plane  (order_plane),
    .order_stream (order_stream),
    .order_cells  (order_cells),
    .order_room   (order_room),
    .release_done (release_done),
    .late_done    (late_done),
    .free_cells   (free_cells),
    .lookup_page  (lookup_page),
    .lookup_next  (lookup_next)
  );

  always #1 clk = ~clk;

  int     errors = 0;
  longint cycle = 0;
  int     held [4][$];
  longint request_time [4][$];
  int     worst_grant = 0;
  int     written [4];
  int     freed_total [4];
  int     released_pages [4];
  int     credit_allowed [4];
  int     packet_cells [4][4096];
  bit     packet_done [4][4096];
  int     packet_count [4];
  int     pending_index [4][2][4096];
  int     pending_head [4][2];
  int     pending_tail [4][2];
  int     owner [64];

  // Check grants against the bench's own page map
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      for (int p = 0; p < 4; p++) begin
        if (page_valid[p]) begin
          int page;
          int wait_cycles;
          page = int'(page_id[6*p +: 6]);
          if (owner[page] != -1) begin
            $display("FAIL grant: page %0d to plane %0d is held by plane %0d", page, p, owner[page]);
            errors++;
          end
          owner[page] = p;
          held[p].push_back(page);
          wait_cycles = int'(cycle - request_time[p].pop_front());
          if (wait_cycles > worst_grant) worst_grant = wait_cycles;
        end
        freed_total[p] += int'(free_cells[2*p +: 2]);
        if (freed_total[p] > credit_allowed[p]) begin
          $display("FAIL plane %0d: %0d cells freed, only %0d done in chain order", p, freed_total[p], credit_allowed[p]);
          errors++;
        end
        while (freed_total[p] >= (released_pages[p] + 1) * PAGE_CELLS) begin
          released_pages[p]++;
          written[p] -= PAGE_CELLS;
          owner[held[p][0]] = -1;
          void'(held[p].pop_front());
        end
      end
    end
  end

  // Credit packets in chain order as the bench completes them
  function automatic void update_allowed(input int p);
    int total;
    total = 0;
    for (int k = 0; k < packet_count[p]; k++) begin
      if (!packet_done[p][k]) break;
      total += packet_cells[p][k];
    end
    credit_allowed[p] = total;
  endfunction

  task automatic request(input int p);
    @(negedge clk);
    page_req[p] = 1'b1;
    request_time[p].push_back(cycle + 1);
    @(negedge clk);
    page_req[p] = 1'b0;
  endtask

  initial begin
    foreach (owner[i]) owner[i] = -1;
    for (int p = 0; p < 4; p++) begin
      written[p] = 0;
      freed_total[p] = 0;
      released_pages[p] = 0;
      packet_count[p] = 0;
      pending_head[p] = '{0, 0};
      pending_tail[p] = '{0, 0};
      credit_allowed[p] = 0;
    end
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // Two pages for every plane after reset
    @(negedge clk);
    page_req = 4'hf;
    for (int p = 0; p < 4; p++) request_time[p].push_back(cycle + 1);
    @(negedge clk);
    for (int p = 0; p < 4; p++) request_time[p].push_back(cycle + 1);
    @(negedge clk);
    page_req = 4'h0;
    repeat (12) @(negedge clk);
    for (int p = 0; p < 4; p++) begin
      if (held[p].size() != 2) begin
        $display("FAIL reset grants: plane %0d holds %0d pages", p, held[p].size());
        errors++;
      end
    end
    $display("reset grants done, worst wait %0d cycles", worst_grant);

    // Random traffic: packets fill pages, finish out of stream order, pages return
    for (int step = 0; step < 3000; step++) begin
      int p;
      @(negedge clk);
      order_valid = 1'b0;
      release_done = 4'd0;
      late_done = 4'd0;
      p = $urandom % 4;

      // Write a packet into the plane's pages when they have room
      if (order_room[p] && ($urandom % 3) == 0) begin
        int cells;
        int stream;
        cells = 1 + ($urandom % 40);
        stream = $urandom % 3;
        if (written[p] + cells <= (held[p].size() - 1) * PAGE_CELLS) begin
          order_valid = 1'b1;
          order_plane = 2'(p);
          order_stream = 2'(stream);
          order_cells = 8'(cells);
          written[p] += cells;
          packet_cells[p][packet_count[p]] = cells;
          packet_done[p][packet_count[p]] = stream == 2;
          if (stream != 2) begin
            pending_index[p][stream][pending_tail[p][stream]] = packet_count[p];
            pending_tail[p][stream]++;
          end
          packet_count[p]++;
        end
      end

      // Finish the oldest packet of a random stream
      for (int q = 0; q < 4; q++) begin
        int stream;
        stream = $urandom % 2;
        if (($urandom % 4) == 0 && pending_head[q][stream] != pending_tail[q][stream]) begin
          int index;
          index = pending_index[q][stream][pending_head[q][stream]];
          pending_head[q][stream]++;
          packet_done[q][index] = 1'b1;
          if (stream == 0) release_done[q] = 1'b1;
          else late_done[q] = 1'b1;
        end
      end

      // Ask for a spare page when the plane runs low
      for (int q = 0; q < 4; q++) begin
        if (written[q] > (held[q].size() - 2) * PAGE_CELLS && request_time[q].size() == 0) begin
          page_req[q] = 1'b1;
          request_time[q].push_back(cycle + 1);
        end else begin
          page_req[q] = 1'b0;
        end
      end

      // Update what chain order allows to be freed
      for (int q = 0; q < 4; q++) begin
        update_allowed(q);
      end

      // Follow each chain through the lookup port
      lookup_page[5:0] = 6'(held[p][0]);
      #0.5;
      if (held[p].size() > 1 && lookup_next[5:0] != 6'(held[p][1])) begin
        $display("FAIL chain: plane %0d page %0d links to %0d, expected %0d", p, held[p][0], lookup_next[5:0], held[p][1]);
        errors++;
      end
    end
    @(negedge clk);
    page_req = 4'd0;
    order_valid = 1'b0;
    release_done = 4'd0;
    late_done = 4'd0;

    // Finish everything and let the reports drain
    for (int q = 0; q < 4; q++) begin
      for (int s = 0; s < 2; s++) begin
        while (pending_head[q][s] != pending_tail[q][s]) begin
          int index;
          @(negedge clk);
          release_done = 4'd0;
          late_done = 4'd0;
          index = pending_index[q][s][pending_head[q][s]];
          pending_head[q][s]++;
          packet_done[q][index] = 1'b1;
          if (s == 0) release_done[q] = 1'b1;
          else late_done[q] = 1'b1;
          update_allowed(q);
        end
      end
    end
    @(negedge clk);
    release_done = 4'd0;
    late_done = 4'd0;
    repeat (200) @(negedge clk);
    for (int q = 0; q < 4; q++) begin
      update_allowed(q);
      if (freed_total[q] != credit_allowed[q]) begin
        $display("FAIL plane %0d: %0d cells freed of %0d", q, freed_total[q], credit_allowed[q]);
        errors++;
      end
    end
    $display("traffic done, worst grant wait %0d cycles", worst_grant);
    if (worst_grant > 8) begin
      $display("FAIL grant took %0d cycles", worst_grant);
      errors++;
    end

    // A cut takes effect at once, a raise waits for the hold and the held report
    for (int p = 0; p < 4; p++) resv_held[7*p +: 7] = 7'd16;
    target = {7'd16, 7'd16, 7'd28, 7'd4};
    repeat (4) @(negedge clk);
    if (resv_pages[6:0] != 7'd4 || resv_pages[13:7] != 7'd16) begin
      $display("FAIL cut: booked %0d and %0d", resv_pages[6:0], resv_pages[13:7]);
      errors++;
    end
    repeat (30) @(negedge clk);
    if (resv_pages[13:7] != 7'd16) begin
      $display("FAIL raise: plane 1 raised to %0d while plane 0 still holds 16", resv_pages[13:7]);
      errors++;
    end

    // Wait for the report's register, the count, the room and one turn of each plane, a turn every second cycle
    resv_held[6:0] = 7'd10;
    repeat (RAISE_WAIT) @(negedge clk);
    if (resv_pages[13:7] != 7'd22) begin
      $display("FAIL raise: plane 1 booked %0d, expected 22 while plane 0 holds 10", resv_pages[13:7]);
      errors++;
    end
    resv_held[6:0] = 7'd3;
    repeat (RAISE_WAIT) @(negedge clk);
    if (resv_pages[13:7] != 7'd28) begin
      $display("FAIL raise: plane 1 booked %0d, expected 28", resv_pages[13:7]);
      errors++;
    end
    $display("booking done");

    if (errors == 0) begin
      $display("PASS rlb_page_alloc_tb");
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

