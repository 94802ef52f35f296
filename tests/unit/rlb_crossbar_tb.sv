// Bank crossbar unit test
`timescale 1ns/1ps
module rlb_crossbar_tb;

  localparam int N = 8;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic [3:0]       cell_plan = 4'd0;
  logic [4*11-1:0]  cell_aux = '0;
  logic [4*256-1:0] cell_data = '0;
  logic [4*3-1:0]   slot_bank;
  logic [3:0]       write_plan;
  logic [N*4-1:0]   write_owner;
  logic [2*N-1:0]   read_bank = '0;
  logic [2*8-1:0]   read_row = '0;
  logic [N-1:0]     ram_ce;
  logic [N-1:0]     ram_we;
  logic [N*8-1:0]   ram_addr;
  logic [N*256-1:0] ram_wdata;
  logic [N*256-1:0] ram_rdata = '0;
  logic [2*256-1:0] lane_data;

  rlb_crossbar #(
    .N_BANKS (N)
  ) dut (
    .clk       (clk),
    .rst       (rst),
    .cell_plan (cell_plan),
    .cell_aux  (cell_aux),
    .cell_data (cell_data),
    .slot_bank (slot_bank),
    .write_plan  (write_plan),
    .write_owner (write_owner),
    .read_bank (read_bank),
    .read_row  (read_row),
    .ram_ce    (ram_ce),
    .ram_we    (ram_we),
    .ram_addr  (ram_addr),
    .ram_wdata (ram_wdata),
    .ram_rdata (ram_rdata),
    .lane_data (lane_data)
  );

  always #1 clk = ~clk;

  int     errors = 0;
  int     t = 0;
  int     writes = 0;
  int     reads = 0;
  logic [3:0] plan_history [$];
  logic [2*N-1:0] next_bank = '0;
  logic [2*8-1:0] next_row = '0;
  int     slot_history [4][$];

  function automatic int owned(input int plane, input int cycle);
    return (cycle + plane * N / 4) % N;
  endfunction

  initial begin
    repeat (3) @(posedge clk);
    #0.1;
    rst = 1'b0;

    // Cycle t counts from the first cycle out of reset
    for (t = 0; t < 2000; t++) begin
      logic [N-1:0] written;

      // Drive this cycle's cells, plans and reads
      for (int p = 0; p < 4; p++) begin
        cell_aux[11*p +: 11] = {8'($urandom), 3'(owned(p, t))};
        cell_data[256*p +: 256] = {8{$urandom}};
      end
      plan_history.push_back(cell_plan);
      cell_plan = 4'($urandom);
      read_bank = next_bank;
      read_row = next_row;
      @(negedge clk);

      // Check the slot announced three cycles ahead
      for (int p = 0; p < 4; p++) begin
        if (int'(slot_bank[3*p +: 3]) != owned(p, t + 3)) begin
          $display("FAIL cycle %0d: plane %0d slot %0d, expected %0d", t, p, slot_bank[3*p +: 3], owned(p, t + 3));
          errors++;
        end
      end

      // Check this cycle's writes, planned two cycles ago at the partition
      written = '0;
      if (plan_history.size() >= 2) begin
        logic [3:0] active;
        active = plan_history[plan_history.size() - 2];
        for (int p = 0; p < 4; p++) begin
          if (active[p]) begin
            int b;
            b = owned(p, t);
            if (written[b]) begin
              $display("FAIL cycle %0d: two planes own bank %0d", t, b);
              errors++;
            end
            written[b] = 1'b1;
            if (!ram_we[b] || !ram_ce[b] || ram_addr[8*b +: 8] != cell_aux[11*p+3 +: 8]
                || ram_wdata[256*b +: 256] != cell_data[256*p +: 256]) begin
              $display("FAIL cycle %0d: bank %0d does not take plane %0d", t, b, p);
              errors++;
            end
            writes++;
          end
        end
      end
      for (int b = 0; b < N; b++) begin
        if (!written[b] && ram_we[b]) begin
          $display("FAIL cycle %0d: bank %0d written without a plan", t, b);
          errors++;
        end
        for (int l = 0; l < 2; l++) begin
          if (read_bank[N*l + b] && (ram_we[b] || !ram_ce[b] || ram_addr[8*b +: 8] != read_row[8*l +: 8])) begin
            $display("FAIL cycle %0d: lane %0d read of bank %0d lost", t, l, b);
            errors++;
          end
          reads += int'(read_bank[N*l + b]);
        end
        if (!written[b] && !read_bank[b] && !read_bank[N + b] && ram_ce[b]) begin
          $display("FAIL cycle %0d: bank %0d enabled without an access", t, b);
          errors++;
        end
      end

      // Plan up to two reads of the next cycle around its writes
      next_bank = '0;
      for (int l = 0; l < 2; l++) begin
        int b;
        b = $urandom % N;
        if ((write_plan & write_owner[4*b +: 4]) == 4'd0 && next_bank[b] == 1'b0 && ($urandom % 4 != 0)) begin
          next_bank[N*l + b] = 1'b1;
        end
        next_row[8*l +: 8] = 8'($urandom);
      end
      @(posedge clk);
      #0.1;
    end

    // Check the read select of each lane, registered a cycle after its bank is named, and the lanes
    // registered a cycle after that
    cell_plan = 4'd0;
    read_bank = '0;
    repeat (3) @(posedge clk);
    #0.1;
    for (int b = 0; b < N; b++) begin
      ram_rdata[256*b +: 256] = {8{32'(b * 1000 + 7)}};
    end
    for (int b = 0; b < N; b++) begin
      read_bank = '0;
      read_bank[b] = 1'b1;
      read_bank[N + N - 1 - b] = 1'b1;
      @(posedge clk);
      #0.1;
      read_bank = '0;
      @(posedge clk);
      #0.1;
      if (lane_data[255:0] != ram_rdata[256*b +: 256] || lane_data[511:256] != ram_rdata[256*(N-1-b) +: 256]) begin
        $display("FAIL lane select of bank %0d", b);
        errors++;
      end
    end
    repeat (2) @(posedge clk);
    #0.1;
    if (lane_data != '0) begin
      $display("FAIL lanes not idle without a select");
      errors++;
    end

    $display("%0d writes and %0d reads checked", writes, reads);
    if (errors == 0) begin
      $display("PASS rlb_crossbar_tb");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
