// Descriptor queue
module rlb_desc_queue (
  input  logic        clk,
  input  logic        rst,

  input  logic        desc_valid,
  input  logic [33:0] desc_data,
  output logic        desc_free,

  input  logic        pop,
  output logic        head_valid,
  output logic [33:0] head_data,
  output logic        empty,
  output logic        path_busy
);

  logic        input_valid;
  logic [33:0] input_data;
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [8:0]  stored;
  logic        read_pending;
  logic [33:0] prefetch [2];
  logic [1:0]  prefetch_count;
  logic        bypass;
  logic        ram_write;
  logic        ram_read;
  logic        fill;
  logic [33:0] fill_data;
  logic [33:0] ram_rdata;
  logic [9:0]  occupancy;

  // Register the partition's descriptor
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= desc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_valid) begin
      input_data <= desc_data;
    end
  end

  // Choose bypass, RAM write or RAM read
  assign bypass = input_valid && stored == 9'd0 && !read_pending && prefetch_count != 2'd2;
  assign ram_write = input_valid && !bypass;
  assign ram_read = !ram_write && stored != 9'd0 && ({1'b0, prefetch_count} + {2'b00, read_pending}) <= 3'd1;

  fakeram7_256x34 u_ram (
    .clk     (clk),
    .ce_in   (ram_write || ram_read),
    .we_in   (ram_write),
    .addr_in (ram_write ? write_pointer : read_pointer),
    .wd_in   (input_data),
    .rd_out  (ram_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      stored <= 9'd0;
      read_pending <= 1'b0;
    end else begin
      if (ram_write) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (ram_read) begin
        read_pointer <= read_pointer + 8'd1;
      end
      stored <= stored + {8'd0, ram_write} - {8'd0, ram_read};
      read_pending <= ram_read;
    end
  end

  // Fill the prefetch from the bypass or the RAM
  assign fill = bypass || read_pending;
  assign fill_data = read_pending ? ram_rdata : input_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_count <= 2'd0;
    end else begin
      prefetch_count <= prefetch_count + {1'b0, fill} - {1'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      prefetch[0] <= prefetch[1];
    end
    if (fill) begin
      prefetch[prefetch_count[0] ^ pop] <= fill_data;
    end
  end

  assign head_valid = prefetch_count != 2'd0;
  assign head_data = prefetch[0];
  assign empty = !input_valid && stored == 9'd0 && !read_pending && prefetch_count == 2'd0;
  assign path_busy = input_valid;

  // Report room for four more descriptors
  assign occupancy = {1'b0, stored} + {8'd0, prefetch_count} + {9'd0, read_pending} + {9'd0, input_valid};

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_free <= 1'b0;
    end else begin
      desc_free <= occupancy <= 10'd252;
    end
  end

endmodule
