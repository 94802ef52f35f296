// Page allocator and reservations
module rlb_page_alloc #(
  parameter int N_BANKS = 8
) (
  input  logic            clk,
  input  logic            rst,

  input  logic [3:0]      page_req,
  output logic [3:0]      page_valid,
  output logic [4*6-1:0]  page_id,

  input  logic [4*7-1:0]  resv_held,
  input  logic [4*7-1:0]  target,
  output logic [4*7-1:0]  resv_pages,

  input  logic            order_valid,
  input  logic [1:0]      order_plane,
  input  logic [1:0]      order_stream,
  input  logic [7:0]      order_cells,
  output logic [3:0]      order_room,
  input  logic [3:0]      release_done,
  input  logic [3:0]      late_done,
  output logic [4*2-1:0]  free_cells,

  input  logic [2*6-1:0]  lookup_page,
  output logic [2*6-1:0]  lookup_next
);

  localparam int PAGE_CELLS = 4 * N_BANKS;
  localparam logic [1:0] STREAM_RELEASE = 2'd0;
  localparam logic [1:0] STREAM_LATE = 2'd1;

  // Free pages and the next one to grant
  logic [63:0] free_map;
  logic        candidate_valid;
  logic [5:0]  candidate;
  logic [63:0] candidate_mask;

  // Page chains
  logic [5:0]  next_page [64];
  logic [5:0]  chain_head [4];
  logic [5:0]  chain_tail [4];
  logic [3:0]  chain_valid;
  logic [5:0]  position [4];

  // Grants
  logic [3:0]  request_q;
  logic [1:0]  pending [4];
  logic [1:0]  grant_pointer;
  logic [3:0]  grant;
  logic        granting;
  logic [1:0]  grant_plane;

  // Consumption order
  logic [1:0]  order_stream_q [4][8];
  logic [7:0]  order_cells_q [4][8];
  logic [3:0]  order_count [4];
  logic [3:0]  release_waiting [4];
  logic [3:0]  late_waiting [4];
  logic [3:0]  credit;
  logic [7:0]  credited [4];
  logic [10:0] backlog [4];
  logic [1:0]  report [4];
  logic [1:0]  report_q [4];
  logic [3:0]  page_free;
  logic [5:0]  freed_page;
  logic        free_valid_q;
  logic [1:0]  free_plane_q;
  logic [5:0]  freed_page_q;

  // Booking
  logic [6:0]  target_q [4];
  logic [6:0]  held_q [4];
  logic [6:0]  booked [4];
  logic [6:0]  counted [4];
  logic [4:0]  hold [4];
  logic [6:0]  counted_sum;
  logic [6:0]  room [4];
  logic [2:0]  raise_step;
  logic [3:0]  raise_turn;

  // Register the partition requests and reports
  // The request register runs through reset, because a partition leaves reset
  // up to two cycles before the top and sends its first request at once.
  always_ff @(posedge clk) begin
    request_q <= page_req;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < 4; p++) begin
        held_q[p] <= 7'd0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        held_q[p] <= resv_held[7*p +: 7];
      end
    end
  end

  // Grant one waiting plane a cycle in rotation
  always_comb begin
    logic [1:0] plane;
    grant = 4'd0;
    grant_plane = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      plane = grant_pointer + 2'(k);
      if (pending[plane] != 2'd0) begin
        grant = 4'd0;
        grant[plane] = candidate_valid;
        grant_plane = plane;
      end
    end
  end

  // Some plane is granted whenever one waits, so the search need not wait for the rotation
  assign granting = candidate_valid && (pending[0] != 2'd0 || pending[1] != 2'd0
                                        || pending[2] != 2'd0 || pending[3] != 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_pointer <= 2'd0;
      page_valid <= 4'd0;
      for (int p = 0; p < 4; p++) begin
        pending[p] <= 2'd0;
      end
    end else begin
      grant_pointer <= grant_pointer + 2'd1;
      page_valid <= grant;
      for (int p = 0; p < 4; p++) begin
        pending[p] <= pending[p] + {1'b0, request_q[p]} - {1'b0, grant[p]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (grant[p]) begin
        page_id[6*p +: 6] <= candidate;
      end
    end
  end

  // Find the lowest free page, with and without this cycle's grant
  // Both searches run on registered state, so the grant only picks one at the end.
  // A page freed in this cycle joins the search a cycle later.
  function automatic logic [6:0] lowest_page(input logic [63:0] pages);
    logic [2:0] group;
    logic [2:0] index [8];
    logic       found;
    group = 3'd0;
    found = 1'b0;
    for (int g = 7; g >= 0; g--) begin
      index[g] = 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (pages[8*g+i]) begin
          index[g] = 3'(i);
        end
      end
      if (pages[8*g +: 8] != 8'd0) begin
        group = 3'(g);
        found = 1'b1;
      end
    end
    return {found, group, index[group]};
  endfunction

  function automatic logic [63:0] lowest_mask(input logic [63:0] pages);
    logic [7:0]  group_any;
    logic [7:0]  group_first;
    logic [63:0] mask;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = pages[8*g +: 8] != 8'd0;
    end
    for (int g = 0; g < 8; g++) begin
      group_first[g] = group_any[g];
      for (int h = 0; h < g; h++) begin
        if (group_any[h]) begin
          group_first[g] = 1'b0;
        end
      end
      for (int i = 0; i < 8; i++) begin
        mask[8*g+i] = group_first[g] && pages[8*g+i];
        for (int j = 0; j < i; j++) begin
          if (pages[8*g+j]) begin
            mask[8*g+i] = 1'b0;
          end
        end
      end
    end
    return mask;
  endfunction

  logic [63:0] remaining;
  logic [6:0]  lowest_kept;
  logic [6:0]  lowest_left;
  logic [63:0] mask_kept;
  logic [63:0] mask_left;
  logic [63:0] returned;

  assign remaining = free_map & ~candidate_mask;
  assign lowest_kept = lowest_page(free_map);
  assign lowest_left = lowest_page(remaining);
  assign mask_kept = lowest_mask(free_map);
  assign mask_left = lowest_mask(remaining);

  always_comb begin
    returned = 64'd0;
    returned[freed_page_q] = free_valid_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_map <= {64{1'b1}};
      candidate_valid <= 1'b1;
      candidate <= 6'd0;
      candidate_mask <= 64'd1;
    end else begin
      free_map <= (granting ? remaining : free_map) | returned;
      if (granting) begin
        candidate_valid <= lowest_left[6];
        candidate <= lowest_left[5:0];
        candidate_mask <= mask_left;
      end else begin
        candidate_valid <= lowest_kept[6];
        candidate <= lowest_kept[5:0];
        candidate_mask <= mask_kept;
      end
    end
  end

  // Link granted pages onto each chain, and step a chain's head a cycle after its page is freed
  always_ff @(posedge clk) begin
    if (rst) begin
      chain_valid <= 4'd0;
      for (int p = 0; p < 4; p++) begin
        chain_head[p] <= 6'd0;
        chain_tail[p] <= 6'd0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (grant[p]) begin
          chain_tail[p] <= candidate;
          chain_valid[p] <= 1'b1;
          if (!chain_valid[p]) begin
            chain_head[p] <= candidate;
          end
        end
        if (free_valid_q && free_plane_q == 2'(p)) begin
          chain_head[p] <= next_page[freed_page_q];
        end
      end
    end
  end

  // Write each link a cycle after its grant
  // A link is read only once the plane has entered the granted page, which is
  // many cycles after the grant.
  logic       link_valid;
  logic [5:0] link_page;
  logic [5:0] link_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= granting && chain_valid[grant_plane];
    end
  end

  always_ff @(posedge clk) begin
    link_page <= chain_tail[grant_plane];
    link_next <= candidate;
  end

  always_ff @(posedge clk) begin
    if (link_valid) begin
      next_page[link_page] <= link_next;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_lookup
    assign lookup_next[6*k +: 6] = next_page[lookup_page[6*k +: 6]];
  end

  // Keep each plane's pops in chain order
  // The order list shifts down as its oldest entry is credited, so the oldest
  // entry always sits in place 0 and the credit needs no read select.
  logic [3:0] push;

  for (genvar p = 0; p < 4; p++) begin : g_push
    assign push[p] = order_valid && order_plane == 2'(p);
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 8; i++) begin
        if (credit[p]) begin
          if (push[p] && order_count[p] == 4'(i + 1)) begin
            order_stream_q[p][i] <= order_stream;
            order_cells_q[p][i] <= order_cells;
          end else if (i < 7) begin
            order_stream_q[p][i] <= order_stream_q[p][i + 1];
            order_cells_q[p][i] <= order_cells_q[p][i + 1];
          end
        end else if (push[p] && order_count[p] == 4'(i)) begin
          order_stream_q[p][i] <= order_stream;
          order_cells_q[p][i] <= order_cells;
        end
      end
    end
  end

  always_comb begin
    logic [1:0] stream;
    for (int p = 0; p < 4; p++) begin
      stream = order_stream_q[p][0];
      credit[p] = order_count[p] != 4'd0
                  && (stream == STREAM_RELEASE ? release_waiting[p] != 4'd0
                      : stream == STREAM_LATE ? late_waiting[p] != 4'd0 : 1'b1);
    end
  end

  // Leave a place for the event that the head registered last cycle
  // Room is kept per plane, so that a late packet waiting for the spill port
  // stops only the pops of its own plane.
  for (genvar p = 0; p < 4; p++) begin : g_room
    assign order_room[p] = order_count[p] < 4'd7;
  end

  // Credit whole packets in chain order and report two cells a cycle
  // Free one page a cycle and hold back the reports of other planes that would end one
  // A credited packet's cells join the backlog a cycle later, and reported cells leave it
  // a cycle later, so that neither decision waits for the backlog arithmetic. The cells
  // reported last cycle are taken off the low bits before the next report is chosen.
  always_comb begin
    logic [3:0] low;
    logic [1:0] wanted;
    logic       ends;
    logic       freeing;
    freeing = 1'b0;
    for (int p = 0; p < 4; p++) begin
      low = {1'b0, backlog[p][2:0]} - {2'b00, report_q[p]};
      wanted = (backlog[p][10:3] != 8'd0 || low[3:1] != 3'd0) ? 2'd2 : low[1:0];
      ends = (position[p] == 6'(PAGE_CELLS - 1) && wanted != 2'd0)
             || (position[p] == 6'(PAGE_CELLS - 2) && wanted == 2'd2);
      page_free[p] = !freeing && ends;
      report[p] = (freeing && ends) ? 2'd0 : wanted;
      freeing = freeing || ends;
    end
  end

  function automatic logic [3:0] step_count(input logic [3:0] count, input logic up, input logic down);
    case ({up, down})
      2'b10: return count + 4'd1;
      2'b01: return count - 4'd1;
      default: return count;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    logic [1:0]  stream;
    if (rst) begin
      for (int p = 0; p < 4; p++) begin
        order_count[p] <= 4'd0;
        release_waiting[p] <= 4'd0;
        late_waiting[p] <= 4'd0;
        credited[p] <= 8'd0;
        report_q[p] <= 2'd0;
        backlog[p] <= 11'd0;
        position[p] <= 6'd0;
      end
      free_cells <= 8'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        stream = order_stream_q[p][0];
        order_count[p] <= step_count(order_count[p], push[p], credit[p]);
        release_waiting[p] <= step_count(release_waiting[p], release_done[p], credit[p] && stream == STREAM_RELEASE);
        late_waiting[p] <= step_count(late_waiting[p], late_done[p], credit[p] && stream == STREAM_LATE);
        credited[p] <= credit[p] ? order_cells_q[p][0] : 8'd0;
        report_q[p] <= report[p];
        backlog[p] <= backlog[p] + {3'd0, credited[p]} - {9'd0, report_q[p]};
        if (page_free[p]) begin
          position[p] <= position[p] + {4'd0, report[p]} - 6'(PAGE_CELLS);
        end else begin
          position[p] <= position[p] + {4'd0, report[p]};
        end
        free_cells[2*p +: 2] <= report[p];
      end
    end
  end

  // Return freed pages to the free map a cycle later
  always_comb begin
    freed_page = chain_head[0];
    for (int p = 3; p >= 0; p--) begin
      if (page_free[p]) begin
        freed_page = chain_head[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid_q <= 1'b0;
      free_plane_q <= 2'd0;
      freed_page_q <= 6'd0;
    end else begin
      free_valid_q <= page_free != 4'd0;
      free_plane_q <= page_free[1] ? 2'd1 : page_free[2] ? 2'd2 : page_free[3] ? 2'd3 : 2'd0;
      freed_page_q <= freed_page;
    end
  end

  // Check the free list and the bookings
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(granting && !free_map[candidate]));
      assert (counted_sum <= 7'd64);
      for (int p = 0; p < 4; p++) begin
        assert (!(order_valid && order_plane == 2'(p) && order_count[p] == 4'd8));
      end
    end
  end

  // Take the skew estimator's targets into flops next to the booking logic
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < 4; p++) begin
        target_q[p] <= 7'd16;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        target_q[p] <= target[7*p +: 7];
      end
    end
  end

  // Count booked pages against the buffer
  always_comb begin
    counted_sum = counted[0] + counted[1] + counted[2] + counted[3];
  end

  // Keep each plane's room, the pages that no other plane's count covers
  // Raises take every second cycle, so the room seen in a raise cycle already
  // holds the previous raise, and counts only fall in the cycle between.
  // Each room sums the other three counts itself, so that no shared sum lies between the planes.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      room[p] <= 7'd64 - (counted[(p + 1) % 4] + counted[(p + 2) % 4] + counted[(p + 3) % 4]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      raise_step <= 3'd0;
      raise_turn <= 4'd0;
    end else begin
      raise_step <= raise_step + 3'd1;
      for (int p = 0; p < 4; p++) begin
        raise_turn[p] <= raise_step == 3'(2 * p);
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [6:0] wanted;
    logic       raise;
    logic       above_held;
    logic       above_booked;
    if (rst) begin
      for (int p = 0; p < 4; p++) begin
        booked[p] <= 7'd16;
        counted[p] <= 7'd16;
        hold[p] <= 5'd0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        wanted = target_q[p];
        raise = raise_turn[p] && wanted > booked[p] && room[p] > booked[p];
        above_held = counted[p] > held_q[p];
        above_booked = counted[p] > booked[p];
        if (wanted < booked[p]) begin
          booked[p] <= wanted;
          hold[p] <= 5'd16;
        end else if (raise) begin
          booked[p] <= (wanted > room[p]) ? room[p] : wanted;
          if (wanted > counted[p] && room[p] > counted[p]) begin
            counted[p] <= (wanted > room[p]) ? room[p] : wanted;
          end
        end else if (hold[p] != 5'd0) begin
          hold[p] <= hold[p] - 5'd1;
        end else if (above_held && above_booked) begin
          counted[p] <= (held_q[p] > booked[p]) ? held_q[p] : booked[p];
        end
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_booking
    assign resv_pages[7*p +: 7] = booked[p];
  end

endmodule
