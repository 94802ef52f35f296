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
  output logic            order_room,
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
  logic [63:0] remaining;
  logic [2:0]  group_low [8];
  logic [2:0]  lowest_group;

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
  logic [2:0]  order_read [4];
  logic [2:0]  order_write [4];
  logic [3:0]  order_count [4];
  logic [3:0]  release_waiting [4];
  logic [3:0]  late_waiting [4];
  logic [3:0]  credit;
  logic [10:0] backlog [4];
  logic [1:0]  report [4];
  logic [3:0]  page_free;
  logic [5:0]  freed_page;
  logic        free_valid_q;
  logic [1:0]  free_plane_q;
  logic [5:0]  freed_page_q;

  // Booking
  logic [6:0]  held_q [4];
  logic [6:0]  booked [4];
  logic [6:0]  counted [4];
  logic [4:0]  hold [4];
  logic [6:0]  counted_sum;
  logic [6:0]  uncovered;
  logic [6:0]  last_raise;
  logic [6:0]  available;
  logic [1:0]  raise_pointer;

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

  assign granting = grant != 4'd0;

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

  // Find the lowest free page that this cycle's grant leaves
  // A page freed in this cycle joins the search a cycle later.
  always_comb begin
    remaining = free_map;
    if (granting) begin
      remaining[candidate] = 1'b0;
    end
  end

  // Search in eight groups of eight pages to keep the encoder shallow
  always_comb begin
    lowest_group = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      group_low[g] = 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (remaining[8*g+i]) begin
          group_low[g] = 3'(i);
        end
      end
      if (remaining[8*g +: 8] != 8'd0) begin
        lowest_group = 3'(g);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_map <= {64{1'b1}};
      candidate_valid <= 1'b1;
      candidate <= 6'd0;
    end else begin
      for (int i = 0; i < 64; i++) begin
        if ((granting && candidate == 6'(i)) || (free_valid_q && freed_page_q == 6'(i))) begin
          free_map[i] <= free_valid_q && freed_page_q == 6'(i);
        end
      end
      candidate_valid <= remaining != 64'd0;
      candidate <= {lowest_group, group_low[lowest_group]};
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

  always_ff @(posedge clk) begin
    if (granting && chain_valid[grant_plane]) begin
      next_page[chain_tail[grant_plane]] <= candidate;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_lookup
    assign lookup_next[6*k +: 6] = next_page[lookup_page[6*k +: 6]];
  end

  // Keep each plane's pops in chain order
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (order_valid && order_plane == 2'(p)) begin
        order_stream_q[p][order_write[p]] <= order_stream;
        order_cells_q[p][order_write[p]] <= order_cells;
      end
    end
  end

  always_comb begin
    logic [1:0] stream;
    for (int p = 0; p < 4; p++) begin
      stream = order_stream_q[p][order_read[p]];
      credit[p] = order_count[p] != 4'd0
                  && (stream == STREAM_RELEASE ? release_waiting[p] != 4'd0
                      : stream == STREAM_LATE ? late_waiting[p] != 4'd0 : 1'b1);
    end
  end

  // Leave a place for the event that the head registered last cycle
  assign order_room = order_count[0] < 4'd7 && order_count[1] < 4'd7
                      && order_count[2] < 4'd7 && order_count[3] < 4'd7;

  // Credit whole packets in chain order and report two cells a cycle
  // Free one page a cycle and hold back the reports of other planes that would end one
  always_comb begin
    logic [1:0] wanted;
    logic       freeing;
    freeing = 1'b0;
    for (int p = 0; p < 4; p++) begin
      wanted = (backlog[p] >= 11'd2) ? 2'd2 : backlog[p][1:0];
      page_free[p] = !freeing && {4'd0, position[p]} + {8'd0, wanted} >= 10'(PAGE_CELLS);
      report[p] = (freeing && {4'd0, position[p]} + {8'd0, wanted} >= 10'(PAGE_CELLS)) ? 2'd0 : wanted;
      freeing = freeing || page_free[p];
    end
  end

  always_ff @(posedge clk) begin
    logic [1:0] stream;
    if (rst) begin
      for (int p = 0; p < 4; p++) begin
        order_read[p] <= 3'd0;
        order_write[p] <= 3'd0;
        order_count[p] <= 4'd0;
        release_waiting[p] <= 4'd0;
        late_waiting[p] <= 4'd0;
        backlog[p] <= 11'd0;
        position[p] <= 6'd0;
      end
      free_cells <= 8'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        stream = order_stream_q[p][order_read[p]];
        if (order_valid && order_plane == 2'(p)) begin
          order_write[p] <= order_write[p] + 3'd1;
        end
        if (credit[p]) begin
          order_read[p] <= order_read[p] + 3'd1;
        end
        order_count[p] <= order_count[p] + {3'd0, order_valid && order_plane == 2'(p)} - {3'd0, credit[p]};
        release_waiting[p] <= release_waiting[p] + {3'd0, release_done[p]}
                              - {3'd0, credit[p] && stream == STREAM_RELEASE};
        late_waiting[p] <= late_waiting[p] + {3'd0, late_done[p]}
                           - {3'd0, credit[p] && stream == STREAM_LATE};
        backlog[p] <= backlog[p] + (credit[p] ? {3'd0, order_cells_q[p][order_read[p]]} : 11'd0)
                      - {9'd0, report[p]};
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

  // Count booked pages against the buffer
  always_comb begin
    counted_sum = counted[0] + counted[1] + counted[2] + counted[3];
  end

  assign available = (uncovered > last_raise) ? uncovered - last_raise : 7'd0;

  always_ff @(posedge clk) begin
    logic [6:0] wanted;
    logic [6:0] raised;
    logic [6:0] floor;
    if (rst) begin
      for (int p = 0; p < 4; p++) begin
        booked[p] <= 7'd16;
        counted[p] <= 7'd16;
        hold[p] <= 5'd0;
      end
      uncovered <= 7'd0;
      last_raise <= 7'd0;
      raise_pointer <= 2'd0;
    end else begin
      uncovered <= 7'd64 - counted_sum;
      raise_pointer <= raise_pointer + 2'd1;
      last_raise <= 7'd0;
      for (int p = 0; p < 4; p++) begin
        wanted = target[7*p +: 7];
        if (wanted > counted[p] && wanted - counted[p] > available) begin
          raised = counted[p] + available;
        end else begin
          raised = wanted;
        end
        floor = (held_q[p] > booked[p]) ? held_q[p] : booked[p];
        if (wanted < booked[p]) begin
          booked[p] <= wanted;
          hold[p] <= 5'd16;
        end else if (wanted > booked[p] && raise_pointer == 2'(p) && raised > booked[p]) begin
          booked[p] <= raised;
          if (raised > counted[p]) begin
            counted[p] <= raised;
            last_raise <= raised - counted[p];
          end
        end else if (hold[p] != 5'd0) begin
          hold[p] <= hold[p] - 5'd1;
        end else if (counted[p] > floor) begin
          counted[p] <= floor;
        end
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_booking
    assign resv_pages[7*p +: 7] = booked[p];
  end

endmodule
