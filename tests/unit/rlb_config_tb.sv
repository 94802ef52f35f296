// Configuration testbench
`timescale 1ns/1ps
module rlb_config_tb;

  logic          clk = 1'b0;
  logic          rst = 1'b1;
  logic          cfg_valid = 1'b0;
  logic [1:0]    cfg_plane = '0;
  logic [255:0]  cfg_data = '0;
  logic          cfg_error = 1'b0;
  logic [3:0]    plane_en;
  logic          fixed_en;
  logic [27:0]   resv_fixed;
  logic [15:0]   timeout;
  logic [15:0]   spill_timeout;
  logic          e_write;
  logic [23:0]   e_value;
  logic          e_write_done = 1'b0;
  logic [23:0]   e_now = '0;
  logic          e_set = 1'b0;
  logic [27:0]   resv_now = '0;
  logic [7:0]    marker_id = '0;
  logic          marker_ok = 1'b0;
  logic [63:0]   offset = '0;
  logic [3:0]    evt_admit = '0;
  logic [3:0]    evt_spill = '0;
  logic [3:0]    evt_drop = '0;
  logic [3:0]    evt_error = '0;
  logic          evt_released = 1'b0;
  logic          evt_late_spilled = 1'b0;
  logic [1:0]    evt_late_freed = '0;
  logic [1:0]    evt_spill_cut = '0;
  logic          evt_marks_passed = 1'b0;
  logic          resp_valid;
  logic [255:0]  resp_data;
  logic          resp_take = 1'b0;

  logic          scan_en = 1'b0;

  rlb_config dut (.*);

  always #0.5 clk = ~clk;

  int errors = 0;
  int cycle = 0;

  task automatic fail(string message);
    errors++;
    if (errors < 25) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // Register model
  logic [3:0]  model_enable;
  logic        model_fixed;
  logic [15:0] model_timeout;
  logic [15:0] model_spill_timeout;
  logic [31:0] model_resv_fixed;
  int          counter [64];
  int          slots_used;

  // Commands waiting for their answer cycle, and expected responses
  logic [223:0] pending_request [$];
  int           pending_cycle [$];
  logic [255:0] expected_response [$];
  logic         expected_expect_write [$];
  logic [23:0]  expected_e_value [$];
  int           responses_checked = 0;
  int           status_seen [4] = '{0, 0, 0, 0};
  int           dropped_sent = 0;

  // Head stand-in for writes of E
  int           drain_left = 0;
  logic [23:0]  drain_value;
  int           e_writes = 0;

  // Random traffic controls
  int           event_rate = 0;
  int           take_rate = 100;
  int           status_rate = 0;

  function automatic logic [31:0] word_value(int word);
    case (word)
      0: return 32'h524C_4201;
      1: return {27'd0, model_fixed, model_enable};
      2: return {e_set, 7'd0, e_now};
      3: return {16'd0, model_timeout};
      4: return {16'd0, model_spill_timeout};
      5: return model_resv_fixed;
      6: return {1'b0, resv_now[27:21], 1'b0, resv_now[20:14], 1'b0, resv_now[13:7], 1'b0, resv_now[6:0]};
      7: return {marker_ok, 23'd0, marker_id};
      8, 9, 10, 11: return {16'd0, offset[16 * (word - 8) +: 16]};
      default: begin
        if ((word >= 16 && word <= 37)) begin
          return {16'd0, 16'(counter[word])};
        end
        return 32'd0;
      end
    endcase
  endfunction

  // Execute one command on the model and form its response
  task automatic model_command(logic [223:0] request);
    logic [7:0]  opcode;
    logic [15:0] address;
    logic [31:0] data;
    logic        known;
    logic        writable;
    int          word;
    int          total;
    logic [1:0]  status;
    logic [31:0] value;
    logic [255:0] response;
    opcode = request[135:128];
    address = request[159:144];
    data = request[191:160];
    word = int'(address[7:2]);
    known = address < 16'h0098 && address[1:0] == 2'd0 && (address < 16'h0030 || address >= 16'h0040);
    writable = known && word >= 1 && word <= 5;
    total = int'(data[6:0]) + int'(data[14:8]) + int'(data[22:16]) + int'(data[30:24]);
    if (opcode > 1) begin
      status = 2;
    end else if (!known || (opcode == 1 && !writable)) begin
      status = 1;
    end else if (opcode == 1 && word == 5 && total > 64) begin
      status = 3;
    end else begin
      status = 0;
    end
    status_seen[status]++;
    if (opcode == 1 && status == 0) begin
      case (word)
        1: begin
          model_enable = data[3:0];
          model_fixed = data[4];
        end
        3: model_timeout = data[15:0];
        4: model_spill_timeout = data[15:0];
        5: model_resv_fixed = data & 32'h7F7F_7F7F;
        default: begin
        end
      endcase
    end
    if (opcode == 1 && status == 0 && word == 2) begin
      value = {1'b1, 7'd0, data[23:0]};
    end else begin
      value = known ? word_value(word) : 32'd0;
    end
    response = {24'd0, 6'd0, status, request};
    response[191:160] = value;
    expected_response.push_back(response);
    expected_expect_write.push_back(opcode == 1 && status == 0 && word == 2);
    if (opcode == 1 && status == 0 && word == 2) begin
      expected_e_value.push_back(data[23:0]);
    end
  endtask

  function automatic logic [255:0] command(logic [7:0] opcode, logic [15:0] address, logic [31:0] data);
    logic [255:0] packet;
    packet = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    packet[3:0] = 4'd2;
    packet[23:8] = 16'd32;
    packet[135:128] = opcode;
    packet[159:144] = address;
    packet[191:160] = data;
    return packet;
  endfunction

  // One clock cycle: inputs, model, outputs
  task automatic step(logic valid, logic [1:0] plane, logic bad, logic [255:0] packet);
    @(negedge clk);
    cycle++;

    // Drive status inputs before any answer of this cycle reads them
    if (status_rate > 0 && $urandom_range(99) < status_rate) begin
      resv_now = {7'($urandom_range(64)), 7'($urandom_range(64)), 7'($urandom_range(64)), 7'($urandom_range(64))};
      marker_id = 8'($urandom);
      marker_ok = 1'b1;
      offset = {$urandom, $urandom};
    end
    e_write_done = 1'b0;
    if (drain_left > 0) begin
      drain_left--;
      if (drain_left == 0) begin
        e_now = drain_value;
        e_set = 1'b1;
        e_write_done = 1'b1;
      end
    end else if (status_rate > 0 && $urandom_range(99) < status_rate && e_set) begin
      e_now = e_now + 24'd1;
    end

    // Answer commands accepted two cycles ago
    while (pending_cycle.size() > 0 && pending_cycle[0] + 2 == cycle) begin
      void'(pending_cycle.pop_front());
      model_command(pending_request.pop_front());
    end

    // Check register outputs against the model
    if (!rst) begin
      if (plane_en !== model_enable || fixed_en !== model_fixed || spill_timeout !== model_spill_timeout
          || resv_fixed !== {model_resv_fixed[30:24], model_resv_fixed[22:16], model_resv_fixed[14:8],
                             model_resv_fixed[6:0]}
          || timeout !== (model_timeout < 16'd64 ? 16'd64 : model_timeout)) begin
        fail("register outputs differ from the model");
      end
    end

    // Take a response
    resp_take = 1'b0;
    if (resp_valid && $urandom_range(99) < take_rate) begin
      resp_take = 1'b1;
      if (expected_response.size() == 0) begin
        fail("response with none expected");
      end else begin
        logic [255:0] expected;
        expected = expected_response.pop_front();
        void'(expected_expect_write.pop_front());
        responses_checked++;
        if (resp_data !== expected) begin
          fail($sformatf("response %h, expected %h", resp_data[231:128], expected[231:128]));
        end
      end
      slots_used--;
    end

    // Present a configuration packet
    cfg_valid = valid;
    cfg_plane = plane;
    cfg_error = bad;
    cfg_data = packet;
    if (valid && !bad) begin
      if (plane == 2'd0 && slots_used + (resp_take ? 1 : 0) < 2) begin
        pending_request.push_back(packet[223:0]);
        pending_cycle.push_back(cycle);
        slots_used++;
      end else begin
        counter[36]++;
        dropped_sent++;
      end
    end

    // Drive events and count them in the model
    if (event_rate > 0) begin
      for (int p = 0; p < 4; p++) begin
        evt_admit[p] = $urandom_range(99) < event_rate;
        evt_spill[p] = $urandom_range(99) < event_rate;
        evt_drop[p] = $urandom_range(99) < event_rate;
        evt_error[p] = $urandom_range(99) < event_rate;
        counter[16 + 4 * p] += int'(evt_admit[p]);
        counter[17 + 4 * p] += int'(evt_spill[p]);
        counter[18 + 4 * p] += int'(evt_drop[p]);
        counter[19 + 4 * p] += int'(evt_error[p]);
      end
      evt_released = $urandom_range(99) < event_rate;
      evt_late_spilled = $urandom_range(99) < event_rate;
      evt_late_freed = 2'($urandom_range(99) < event_rate) + 2'($urandom_range(99) < event_rate);
      evt_spill_cut = 2'($urandom_range(3));
      if ($urandom_range(99) >= event_rate) begin
        evt_spill_cut = 2'd0;
      end
      evt_marks_passed = $urandom_range(99) < event_rate;
      counter[32] += int'(evt_released);
      counter[33] += int'(evt_late_spilled);
      counter[34] += int'(evt_late_freed);
      counter[35] += int'(evt_spill_cut);
      counter[37] += int'(evt_marks_passed);
    end else begin
      evt_admit = '0;
      evt_spill = '0;
      evt_drop = '0;
      evt_error = '0;
      evt_released = 1'b0;
      evt_late_spilled = 1'b0;
      evt_late_freed = 2'd0;
      evt_spill_cut = '0;
      evt_marks_passed = 1'b0;
    end
  endtask

  // Follow writes of E at the head
  always @(posedge clk) begin
    if (!rst && e_write) begin
      e_writes++;
      if (drain_left != 0) begin
        fail("second write of E while one drains");
      end
      if (expected_e_value.size() == 0) begin
        fail("write of E without an EXPECT write");
      end else if (e_value !== expected_e_value.pop_front()) begin
        fail("write of E carries the wrong value");
      end
      drain_left = $urandom_range(8, 40);
      drain_value = e_value;
    end
  end

  task automatic idle(int cycles);
    for (int i = 0; i < cycles; i++) begin
      step(1'b0, 2'd0, 1'b0, '0);
    end
  endtask

  task automatic send(logic [7:0] opcode, logic [15:0] address, logic [31:0] data);
    step(1'b1, 2'd0, 1'b0, command(opcode, address, data));
  endtask

  // Wait until every response has been taken
  task automatic drain();
    int limit;
    limit = 0;
    while ((expected_response.size() > 0 || pending_cycle.size() > 0 || drain_left > 0) && limit < 2000) begin
      idle(1);
      limit++;
    end
    if (limit == 2000) begin
      fail("responses stuck");
    end
    idle(4);
  endtask

  function automatic logic [15:0] known_address(int index);
    if (index < 12) begin
      return 16'(4 * index);
    end
    return 16'(4 * (index + 4));
  endfunction

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    model_enable = 4'hF;
    model_fixed = 1'b0;
    model_timeout = 16'd2048;
    model_spill_timeout = 16'd256;
    model_resv_fixed = 32'h1010_1010;
    slots_used = 0;
    for (int i = 0; i < 64; i++) begin
      counter[i] = 0;
    end
    repeat (4) @(posedge clk);
    #0.1 rst = 1'b0;

    $display("phase reset values of every register");
    for (int index = 0; index < 34; index++) begin
      send(8'd0, known_address(index), 32'hFFFF_FFFF);
      drain();
    end

    $display("phase write every address");
    for (int index = 0; index < 34; index++) begin
      send(8'd1, known_address(index), $urandom & 32'h3F3F_3F3F);
      drain();
      send(8'd0, known_address(index), 32'd0);
      drain();
    end

    $display("phase statuses");
    send(8'd2, 16'h0004, 32'd0);
    send(8'd0, 16'h0030, 32'd0);
    drain();
    send(8'hFF, 16'h0098, 32'd0);
    send(8'd1, 16'h0001, 32'd0);
    drain();
    send(8'd1, 16'h0014, 32'h1010_1011);
    send(8'd1, 16'h0014, 32'h4000_0000);
    drain();
    send(8'd1, 16'h0014, 32'h4100_0000);
    send(8'd0, 16'h0014, 32'd0);
    drain();
    send(8'd1, 16'h0014, 32'h0101_0140);
    send(8'd1, 16'h0014, 32'h8F10_1010);
    drain();
    send(8'd1, 16'h0000, 32'd0);
    send(8'd1, 16'h0100, 32'd0);
    drain();
    send(8'd1, 16'h000C, 32'd10);
    send(8'd0, 16'h000C, 32'd0);
    drain();
    send(8'd1, 16'h000C, 32'd64);
    send(8'd1, 16'h000C, 32'd65);
    drain();
    if (status_seen[1] < 5 || status_seen[2] < 2 || status_seen[3] < 2) begin
      fail("statuses not all produced");
    end

    $display("phase writes of E with commands behind them");
    send(8'd1, 16'h0008, 32'h0012_3456);
    send(8'd0, 16'h0008, 32'd0);
    idle(2);
    send(8'd0, 16'h0004, 32'd0);
    drain();
    send(8'd1, 16'h0008, 32'h0000_0100);
    send(8'd1, 16'h0008, 32'h8000_0200);
    drain();

    $display("phase dropped packets");
    dropped_sent = 0;
    take_rate = 0;
    send(8'd0, 16'h0000, 32'd0);
    send(8'd0, 16'h0004, 32'd0);
    send(8'd0, 16'h0008, 32'd0);
    send(8'd0, 16'h000C, 32'd0);
    step(1'b1, 2'd1, 1'b0, command(8'd1, 16'h0004, 32'd0));
    step(1'b1, 2'd0, 1'b1, command(8'd1, 16'h0004, 32'd0));
    step(1'b1, 2'd3, 1'b1, command(8'd1, 16'h0004, 32'd0));
    idle(5);
    take_rate = 100;
    drain();
    send(8'd0, 16'h0090, 32'd0);
    drain();
    if (dropped_sent != 3) begin
      fail($sformatf("expected 3 dropped packets, model counted %0d", dropped_sent));
    end

    $display("phase counters");
    event_rate = 40;
    for (int i = 0; i < 3000; i++) begin
      if ($urandom_range(3) == 0) begin
        send(8'd0, known_address($urandom_range(16, 33)), 32'd0);
      end else begin
        idle(1);
      end
    end
    event_rate = 0;
    drain();

    $display("phase counter wrap");
    event_rate = 100;
    idle(70000);
    event_rate = 0;
    for (int index = 12; index < 34; index++) begin
      send(8'd0, known_address(index), 32'd0);
    end
    drain();
    if (counter[32] < 65536) begin
      fail("counters did not wrap");
    end

    $display("phase random commands, events and slow responses");
    event_rate = 10;
    status_rate = 5;
    take_rate = 30;
    for (int i = 0; i < 20000; i++) begin
      int choice;
      choice = $urandom_range(99);
      if (choice < 30) begin
        logic [7:0] opcode;
        logic [15:0] address;
        logic [31:0] data;
        opcode = $urandom_range(19) == 0 ? 8'($urandom_range(2, 255)) : 8'($urandom_range(1));
        case ($urandom_range(9))
          0: address = 16'($urandom);
          1: address = 16'h0008;
          default: address = known_address($urandom_range(33));
        endcase
        data = $urandom;
        if (address == 16'h0014 && $urandom_range(1) == 1) begin
          data = {1'b0, 7'($urandom_range(20)), 1'b0, 7'($urandom_range(20)), 1'b0, 7'($urandom_range(20)), 1'b0,
                  7'($urandom_range(20))};
        end
        if (address == 16'h0004) begin
          data[3:0] = 4'($urandom_range(1, 15));
        end
        step(1'b1, $urandom_range(9) == 0 ? 2'($urandom_range(1, 3)) : 2'd0, $urandom_range(19) == 0,
             command(opcode, address, data));
      end else begin
        idle(1);
      end
    end
    event_rate = 0;
    status_rate = 0;
    take_rate = 100;
    drain();

    $display("phase reset");
    send(8'd1, 16'h0004, 32'h0000_0013);
    send(8'd1, 16'h0010, 32'h0000_0005);
    idle(3);
    #0.1 rst = 1'b1;
    repeat (16) @(posedge clk);
    #0.1 rst = 1'b0;
    pending_request.delete();
    pending_cycle.delete();
    expected_response.delete();
    expected_expect_write.delete();
    expected_e_value.delete();
    slots_used = 0;
    drain_left = 0;
    model_enable = 4'hF;
    model_fixed = 1'b0;
    model_timeout = 16'd2048;
    model_spill_timeout = 16'd256;
    model_resv_fixed = 32'h1010_1010;
    for (int i = 0; i < 64; i++) begin
      counter[i] = 0;
    end
    if (resp_valid || e_write) begin
      fail("response or write of E left after reset");
    end
    for (int index = 0; index < 34; index++) begin
      send(8'd0, known_address(index), 32'd0);
    end
    drain();

    $display("responses checked %0d, statuses %0d/%0d/%0d/%0d, writes of E %0d, dropped %0d",
             responses_checked, status_seen[0], status_seen[1], status_seen[2], status_seen[3], e_writes,
             dropped_sent);
    if (expected_response.size() != 0) begin
      fail("responses missing at the end");
    end
    if (errors == 0) begin
      $display("PASS rlb_config_tb");
    end else begin
      $display("FAIL rlb_config_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
