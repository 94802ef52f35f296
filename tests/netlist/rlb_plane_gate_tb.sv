// Partition netlist bench
`timescale 1ns/10ps
module rlb_plane_gate_tb;

  logic         plane_clk = 0;
  logic         core_clk = 0;
  logic         plane_rst_n;
  logic         core_rst_n;
  logic [127:0] rx_tdata = '0;
  logic [15:0]  rx_tkeep = '0;
  logic         rx_tlast = 0;
  logic         rx_tvalid = 0;
  logic         desc_free = 0;
  logic         page_valid = 0;
  logic [5:0]   page_id = '0;
  logic [2:0]   slot_bank = '0;
  logic [1:0]   free_cells = '0;
  logic [6:0]   resv_pages = '0;
  logic [23:0]  head_psn = '0;
  logic         head_valid = 0;
  logic         spill_room = 0;
  logic         scan_en = 0;
  logic [1:0]   scan_in = '0;

  logic [1:0]   cell_kind;
  logic         cell_last;
  logic [10:0]  cell_aux;
  logic [255:0] cell_data;
  logic         cell_plan;
  logic         desc_valid;
  logic [33:0]  desc_data;
  logic         desc_pend;
  logic [9:0]   desc_pend_psn;
  logic         page_req;
  logic [6:0]   resv_held;
  logic         ahead_valid;
  logic [23:0]  ahead_psn;
  logic         mark_valid;
  logic [7:0]   mark_id;
  logic         evt_admit;
  logic         evt_spill;
  logic         evt_drop;
  logic         evt_error;
  logic [1:0]   scan_out;

  rlb_plane dut (.*);

  // Control outputs that must be known once the logic is out of reset
  wire [22:0] control = {cell_kind, cell_last, cell_plan, desc_valid, desc_pend, page_req, resv_held, ahead_valid,
                         mark_valid, evt_admit, evt_spill, evt_drop, evt_error};

  `include "gate_checks.svh"

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "reset";
    if (test == "reset") begin
      fork
        forever #0.64 plane_clk = ~plane_clk;
        forever #0.4265 core_clk = ~core_clk;
      join_none
      check_reset(32, 400);
    end else begin
      fork
        forever #5 plane_clk = ~plane_clk;
        forever #5 core_clk = ~core_clk;
      join_none
      plane_rst_n = 1;
      core_rst_n = 1;
      check_scan(2);
    end
    $finish;
  end

endmodule
