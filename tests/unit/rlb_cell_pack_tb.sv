// Cell packer testbench
module rlb_cell_pack_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         beat_valid = 1'b0;
  logic [127:0] beat_data = '0;
  logic         beat_first = 1'b0;
  logic         beat_last = 1'b0;
  logic [4:0]   beat_bytes = 5'd16;
  logic         beat_bad = 1'b0;
  logic         beat_ready;
  logic         cell_valid;
  logic [255:0] cell_data;
  logic         cell_first;
  logic         cell_last;
  logic [5:0]   cell_bytes;
  logic         cell_bad;
  logic         cell_ready = 1'b0;

  rlb_cell_pack dut (.*);

  always #5 clk = !clk;

  // Expected cells, in order
  typedef struct packed {
    logic [127:0] low;
    logic [127:0] high;
    logic         two_beats;
    logic         first;
    logic         last;
    logic [5:0]   bytes;
    logic         bad;
  } cell_t;

  cell_t expected [$];
  int    errors = 0;
  int    cells_seen = 0;
  int    packets_sent = 0;
  int    cuts = 0;

  localparam int PACKETS = 3000;

  // Drive random packets with gaps
  task automatic send_packet(input int beats, input int last_bytes, input logic bad, input int cut_at);
    cell_t expect_cell;
    for (int b = 0; b < beats; b++) begin
      logic [127:0] word;
      word = {$urandom, $urandom, $urandom, $urandom};
      if (b == cut_at) begin
        beat_valid = 1'b0;
        rst = 1'b1;
        repeat (3) @(negedge clk);
        expected.delete();
        rst = 1'b0;
        cuts++;
        return;
      end
      while ($urandom_range(3) == 0) begin
        beat_valid = 1'b0;
        @(negedge clk);
      end
      beat_valid = 1'b1;
      beat_data = word;
      beat_first = b == 0;
      beat_last = b == beats - 1;
      beat_bytes = b == beats - 1 ? 5'(last_bytes) : 5'd16;
      beat_bad = b == beats - 1 ? bad : 1'b0;
      if (b % 2 == 0) begin
        expect_cell.low = word;
        expect_cell.high = '0;
        expect_cell.first = b == 0;
        expect_cell.two_beats = 1'b0;
        expect_cell.bytes = 6'(b == beats - 1 ? last_bytes : 16);
      end else begin
        expect_cell.high = word;
        expect_cell.two_beats = 1'b1;
        expect_cell.bytes = 6'(16 + (b == beats - 1 ? last_bytes : 16));
      end
      expect_cell.last = b == beats - 1;
      expect_cell.bad = b == beats - 1 ? bad : 1'b0;
      if (b % 2 == 1 || b == beats - 1) begin
        expected.push_back(expect_cell);
      end
      while (!beat_ready) begin
        @(negedge clk);
      end
      @(negedge clk);
    end
    beat_valid = 1'b0;
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;
    $display("rlb_cell_pack_tb: sending %0d packets", PACKETS);
    for (int p = 0; p < PACKETS; p++) begin
      send_packet($urandom_range(1, 12), $urandom_range(1, 16), $urandom_range(5) == 0,
                  $urandom_range(40) == 0 ? $urandom_range(0, 11) : -1);
      packets_sent++;
      if (packets_sent % 1000 == 0) begin
        $display("rlb_cell_pack_tb: %0d packets sent, %0d cells checked", packets_sent, cells_seen);
      end
    end
    repeat (20) @(posedge clk);
    if (expected.size() != 0) begin
      $display("ERROR: %0d cells never left the packer", expected.size());
      errors++;
    end
    if (errors == 0) begin
      $display("%0d packets, %0d cells, %0d resets", packets_sent, cells_seen, cuts);
      $display("PASS rlb_cell_pack_tb");
    end else begin
      $display("FAIL rlb_cell_pack_tb: %0d errors", errors);
    end
    $finish;
  end

  // Accept cells with random back-pressure
  always @(posedge clk) begin
    cell_ready <= $urandom_range(2) != 0;
  end

  // Compare every cell that leaves
  always @(posedge clk) begin
    if (!rst && cell_valid && cell_ready) begin
      cell_t want;
      cells_seen++;
      if (expected.size() == 0) begin
        $display("ERROR: unexpected cell at %0t", $time);
        errors++;
      end else begin
        // Copy the head, then delete it. Verilator 5.046 returns zero when
        // pop_front takes the last element of a queue of wide packed values.
        want = expected[0];
        expected.delete(0);
        if (cell_data[127:0] !== want.low || (want.two_beats && cell_data[255:128] !== want.high)
            || cell_first !== want.first || cell_last !== want.last || cell_bytes !== want.bytes
            || cell_bad !== want.bad) begin
          $display("ERROR: cell %0d differs at %0t: first %b/%b last %b/%b bytes %0d/%0d bad %b/%b",
                   cells_seen, $time, cell_first, want.first, cell_last, want.last,
                   cell_bytes, want.bytes, cell_bad, want.bad);
          errors++;
        end
      end
      if (errors > 10) begin
        $display("FAIL rlb_cell_pack_tb: too many errors");
        $finish;
      end
    end
  end

endmodule
