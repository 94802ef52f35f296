// Configuration registers
module rlb_config (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          cfg_valid,
  input  logic [1:0]    cfg_plane,
  // Bytes 28 to 31 hold the packet CRC, which the partition has checked
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]  cfg_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          cfg_error,

  output logic [3:0]    plane_en,
  output logic          fixed_en,
  output logic [27:0]   resv_fixed,
  output logic [15:0]   timeout,
  output logic [15:0]   spill_timeout,
  output logic          e_write,
  output logic [23:0]   e_value,
  input  logic          e_write_done,

  input  logic [23:0]   e_now,
  input  logic          e_set,
  input  logic [27:0]   resv_now,
  input  logic [7:0]    marker_id,
  input  logic          marker_ok,
  input  logic [63:0]   offset,

  input  logic [3:0]    evt_admit,
  input  logic [3:0]    evt_spill,
  input  logic [3:0]    evt_drop,
  input  logic [3:0]    evt_error,
  input  logic          evt_released,
  input  logic          evt_late_spilled,
  input  logic [1:0]    evt_late_freed,
  input  logic [1:0]    evt_spill_cut,
  input  logic          evt_marks_passed,

  output logic          resp_valid,
  output logic [255:0]  resp_data,
  input  logic          resp_take
);

  localparam logic [31:0] BLOCK_ID = 32'h524C_4201;

  localparam logic [1:0] DONE = 2'd0;
  localparam logic [1:0] BAD_ADDRESS = 2'd1;
  localparam logic [1:0] BAD_OPCODE = 2'd2;
  localparam logic [1:0] REFUSED = 2'd3;

  // Word numbers of the register map (address / 4)
  localparam logic [5:0] WORD_ID = 6'd0;
  localparam logic [5:0] WORD_CTRL = 6'd1;
  localparam logic [5:0] WORD_EXPECT = 6'd2;
  localparam logic [5:0] WORD_TIMEOUT = 6'd3;
  localparam logic [5:0] WORD_SPILL_TIMEOUT = 6'd4;
  localparam logic [5:0] WORD_RESV_FIXED = 6'd5;
  localparam logic [5:0] WORD_RESV_NOW = 6'd6;
  localparam logic [5:0] WORD_MARKER = 6'd7;
  localparam logic [5:0] WORD_MARKS_PASSED = 6'd37;

  // Writable registers
  logic [15:0]  timeout_written;

  // Counters, the plane counters first in register order
  localparam int COUNTERS = 22;
  localparam int SPILL_CUT_COUNTER = 19;

  logic [COUNTERS-1:0][15:0] count;
  logic [1:0]   count_step [COUNTERS];
  logic [COUNTERS-1:0] carry_pending;
  logic [COUNTERS-1:0] counter_select;

  // Response slots
  logic [1:0][223:0] slot_data;
  logic [1:0]   slot_status [2];
  logic [1:0]   slot_used;
  logic [1:0]   slot_ready;
  logic [1:0]   slot_waiting;
  logic [1:0]   slot_issued;
  logic [1:0]   slot_valued;
  logic         write_slot;
  logic         read_slot;

  // Command pipeline
  logic         accept;
  logic         drop;
  logic         decode_valid;
  logic         decode_slot;
  logic         decode_read;
  logic         decode_write;
  logic [5:0]   decode_word;
  logic         decode_known;
  logic         decode_writable;
  logic         decode_over;
  logic         decode_short;
  logic [3:0]   decode_set;
  logic [30:0]  decode_data;
  logic         answer_valid;
  logic         answer_slot;
  logic [1:0]   answer_status;
  logic [5:0]   answer_word;
  logic         answer_known;
  logic         answer_expect;
  logic [23:0]  answer_expect_value;

  // Take plane 0 commands while a slot is free
  assign accept = cfg_valid && !cfg_error && cfg_plane == 2'd0 && slot_used != 2'b11;
  assign drop = cfg_valid && !cfg_error && !accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= accept;
    end
  end

  // Check the command as it is taken
  // The address, opcode and reservation total are judged from the cell itself, so that the
  // write enables need only the registered results.
  logic [7:0]   opcode;
  logic [15:0]  address;
  logic [5:0]   address_word;
  logic [8:0]   fixed_total;
  logic         plain;

  assign opcode = cfg_data[135:128];
  assign address = cfg_data[159:144];
  assign address_word = address[7:2];
  assign fixed_total = {2'b00, cfg_data[166:160]} + {2'b00, cfg_data[174:168]}
                     + {2'b00, cfg_data[182:176]} + {2'b00, cfg_data[190:184]};

  // Write strobes of the writable registers, one each
  assign plain = opcode == 8'd1 && address[15:8] == 8'd0 && address[1:0] == 2'd0;

  always_ff @(posedge clk) begin
    if (accept) begin
      decode_set[0] <= plain && address_word == WORD_CTRL;
      decode_set[1] <= plain && address_word == WORD_TIMEOUT;
      decode_set[2] <= plain && address_word == WORD_SPILL_TIMEOUT;
      decode_set[3] <= plain && address_word == WORD_RESV_FIXED && fixed_total <= 9'd64;
    end
  end

  // Words 16 to 31 hold the plane counters and words 32 up the others
  always_ff @(posedge clk) begin
    for (int c = 0; c < COUNTERS; c++) begin
      counter_select[c] <= address_word == 6'(16 + c);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      decode_slot <= write_slot;
      decode_read <= opcode == 8'd0;
      decode_write <= opcode == 8'd1;
      decode_word <= address_word;
      decode_known <= address[15:8] == 8'd0 && address[1:0] == 2'd0
                      && (address_word < 6'd12 || (address_word >= 6'd16 && address_word <= WORD_MARKS_PASSED));
      decode_writable <= address_word >= WORD_CTRL && address_word <= WORD_RESV_FIXED;
      decode_over <= fixed_total > 9'd64;
      decode_short <= cfg_data[175:166] == 10'd0;
      decode_data <= cfg_data[190:160];
    end
  end

  // Form the status
  logic [5:0]   word;
  logic         write;
  logic [1:0]   status;

  assign word = decode_word;

  always_comb begin
    if (!decode_read && !decode_write) begin
      status = BAD_OPCODE;
    end else if (!decode_known || (decode_write && !decode_writable)) begin
      status = BAD_ADDRESS;
    end else if (decode_write && word == WORD_RESV_FIXED && decode_over) begin
      status = REFUSED;
    end else begin
      status = DONE;
    end
  end

  assign write = decode_valid && decode_write && status == DONE;

  // Apply writes
  always_ff @(posedge clk) begin
    if (rst) begin
      plane_en <= 4'hF;
      fixed_en <= 1'b0;
      timeout_written <= 16'd2048;
      timeout <= 16'd2048;
      spill_timeout <= 16'd256;
      resv_fixed <= {4{7'd16}};
    end else if (decode_valid) begin
      if (decode_set[0]) begin
        plane_en <= decode_data[3:0];
        fixed_en <= decode_data[4];
      end
      if (decode_set[1]) begin
        timeout_written <= decode_data[15:0];
        timeout <= decode_short ? 16'd64 : decode_data[15:0];
      end
      if (decode_set[2]) begin
        spill_timeout <= decode_data[15:0];
      end
      if (decode_set[3]) begin
        resv_fixed <= {decode_data[30:24], decode_data[22:16], decode_data[14:8], decode_data[6:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= decode_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (decode_valid) begin
      answer_slot <= decode_slot;
      answer_status <= status;
      answer_word <= word;
      answer_known <= decode_known;
      answer_expect <= write && word == WORD_EXPECT;
      answer_expect_value <= decode_data[23:0];
    end
  end

  // Read the register after the command
  logic [31:0]  value;
  logic [31:0]  register_value;
  logic [15:0]  counter_read;

  // Read the addressed counter a cycle ahead, and add its pending carry at the answer
  // The counter is picked by a one-hot select registered from the command itself.
  logic [9:0]   read_high;
  logic [6:0]   read_low;
  logic         read_pending;

  logic [15:0]  selected_count;
  logic [1:0]   selected_step;
  logic         selected_pending;

  always_comb begin
    selected_count = 16'd0;
    selected_step = 2'd0;
    selected_pending = 1'b0;
    for (int c = 0; c < COUNTERS; c++) begin
      selected_count = selected_count | (count[c] & {16{counter_select[c]}});
      selected_step = selected_step | (count_step[c] & {2{counter_select[c]}});
      selected_pending = selected_pending | (carry_pending[c] & counter_select[c]);
    end
  end

  // Add this cycle's events, so that the value is the count after the edge
  always_ff @(posedge clk) begin
    if (decode_valid) begin
      read_high <= selected_count[15:6];
      read_pending <= selected_pending;
      read_low <= {1'b0, selected_count[5:0]} + {5'd0, selected_step};
    end
  end

  assign counter_read = {read_high + {9'd0, read_pending} + {9'd0, read_low[6]}, read_low[5:0]};

  always_comb begin
    register_value = 32'd0;
    case (answer_word)
      WORD_ID: register_value = BLOCK_ID;
      WORD_CTRL: register_value = {27'd0, fixed_en, plane_en};
      WORD_EXPECT: register_value = {e_set, 7'd0, e_now};
      WORD_TIMEOUT: register_value = {16'd0, timeout_written};
      WORD_SPILL_TIMEOUT: register_value = {16'd0, spill_timeout};
      WORD_RESV_FIXED: register_value = {1'b0, resv_fixed[27:21], 1'b0, resv_fixed[20:14],
                                         1'b0, resv_fixed[13:7], 1'b0, resv_fixed[6:0]};
      WORD_RESV_NOW: register_value = {1'b0, resv_now[27:21], 1'b0, resv_now[20:14],
                                       1'b0, resv_now[13:7], 1'b0, resv_now[6:0]};
      WORD_MARKER: register_value = {marker_ok, 23'd0, marker_id};
      default: begin
        if (answer_word[5:2] == 4'd2) begin
          register_value = {16'd0, offset[16*answer_word[1:0] +: 16]};
        end else begin
          register_value = {16'd0, counter_read};
        end
      end
    endcase
  end

  // Report a written E as set, because the head sets it after the drain
  always_comb begin
    if (answer_expect) begin
      value = {1'b1, 7'd0, answer_expect_value};
    end else if (answer_known) begin
      value = register_value;
    end else begin
      value = 32'd0;
    end
  end

  // Build responses in their slots
  // The request bytes load at acceptance and the value field again at the answer, each group on its own clock gate.
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic request_clock;
    logic value_clock;

    rlb_icg u_request_gate (
      .clk     (clk),
      .en      (accept && write_slot == 1'(s)),
      .test_en (scan_en),
      .gclk    (request_clock)
    );

    rlb_icg u_value_gate (
      .clk     (clk),
      .en      ((accept && write_slot == 1'(s)) || (answer_valid && answer_slot == 1'(s))),
      .test_en (scan_en),
      .gclk    (value_clock)
    );

    logic [191:0] request;
    logic [31:0]  field;

    always_ff @(posedge request_clock) begin
      request <= {cfg_data[223:192], cfg_data[159:0]};
    end

    always_ff @(posedge value_clock) begin
      if (answer_valid && answer_slot == 1'(s)) begin
        field <= value;
      end else begin
        field <= cfg_data[191:160];
      end
    end

    assign slot_data[s] = {request[191:160], field, request[159:0]};
  end

  always_ff @(posedge clk) begin
    if (answer_valid) begin
      slot_status[answer_slot] <= answer_status;
    end
  end

  logic [1:0]   waiting_issued;
  logic         issue;
  logic         issue_slot;

  assign waiting_issued = slot_waiting & slot_issued;

  // Send the oldest waiting write of E to the head, one at a time
  always_comb begin
    issue = 1'b0;
    issue_slot = read_slot;
    if (waiting_issued == 2'b00) begin
      if (slot_waiting[read_slot] && slot_valued[read_slot]) begin
        issue = 1'b1;
      end else if (slot_waiting[!read_slot] && slot_valued[!read_slot]) begin
        issue = 1'b1;
        issue_slot = !read_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      e_write <= 1'b0;
      e_value <= 24'd0;
    end else begin
      e_write <= issue;
      if (issue) begin
        e_value <= slot_data[issue_slot][183:160];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_used <= 2'b00;
      slot_ready <= 2'b00;
      slot_waiting <= 2'b00;
      slot_issued <= 2'b00;
      slot_valued <= 2'b00;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      if (accept) begin
        slot_used[write_slot] <= 1'b1;
        write_slot <= !write_slot;
      end
      if (decode_valid) begin
        slot_waiting[decode_slot] <= write && word == WORD_EXPECT;
        slot_valued[decode_slot] <= 1'b0;
      end
      if (answer_valid) begin
        slot_valued[answer_slot] <= 1'b1;
        slot_ready[answer_slot] <= !answer_expect;
      end
      if (issue) begin
        slot_issued[issue_slot] <= 1'b1;
      end
      for (int s = 0; s < 2; s++) begin
        if (e_write_done && waiting_issued[s]) begin
          slot_waiting[s] <= 1'b0;
          slot_issued[s] <= 1'b0;
          slot_ready[s] <= 1'b1;
        end
      end
      if (resp_valid && resp_take) begin
        slot_used[read_slot] <= 1'b0;
        slot_ready[read_slot] <= 1'b0;
        read_slot <= !read_slot;
      end
    end
  end

  assign resp_valid = slot_ready[read_slot];

  // Select the response with a copy of the read slot for every 64 bits
  // The copies are kept apart because each drives its own part of the 256-bit select.
  logic [3:0]   read_copy;
  logic [255:0] slot_line [2];

  for (genvar g = 0; g < 4; g++) begin : g_read_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        read_copy[g] <= 1'b0;
      end else if (resp_valid && resp_take) begin
        read_copy[g] <= !read_copy[g];
      end
    end

    assign resp_data[64*g +: 64] = read_copy[g] ? slot_line[1][64*g +: 64] : slot_line[0][64*g +: 64];
  end

  for (genvar s = 0; s < 2; s++) begin : g_line
    assign slot_line[s] = {24'd0, 6'd0, slot_status[s], slot_data[s]};
  end

  // Count events
  // Each counter loads only on its own events or reset, through its own clock gate.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      count_step[4*p] = {1'b0, evt_admit[p]};
      count_step[4*p+1] = {1'b0, evt_spill[p]};
      count_step[4*p+2] = {1'b0, evt_drop[p]};
      count_step[4*p+3] = {1'b0, evt_error[p]};
    end
    count_step[16] = {1'b0, evt_released};
    count_step[17] = {1'b0, evt_late_spilled};
    count_step[18] = evt_late_freed;
    count_step[SPILL_CUT_COUNTER] = evt_spill_cut;
    count_step[20] = {1'b0, drop};
    count_step[21] = {1'b0, evt_marks_passed};
  end

  // Keep six low bits per counter and step the high bits through one shared incrementer
  // A carry out of the low bits waits in carry_pending until the service ring reaches its
  // counter, at most 22 cycles later. Carries of one counter are at least 22 cycles apart,
  // because no counter gains more than three a cycle, so one pending bit is enough. A read adds
  // the pending carry, so it always returns the exact count.
  logic [COUNTERS-1:0] service;
  logic [COUNTERS-1:0] carry_out;
  logic [COUNTERS-1:0][9:0] count_high;
  logic [9:0]   service_high;
  logic [9:0]   stepped_high;

  always_comb begin
    service_high = 10'd0;
    for (int c = 0; c < COUNTERS; c++) begin
      service_high = service_high | (count_high[c] & {10{service[c]}});
    end
  end

  assign stepped_high = rst ? 10'd0 : service_high + 10'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      service <= COUNTERS'(1);
      carry_pending <= '0;
    end else begin
      service <= {service[COUNTERS-2:0], service[COUNTERS-1]};
      carry_pending <= (carry_pending & ~service) | carry_out;
    end
  end

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic       low_clock;
    logic       high_clock;
    logic [5:0] low;
    logic [9:0] high;
    logic [6:0] low_next;

    assign low_next = {1'b0, low} + {5'd0, count_step[c]};
    assign carry_out[c] = low_next[6];

    rlb_icg u_low_gate (
      .clk     (clk),
      .en      (rst || count_step[c] != 2'd0),
      .test_en (scan_en),
      .gclk    (low_clock)
    );

    always_ff @(posedge low_clock) begin
      if (rst) begin
        low <= 6'd0;
      end else begin
        low <= low_next[5:0];
      end
    end

    rlb_icg u_high_gate (
      .clk     (clk),
      .en      (rst || (service[c] && carry_pending[c])),
      .test_en (scan_en),
      .gclk    (high_clock)
    );

    always_ff @(posedge high_clock) begin
      high <= stepped_high;
    end

    assign count_high[c] = high;
    assign count[c] = {high, low};
  end

endmodule
