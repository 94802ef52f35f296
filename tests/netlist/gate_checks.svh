// Netlist checks shared by the level benches

  int failures = 0;

  // Hold every reset for a given number of core cycles, then watch the control outputs
  task automatic check_reset(int hold_cycles, int watch_cycles);
    int unknown_cycles;

    // A hold of 0 never asserts the resets, which shows the check failing
    void'($value$plusargs("reset_cycles=%d", hold_cycles));
    plane_rst_n = hold_cycles == 0;
    core_rst_n = hold_cycles == 0;
    repeat (hold_cycles) @(posedge core_clk);
    #0.1;
    plane_rst_n = 1;
    core_rst_n = 1;

    // Give the synchronizers and the reset handshake their cycles, then require known values
    repeat (8) @(posedge core_clk);
    unknown_cycles = 0;
    for (int cycle = 0; cycle < watch_cycles; cycle++) begin
      @(negedge core_clk);
      if ($isunknown(control)) begin
        if (unknown_cycles < 5) $display("reset: cycle %0d control outputs %b", cycle, control);
        unknown_cycles++;
      end
    end
    if (unknown_cycles > 0) begin
      $display("reset: FAIL, control outputs unknown in %0d of %0d cycles", unknown_cycles, watch_cycles);
      failures++;
    end else begin
      $display("reset: PASS, control outputs known in all %0d cycles after reset", watch_cycles);
    end
    $display("GATE %s", failures == 0 ? "PASS" : "FAIL");
  endtask

  // Shift random bits through every chain and find each chain's length and polarity
  localparam int MAX_CHAINS = 12;
  localparam int MAX_CYCLES = 8192;
  bit   sent [MAX_CHAINS][MAX_CYCLES];
  logic seen [MAX_CHAINS][MAX_CYCLES];
  int   lengths [MAX_CHAINS];

  task automatic check_scan(int chains);
    int cycles;
    int found;
    int polarity;
    bit match;
    cycles = 0;
    for (int chain = 0; chain < chains; chain++) begin
      string key;
      int length;
      key = $sformatf("length%0d=%%d", chain);
      length = 0;
      if (!$value$plusargs(key, length)) begin
        $display("scan: FAIL, no expected length for chain %0d", chain);
        failures++;
      end
      lengths[chain] = length;
      if (lengths[chain] + 200 > cycles) cycles = lengths[chain] + 200;
    end
    if (cycles > MAX_CYCLES) begin
      $display("scan: FAIL, chains longer than the bench holds (%0d cycles)", cycles);
      failures++;
      cycles = MAX_CYCLES;
    end
    scan_en = 1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < chains; chain++) begin
        sent[chain][cycle] = $urandom_range(1);
        scan_in[chain] = sent[chain][cycle];
      end
      @(posedge core_clk);
      #1;
      for (int chain = 0; chain < chains; chain++) seen[chain][cycle] = scan_out[chain];
      if (cycle % 1000 == 999) $display("scan: %0d of %0d cycles shifted", cycle + 1, cycles);
    end

    // Out bit k of a chain of n flops is in bit k - n + 1, once the first n - 1 bits have left
    for (int chain = 0; chain < chains; chain++) begin
      found = -1;
      polarity = 0;
      for (int delay = 1; delay < cycles - 100 && found < 0; delay++) begin
        for (int invert = 0; invert < 2 && found < 0; invert++) begin
          match = 1;
          for (int k = delay - 1; k < cycles && match; k++) begin
            if (seen[chain][k] !== (sent[chain][k - delay + 1] ^ invert[0])) match = 0;
          end
          if (match) begin
            found = delay;
            polarity = invert;
          end
        end
      end
      if (found < 0) begin
        $display("scan: FAIL, chain %0d does not shift (expected %0d flops)", chain, lengths[chain]);
        failures++;
      end else if (found != lengths[chain]) begin
        $display("scan: FAIL, chain %0d shifts through %0d flops, expected %0d", chain, found, lengths[chain]);
        failures++;
      end else begin
        $display("scan: PASS, chain %0d shifts through %0d flops%s", chain, found, polarity ? ", inverted" : "");
      end
    end
    $display("GATE %s", failures == 0 ? "PASS" : "FAIL");
  endtask
