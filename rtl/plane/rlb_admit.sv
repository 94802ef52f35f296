// Plane admission and page chain
module rlb_admit #(
  parameter int N_BANKS = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         plane_cut,

  input  logic         cell_valid,
  input  logic [255:0] cell_data,
  input  logic         cell_first,
  input  logic         cell_last,
  input  logic [5:0]   cell_bytes,
  input  logic         cell_bad,
  output logic         cell_ready,

  output logic         q_valid,
  output logic [1:0]   q_kind,
  output logic         q_last,
  output logic [10:0]  q_aux,
  output logic [255:0] q_data,
  output logic         q_hold,
  input  logic         q_ready,
  output logic         q_release,
  output logic         q_cancel,
  input  logic         last_sent,

  input  logic         desc_free,
  input  logic         page_valid,
  input  logic [5:0]   page_id,
  input  logic [1:0]   free_cells,
  input  logic [6:0]   resv_pages,
  input  logic [23:0]  head_psn,
  input  logic         head_valid,
  input  logic         spill_room,

  output logic         desc_valid,
  output logic [33:0]  desc_data,
  output logic         desc_pend,
  output logic [9:0]   desc_pend_psn,
  output logic         page_req,
  output logic [6:0]   resv_held,
  output logic         ahead_valid,
  output logic [23:0]  ahead_psn,
  output logic         mark_valid,
  output logic [7:0]   mark_id,
  output logic         evt_admit,
  output logic         evt_spill,
  output logic         evt_drop,
  output logic         evt_error
);

  localparam int PAGE_CELLS = 4 * N_BANKS;
  localparam logic [2:0] LAST_BANK = 3'(N_BANKS - 1);
  localparam logic [7:0] PAGE_END = 8'(PAGE_CELLS);

  localparam logic [1:0] KIND_BANK = 2'd1;
  localparam logic [1:0] KIND_SPILL = 2'd2;
  localparam logic [1:0] KIND_CONFIG = 2'd3;

  localparam logic [3:0] TYPE_DATA = 4'd0;
  localparam logic [3:0] TYPE_MARKER = 4'd1;
  localparam logic [3:0] TYPE_CONFIG = 4'd2;

  // Current cell register
  logic         current_valid;
  logic [255:0] current_data;
  logic         current_first;
  logic         current_last;
  logic [4:0]   current_cell_end;
  logic         current_bad;
  logic         current_length_ok;
  logic [11:0]  current_final_byte;
  logic [6:0]   current_final_cell;
  logic         current_head_valid;
  logic         distance_small;
  logic         distance_borrow;
  logic         distance_zero;
  logic         distance_one;
  logic         distance_sign;
  logic         distance_rest;
  logic [4:0]   fits;

  // Write position and page chain
  logic [5:0]   write_page;
  logic [1:0]   write_row;
  logic [2:0]   write_bank;
  logic [7:0]   write_offset;
  logic [5:0]   start_page;
  logic [1:0]   start_row;
  logic [2:0]   start_bank;
  logic [7:0]   start_offset;
  logic         start_full;
  logic [5:0]   page_list [8];
  logic [3:0]   list_write;
  logic [3:0]   list_read;
  logic [3:0]   list_base;
  logic [3:0]   pages_ahead;
  logic [6:0]   held;
  logic [1:0]   boot_step;
  logic [7:0]   free_count;
  logic         page_freed;

  // Reservation room, derived behind the counters
  logic [12:0]  written_cells;
  logic [12:0]  freed_cells;
  logic [12:0]  consumed;
  logic signed [13:0] resv_limit;
  logic signed [13:0] room;
  logic         over_booked;
  logic [3:0]   written_recent;
  logic         write_event;
  logic         request_event;
  logic         rewind_event;
  logic [7:0]   rewind_count;
  logic [2:0]   requested_recent;

  // Packet in progress
  logic         busy;
  logic         packet_write;
  logic         packet_spill;
  logic         packet_late;
  logic         packet_mark;
  logic         packet_ahead;
  logic         packet_marker;
  logic         packet_window;
  logic         packet_known_bad;
  logic         packet_overrun;
  logic [23:0]  packet_psn;
  logic [11:0]  packet_final_byte;
  logic [6:0]   packet_final_cell;
  logic [7:0]   packet_marker_id;
  logic [7:0]   packet_index;
  logic [10:0]  packet_start;

  // Descriptors and marks waiting for their last cell
  logic [33:0]  pending_data [8];
  logic [3:0]   pending_target [8];
  logic [3:0]   pending_count;
  logic [3:0]   pushed_lasts;
  logic [3:0]   sent_lasts;

  // Header fields
  logic         take_cell;
  logic         consume;
  logic [15:0]  header_length;
  logic [11:0]  header_final_byte;

  // Take a cell when the register is empty or its cell moves on
  assign cell_ready = !current_valid || consume;
  assign take_cell = cell_valid && cell_ready;

  assign header_length = cell_data[23:8];
  assign header_final_byte = header_length[11:0] - 12'd1;

  // Compare the PSN with E again in every cycle that the cell waits, with
  // head_valid of the same cycle, so that a drain never meets an old E. The
  // two 12-bit halves keep the carry chain short. Both the arriving and the
  // waiting cell are compared, so the late take only selects the result.
  logic [5:0] distance_new;
  logic [5:0] distance_old;
  logic [5:0] distance_flags;
  logic [4:0] fits_new;
  logic [4:0] fits_old;
  logic       took;

  function automatic logic [5:0] classify(input logic [23:0] psn, input logic [23:0] expected);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [12:0] low;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [11:0] high;
    low = {1'b0, psn[11:0]} - {1'b0, expected[11:0]};
    high = psn[23:12] - expected[23:12];
    return {low[11:9] == 3'd0, low[12], high == 12'd0, high == 12'd1, high[11], high[10:0] != 11'd0};
  endfunction

  function automatic logic [4:0] compare_room(input logic signed [13:0] limit, input logic [6:0] final_cell);
    logic [4:0] result;
    for (int k = 0; k < 5; k++) begin
      result[k] = limit > $signed({6'd0, {1'b0, final_cell} + 8'(k)});
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      current_head_valid <= 1'b0;
      took <= 1'b0;
    end else begin
      current_head_valid <= head_valid;
      took <= take_cell;
    end
  end

  always_ff @(posedge clk) begin
    distance_new <= classify(cell_data[47:24], head_psn);
    distance_old <= classify(current_data[47:24], head_psn);
    fits_new <= compare_room(room, header_final_byte[11:5]);
    fits_old <= compare_room(room, current_final_cell);
  end

  assign distance_flags = took ? distance_new : distance_old;
  assign fits = took ? fits_new : fits_old;
  assign {distance_small, distance_borrow, distance_zero, distance_one, distance_sign, distance_rest} = distance_flags;

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
    end else if (take_cell && !plane_cut) begin
      current_valid <= 1'b1;
    end else if (consume || plane_cut) begin
      current_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_cell) begin
      current_data <= cell_data;
      current_first <= cell_first;
      current_last <= cell_last;
      current_cell_end <= 5'(cell_bytes - 6'd1);
      current_bad <= cell_bad;
      current_length_ok <= header_length >= 16'd20 && header_length <= 16'd4096;
      current_final_byte <= header_final_byte;
      current_final_cell <= header_final_byte[11:5];
    end
  end

  // Classify at the first cell
  logic [3:0]   header_type;
  logic         header_bad;
  logic         type_data;
  logic         in_window;
  logic         late;
  logic         resv_ok;
  logic         desc_ok;
  logic         admit_now;
  logic         spill_now;

  assign header_type = current_data[3:0];
  assign type_data = header_type == TYPE_DATA && !header_bad;
  assign header_bad = !current_length_ok || header_type > TYPE_CONFIG
                      || (header_type == TYPE_CONFIG && !current_last);
  assign in_window = current_head_valid && distance_small
                     && (distance_borrow ? distance_one : distance_zero);
  assign late = current_head_valid
                && (distance_borrow ? distance_zero || (distance_sign && distance_rest) : distance_sign);

  // Writes reach the room five cycles late, so count those of the four
  // cycles between
  logic [2:0]   written_count;

  assign written_count = {2'd0, written_recent[0]} + {2'd0, written_recent[1]}
                         + {2'd0, written_recent[2]} + {2'd0, written_recent[3]};
  assign resv_ok = fits[written_count] && !over_booked;

  assign desc_ok = desc_free && pending_count <= 4'd7;
  assign admit_now = type_data && in_window && resv_ok && desc_ok;
  assign spill_now = type_data && !admit_now && spill_room;

  // Decide what the cell does
  logic         mode_write;
  logic         mode_spill;
  logic         known_bad;
  logic         in_length;
  logic         overrun;
  logic         good_end;
  logic         bad_end;
  logic         write_cell;
  logic         spill_cell;
  logic         config_cell;
  logic         push_cell;
  logic         hold_cell;
  logic [7:0]   cell_index;
  logic         look_ahead;
  logic         next_in_length;
  logic         next_ends_bad;
  logic         page_full;
  logic         list_empty;
  logic         enter_page;
  logic         request_page;
  logic         out_free;
  logic         step;
  logic         cut_end;
  logic         cut_close;
  logic         rewind;
  logic         mark_end;
  logic         desc_end;
  logic         ahead_end;
  logic         marker_end;
  logic [5:0]   page_next;
  logic [10:0]  cell_address;
  logic [23:0]  psn_now;
  logic [10:0]  start_now;
  logic [11:0]  final_byte_now;

  assign out_free = !q_valid || q_ready;
  assign page_next = page_list[list_read[2:0]];

  assign mode_write = current_first ? admit_now : packet_write;
  assign mode_spill = current_first ? spill_now : packet_spill;
  assign known_bad = current_first ? header_bad : packet_known_bad;
  assign in_length = current_first || packet_index <= {1'b0, packet_final_cell};
  assign overrun = !in_length || (!current_first && packet_overrun);
  assign good_end = current_last && !current_bad && !overrun && !known_bad;
  assign bad_end = current_last && !good_end;

  assign write_cell = mode_write && in_length && !bad_end;
  assign spill_cell = mode_spill && (in_length || current_last);
  assign config_cell = current_first && header_type == TYPE_CONFIG && good_end;
  assign push_cell = write_cell || spill_cell || config_cell;

  // Look at the next cell of the packet before the first two cells move on
  // A packet that ends bad by its third cell is rewound, and a cell of it that the queue commits would send the next
  // packet's first cell to the same bank a whole slot rotation later, longer than such a packet takes to arrive. The
  // first two cells therefore step only when the packer holds the next one, and go to the queue held while the
  // packet may still end bad by its third cell. A longer packet takes more plane cycles than a rotation.
  assign cell_index = current_first ? 8'd0 : packet_index;
  assign look_ahead = !current_last && cell_index <= 8'd1;
  assign next_in_length = (current_first ? current_final_cell : packet_final_cell) >= 7'(cell_index + 8'd1);
  assign next_ends_bad = cell_last && (cell_bad || !next_in_length);
  assign hold_cell = write_cell && look_ahead && (next_ends_bad || (current_first && !cell_last));
  assign enter_page = write_cell && page_full;
  assign request_page = enter_page && pages_ahead == 4'd1;

  // Wait for the push register, a granted page and a current held count.
  // The page wait holds every cell, not only writes, to keep it shallow.
  assign step = current_valid && !plane_cut && (current_first || busy)
                && out_free
                && (!look_ahead || cell_valid)
                && !(page_full && list_empty)
                && !(current_first && requested_recent != 3'b000);
  assign consume = step || (current_valid && !current_first && !busy);

  assign cut_end = plane_cut && busy && (!packet_spill || out_free);
  assign cut_close = cut_end && packet_spill;
  assign rewind = (step && !current_first && packet_write && bad_end) || (cut_end && packet_write);

  assign psn_now = current_first ? current_data[47:24] : packet_psn;
  assign start_now = current_first ? cell_address : packet_start;
  assign final_byte_now = current_first ? current_final_byte : packet_final_byte;
  assign mark_end = step && good_end
                    && (current_first ? type_data && in_window && !admit_now && desc_ok : packet_mark);
  assign desc_end = step && good_end && mode_write;
  assign ahead_end = step && good_end
                     && (current_first ? type_data && !in_window && !late : packet_ahead);

  assign marker_end = step && good_end
                      && (current_first ? header_type == TYPE_MARKER : packet_marker);

  // Address the next cell, entering the spare page when the current is full
  assign cell_address = enter_page ? {page_next, 2'd0, 3'd0} : {write_page, write_row, write_bank};

  // Load the push register
  // A rewind empties it, since a cell that still waits here at a plane cut belongs to the cut packet and the queue
  // cancels only the held cells that it has taken.
  always_ff @(posedge clk) begin
    if (rst) begin
      q_valid <= 1'b0;
      q_kind <= 2'd0;
      q_last <= 1'b0;
      q_aux <= 11'd0;
      q_hold <= 1'b0;
    end else if (cut_close) begin
      q_valid <= 1'b1;
      q_kind <= KIND_SPILL;
      q_last <= 1'b1;
      q_aux <= {3'd0, 1'b1, packet_late, 1'b1, 5'd0};
      q_hold <= 1'b0;
    end else if (step && push_cell) begin
      q_valid <= 1'b1;
      q_kind <= write_cell ? KIND_BANK : spill_cell ? KIND_SPILL : KIND_CONFIG;
      q_last <= current_last;
      q_hold <= hold_cell;
      if (write_cell) begin
        q_aux <= cell_address;
      end else begin
        // Send the last cell of an overlong packet without bytes, because they lie past the header length
        q_aux <= {3'd0, !in_length, mode_spill && (current_first ? late : packet_late), bad_end,
                  in_length ? current_cell_end : 5'd0};
      end
    end else if (q_ready || rewind) begin
      q_valid <= 1'b0;
    end
  end

  // Release held cells when the packet is known to be good or long, and cancel them when it is rewound
  always_ff @(posedge clk) begin
    if (rst) begin
      q_release <= 1'b0;
      q_cancel <= 1'b0;
    end else begin
      q_release <= step && write_cell && !hold_cell;
      q_cancel <= rewind;
    end
  end

  // Load data whenever the register is free, since only valid marks a push
  always_ff @(posedge clk) begin
    if (out_free && current_valid) begin
      q_data <= current_data;
    end
  end

  // Track the packet in progress
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      packet_write <= 1'b0;
      packet_spill <= 1'b0;
      packet_window <= 1'b0;
    end else if (cut_end) begin
      busy <= 1'b0;
      packet_write <= 1'b0;
      packet_spill <= 1'b0;
      packet_window <= 1'b0;
    end else if (step) begin
      busy <= !current_last;
      packet_write <= mode_write && !current_last;
      packet_spill <= mode_spill && !current_last;
      if (current_first) begin
        packet_window <= type_data && in_window && !current_last;
      end else if (current_last) begin
        packet_window <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step && current_first) begin
      packet_late <= late;
      packet_mark <= type_data && in_window && !admit_now && desc_ok;
      packet_ahead <= type_data && !in_window && !late;
      packet_marker <= header_type == TYPE_MARKER && !header_bad;
      packet_known_bad <= header_bad;
      packet_psn <= current_data[47:24];
      packet_final_byte <= current_final_byte;
      packet_final_cell <= current_final_cell;
      packet_marker_id <= current_data[55:48];
      packet_start <= cell_address;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_index <= 8'd0;
      packet_overrun <= 1'b0;
    end else if (step) begin
      packet_index <= (current_first ? 8'd0 : packet_index) + {7'd0, in_length};
      packet_overrun <= overrun;
    end
  end

  // Advance the write position
  always_ff @(posedge clk) begin
    if (rst) begin
      write_page <= 6'd0;
      write_row <= 2'd0;
      write_bank <= 3'd0;
      write_offset <= PAGE_END;
    end else if (rewind) begin
      write_page <= start_page;
      write_row <= start_row;
      write_bank <= start_bank;
      write_offset <= start_offset;
    end else if (step && enter_page) begin
      write_page <= page_next;
      write_row <= 2'd0;
      write_bank <= 3'd1;
      write_offset <= 8'd1;
    end else if (step && write_cell) begin
      write_offset <= write_offset + 8'd1;
      if (write_bank == LAST_BANK) begin
        write_bank <= 3'd0;
        write_row <= write_row + 2'd1;
      end else begin
        write_bank <= write_bank + 3'd1;
      end
    end
  end

  // Keep the page state as flags, one cycle late for the list. A late
  // flag only holds a cell longer, because a page just entered is not full.
  always_ff @(posedge clk) begin
    if (rst) begin
      page_full <= 1'b1;
      list_empty <= 1'b1;
    end else begin
      if (rewind) begin
        page_full <= start_full;
      end else if (step && enter_page) begin
        page_full <= 1'b0;
      end else if (step && write_cell) begin
        page_full <= write_offset == PAGE_END - 8'd1;
      end
      list_empty <= list_read == list_write;
    end
  end

  // Save the position that a rewind returns to
  always_ff @(posedge clk) begin
    if (step && current_first) begin
      start_page <= write_page;
      start_row <= write_row;
      start_bank <= write_bank;
      start_offset <= write_offset;
      start_full <= page_full;
    end
  end

  // Keep granted pages in chain order, with those the packet entered
  always_ff @(posedge clk) begin
    if (page_valid) begin
      page_list[list_write[2:0]] <= page_id;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      list_write <= 4'd0;
      list_read <= 4'd0;
      list_base <= 4'd0;
    end else begin
      if (page_valid) begin
        list_write <= list_write + 4'd1;
      end
      if (rewind) begin
        list_read <= list_base;
      end else if (step && enter_page) begin
        list_read <= list_read + 4'd1;
      end
      if (step && current_first) begin
        list_base <= list_read;
      end
    end
  end

  // Count pages ahead of the current one, granted or requested
  always_ff @(posedge clk) begin
    if (rst) begin
      pages_ahead <= 4'd2;
    end else if (rewind) begin
      pages_ahead <= pages_ahead + (list_read - list_base);
    end else if (step && enter_page && !request_page) begin
      pages_ahead <= pages_ahead - 4'd1;
    end
  end

  // Request two pages after reset, then one for each page entered
  always_ff @(posedge clk) begin
    if (rst) begin
      boot_step <= 2'd0;
      page_req <= 1'b0;
    end else begin
      if (boot_step != 2'd3) begin
        boot_step <= boot_step + 2'd1;
      end
      page_req <= boot_step == 2'd0 || boot_step == 2'd2 || (step && request_page);
    end
  end

  // Free a page when all of its cells are freed
  logic [7:0] free_sum;

  assign free_sum = free_count + {6'd0, free_cells};

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= 8'd0;
      page_freed <= 1'b0;
    end else if (free_sum >= PAGE_END) begin
      free_count <= free_sum - PAGE_END;
      page_freed <= 1'b1;
    end else begin
      free_count <= free_sum;
      page_freed <= 1'b0;
    end
  end

  // Count held pages, written cells and freed cells one cycle after the
  // step, to keep the late decision out of the adders
  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 7'd2;
      request_event <= 1'b0;
      write_event <= 1'b0;
      rewind_event <= 1'b0;
      rewind_count <= 8'd0;
      written_cells <= 13'd0;
      freed_cells <= 13'd0;
    end else begin
      held <= held + {6'd0, request_event} - {6'd0, page_freed};
      request_event <= step && request_page;
      write_event <= step && write_cell;
      rewind_event <= rewind;
      rewind_count <= packet_index;
      if (rewind_event) begin
        written_cells <= written_cells - {5'd0, rewind_count};
      end else if (write_event) begin
        written_cells <= written_cells + 13'd1;
      end
      if (page_freed) begin
        freed_cells <= freed_cells + 13'(PAGE_CELLS);
      end
    end
  end

  // Derive the room for admission. A first cell waits three cycles after a
  // page request, so the held count it sees is never stale.
  always_ff @(posedge clk) begin
    if (rst) begin
      consumed <= 13'd0;
      resv_limit <= 14'sd0;
      room <= 14'sd0;
      over_booked <= 1'b1;
      written_recent <= 4'b0000;
      requested_recent <= 3'b111;
    end else begin
      consumed <= written_cells - freed_cells;
      resv_limit <= 14'($signed({7'd0, resv_pages}) * PAGE_CELLS) - 14'(PAGE_CELLS);
      room <= resv_limit - $signed({1'b0, consumed});
      over_booked <= held > resv_pages;
      written_recent <= {written_recent[2:0], step && write_cell};
      requested_recent <= {requested_recent[1:0], step && request_page};
    end
  end

  // Report held pages with those the admitted packet may still request
  logic        span_valid;
  logic [7:0]  span;
  logic [3:0]  span_ahead;
  logic [3:0]  pages_entered;
  logic [3:0]  pages_total;
  logic [3:0]  pages_made;
  logic [3:0]  pages_left;
  logic        request_in_packet;
  logic        request_at_end;

  always_ff @(posedge clk) begin
    if (step && current_first) begin
      span <= {1'b0, current_final_cell} + write_offset;
      span_ahead <= pages_ahead;
    end
  end

  always_comb begin
    pages_entered = 4'd0;
    for (int k = 1; k <= 6; k++) begin
      if (span >= 8'(k * PAGE_CELLS)) begin
        pages_entered = 4'(k);
      end
    end
  end

  assign pages_left = pages_total > pages_made ? pages_total - pages_made : 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      span_valid <= 1'b0;
      pages_total <= 4'd0;
      pages_made <= 4'd0;
      request_in_packet <= 1'b0;
      request_at_end <= 1'b0;
      resv_held <= 7'd2;
    end else begin
      span_valid <= step && current_first && admit_now && !current_last;

      // Count a request one cycle late, in the same cycle as held, so that resv_held never dips
      request_in_packet <= step && request_page && !current_last && !rewind;

      // Hold a request at the last cell apart, since that cell clears the packet's counts a cycle before held
      // takes it. The counts are then zero, so the request only sets bit 0.
      request_at_end <= step && request_page && current_last;

      if (rewind || (step && current_last)) begin
        pages_total <= 4'd0;
        pages_made <= 4'd0;
      end else begin
        if (span_valid && packet_write) begin
          pages_total <= pages_entered + 4'd1 > span_ahead ? pages_entered + 4'd1 - span_ahead : 4'd0;
        end
        if (request_in_packet) begin
          pages_made <= pages_made + 4'd1;
        end
      end
      resv_held <= held + {3'd0, pages_left[3:1], pages_left[0] | request_at_end};
    end
  end

  // Queue a descriptor or mark behind the last cells already pushed
  logic        pending_push;
  logic        pending_pop;
  logic [33:0] pending_new;
  logic [3:0]  pushed_next;
  logic [3:0]  pending_slot;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  pending_wait;
  /* verilator lint_on UNUSEDSIGNAL */

  assign pushed_next = pushed_lasts + {3'd0, (step && push_cell && current_last) || cut_close};
  assign pending_push = desc_end || mark_end;
  assign pending_new = desc_end ? {1'b0, psn_now[9:0], start_now, final_byte_now}
                                : {1'b1, psn_now[9:0], 23'd0};
  assign pending_wait = sent_lasts - pending_target[0];
  assign pending_pop = pending_count != 4'd0 && !pending_wait[3] && !desc_valid;
  assign pending_slot = pending_count - {3'd0, pending_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      pushed_lasts <= 4'd0;
      sent_lasts <= 4'd0;
    end else begin
      pushed_lasts <= pushed_next;
      sent_lasts <= sent_lasts + {3'd0, last_sent};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_count <= 4'd0;
    end else begin
      pending_count <= pending_count + {3'd0, pending_push} - {3'd0, pending_pop};
    end
  end

  // Shift the list on a pop, and write a push behind the entries that stay
  always_ff @(posedge clk) begin
    if (pending_pop) begin
      for (int i = 0; i < 7; i++) begin
        pending_data[i] <= pending_data[i + 1];
        pending_target[i] <= pending_target[i + 1];
      end
    end
    if (pending_push) begin
      pending_data[pending_slot[2:0]] <= pending_new;
      pending_target[pending_slot[2:0]] <= pushed_next;
    end
  end

  // Write one descriptor every other cycle at most
  always_ff @(posedge clk) begin
    if (rst) begin
      desc_valid <= 1'b0;
      desc_data <= 34'd0;
      desc_pend <= 1'b0;
      desc_pend_psn <= 10'd0;
    end else begin
      desc_valid <= pending_pop;
      if (pending_pop) begin
        desc_data <= pending_data[0];
      end
      desc_pend <= (busy && packet_window) || pending_count != 4'd0;

      // Report the oldest packet still without its descriptor
      if (pending_count != 4'd0) begin
        desc_pend_psn <= pending_data[0][32:23];
      end else begin
        desc_pend_psn <= packet_psn[9:0];
      end
    end
  end

  // Drive reports and events
  always_ff @(posedge clk) begin
    if (rst) begin
      ahead_valid <= 1'b0;
      ahead_psn <= 24'd0;
      mark_valid <= 1'b0;
      mark_id <= 8'd0;
      evt_admit <= 1'b0;
      evt_spill <= 1'b0;
      evt_drop <= 1'b0;
      evt_error <= 1'b0;
    end else begin
      ahead_valid <= ahead_end;
      if (ahead_end) begin
        ahead_psn <= psn_now;
      end
      mark_valid <= marker_end;
      if (marker_end) begin
        mark_id <= current_first ? current_data[55:48] : packet_marker_id;
      end
      evt_admit <= step && current_first && admit_now;
      evt_spill <= step && current_first && spill_now;
      evt_drop <= step && current_first && type_data && !admit_now && !spill_room;
      evt_error <= (step && bad_end) || cut_end;
    end
  end

  // Check the bounds that admission keeps
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(pending_push && pending_count == 4'd8 && !pending_pop));
      assert (list_write - list_base <= 4'd8);
    end
  end

  // Check that the reported pages drop only by a freed page or a rewind.
  // The top lowers a cut plane's count toward resv_held, so a dip would lose a page.
  always_ff @(posedge clk) begin
    if (!rst && !$past(rst) && !$past(rst, 2) && !$past(rewind, 2)) begin
      assert ({1'b0, resv_held} + {7'd0, $past(page_freed, 2)} >= {1'b0, $past(resv_held)});
      assert (!(request_at_end && pages_left != 4'd0));
    end
  end

endmodule
