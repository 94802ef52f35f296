// Plane-to-core beat FIFO
module rlb_cdc_fifo #(
  parameter int WIDTH = 136
) (
  input  logic             write_clk,
  input  logic             write_rst,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_clk,
  input  logic             read_rst,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_ready
);

  logic [WIDTH-1:0] entry [8];

  // Write side
  logic [3:0] write_count;
  logic [3:0] write_count_next;
  logic [3:0] write_gray;
  logic [3:0] read_gray_synced;
  logic       full;
  logic       push;

  // Read side
  logic [3:0] read_count;
  logic [3:0] read_count_next;
  logic [3:0] read_gray;
  logic [3:0] write_gray_synced;
  logic       empty;
  logic       pop;

  // Compare Gray pointers for full
  rlb_sync2 #(
    .WIDTH (4)
  ) u_read_gray_sync (
    .clk (write_clk),
    .rst (write_rst),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  assign full = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};
  assign push = write_valid && !full;
  assign write_count_next = write_count + 4'd1;

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      write_count <= 4'd0;
      write_gray <= 4'd0;
    end else if (push) begin
      write_count <= write_count_next;
      write_gray <= write_count_next ^ (write_count_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (!write_rst && push) begin
      entry[write_count[2:0]] <= write_data;
    end
  end

  // Flag a beat that finds no room, because the plane side cannot wait
  always_ff @(posedge write_clk) begin
    if (!write_rst) begin
      assert (!(write_valid && full));
    end
  end

  // Compare Gray pointers for empty
  rlb_sync2 #(
    .WIDTH (4)
  ) u_write_gray_sync (
    .clk (read_clk),
    .rst (read_rst),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  assign empty = read_gray == write_gray_synced;
  assign pop = !empty && (!read_valid || read_ready);
  assign read_count_next = read_count + 4'd1;

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      read_count <= 4'd0;
      read_gray <= 4'd0;
    end else if (pop) begin
      read_count <= read_count_next;
      read_gray <= read_count_next ^ (read_count_next >> 1);
    end
  end

  // Hold the oldest beat in the read register
  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      read_valid <= 1'b0;
    end else if (pop) begin
      read_valid <= 1'b1;
    end else if (read_ready) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge read_clk) begin
    if (pop) begin
      read_data <= entry[read_count[2:0]];
    end
  end

endmodule
