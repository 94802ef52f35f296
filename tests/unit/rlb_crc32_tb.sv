// CRC unit testbench
`timescale 1ps/1ps
module rlb_crc32_tb;

  localparam int PACKETS = 400;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic [127:0] in_data = '0;
  logic [15:0]  in_keep = '0;
  logic         in_valid = 1'b0;
  logic         in_first = 1'b0;
  logic         in_last = 1'b0;
  logic         in_expect = 1'b0;
  logic         beat_valid = 1'b0;
  logic         beat_first = 1'b0;
  logic         beat_last = 1'b0;
  logic         beat_expect = 1'b0;
  logic         stage_check = 1'b0;
  logic         stage_expect = 1'b0;
  logic         crc_good;

  byte unsigned packet [4096];
  byte unsigned vector_bytes [];
  int           vector_lengths [];
  int           checked = 0;
  int           failed = 0;
  int           good_seen = 0;
  int           bad_seen = 0;
  bit [16:0]    tail_seen = '0;

  rlb_crc32 dut (
    .clk        (clk),
    .rst        (rst),
    .in_data    (in_data),
    .in_keep    (in_keep),
    .beat_valid (beat_valid),
    .beat_first (beat_first),
    .beat_last  (beat_last),
    .crc_good   (crc_good)
  );

  always #640 clk = ~clk;

  // Bitwise IEEE 802.3 CRC-32 of the first length bytes
  function automatic logic [31:0] reference_crc(int length);
    logic [31:0] value;
    value = 32'hFFFF_FFFF;
    for (int i = 0; i < length; i++) begin
      value = value ^ {24'd0, packet[i]};
      for (int k = 0; k < 8; k++) begin
        value = {1'b0, value[31:1]} ^ (value[0] ? 32'hEDB8_8320 : 32'd0);
      end
    end
    return ~value;
  endfunction

  // Delay the beat flags as the parser does
  always_ff @(posedge clk) begin
    beat_valid <= in_valid;
    beat_first <= in_first;
    beat_last <= in_last;
    beat_expect <= in_expect;
    stage_check <= beat_valid && beat_last;
    stage_expect <= beat_expect;
  end

  // Check each packet's verdict two cycles after its last beat
  always @(posedge clk) begin
    if (stage_check) begin
      checked++;
      if (crc_good !== stage_expect) begin
        failed++;
        $display("FAIL: packet %0d verdict %b, expected %b", checked, crc_good, stage_expect);
      end
    end
  end

  // Send the first length bytes of the packet in beats
  task automatic send(int length, bit expect_good, int idle);
    int beats;
    beats = (length + 15) / 16;
    for (int b = 0; b < beats; b++) begin
      @(negedge clk);
      for (int i = 0; i < 16; i++) begin
        in_data[8*i +: 8] = (16*b + i < length) ? packet[16*b + i] : 8'($urandom);
        in_keep[i] = 16*b + i < length;
      end
      in_valid = 1'b1;
      in_first = b == 0;
      in_last = b == beats - 1;
      in_expect = expect_good;
    end
    tail_seen[((length - 1) % 16) + 1] = 1'b1;
    if (expect_good) begin
      good_seen++;
    end else begin
      bad_seen++;
    end
    for (int i = 0; i < idle; i++) begin
      @(negedge clk);
      in_valid = 1'b0;
      in_first = 1'b0;
      in_last = 1'b0;
      in_data = {4{$urandom}};
      in_keep = 16'($urandom);
    end
  endtask

  // Fill a random packet and append its CRC
  task automatic make_packet(int length);
    logic [31:0] crc;
    for (int i = 0; i < length - 4; i++) begin
      packet[i] = 8'($urandom);
    end
    crc = reference_crc(length - 4);
    for (int i = 0; i < 4; i++) begin
      packet[length - 4 + i] = crc[8*i +: 8];
    end
  endtask

  initial begin
    string vector_file;
    int length;
    int position;
    bit corrupt;

    // Check the reference against the standard check value
    for (int i = 0; i < 9; i++) begin
      packet[i] = 8'(8'h31 + i);
    end
    if (reference_crc(9) !== 32'hCBF4_3926) begin
      $display("FAIL: reference CRC of 123456789 is %h", reference_crc(9));
      failed++;
    end

    repeat (3) @(negedge clk);
    rst = 1'b0;

    // Random packets covering every last-beat length
    $display("random packets: %0d", PACKETS);
    for (int n = 0; n < PACKETS; n++) begin
      length = 16 * ($urandom_range(1, 255)) + (n % 16) + 1;
      if (n % 5 == 0) begin
        length = $urandom_range(20, 64);
      end
      if (n == 1) begin
        length = 4096;
      end
      if (length > 4096) begin
        length = 4096;
      end
      make_packet(length);
      corrupt = $urandom_range(0, 2) == 0;
      if (corrupt) begin
        position = $urandom_range(0, length - 1);
        packet[position] = packet[position] ^ (8'd1 << $urandom_range(0, 7));
      end
      send(length, !corrupt, $urandom_range(0, 1) == 0 ? 0 : $urandom_range(1, 3));
    end

    // Packets written by the zlib script, when given
    if ($value$plusargs("vectors=%s", vector_file)) begin
      int handle;
      int count;
      int value;
      handle = $fopen(vector_file, "r");
      if (handle == 0) begin
        $display("FAIL: cannot open %s", vector_file);
        failed++;
      end else begin
        count = 0;
        while ($fscanf(handle, "%d", length) == 1) begin
          for (int i = 0; i < length; i++) begin
            void'($fscanf(handle, "%h", value));
            packet[i] = 8'(value);
          end
          void'($fscanf(handle, "%d", value));
          send(length, value != 0, $urandom_range(0, 2));
          count++;
        end
        $fclose(handle);
        $display("zlib packets: %0d", count);
        if (count == 0) begin
          $display("FAIL: no packets in %s", vector_file);
          failed++;
        end
      end
    end

    send(20, 1'b0, 4);
    repeat (4) @(negedge clk);

    if (tail_seen[16:1] != 16'hFFFF) begin
      $display("FAIL: last-beat lengths seen %b", tail_seen[16:1]);
      failed++;
    end
    $display("packets checked %0d (%0d good, %0d bad), failures %0d", checked, good_seen, bad_seen, failed);
    if (failed == 0 && checked > PACKETS) begin
      $display("PASS rlb_crc32_tb");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
