// Top netlist bench
`timescale 1ns/10ps
module amur_rlb_gate_tb;

  logic         core_clk = 0;
  logic         core_rst_n;
  logic         plane0_clk = 0;
  logic         plane1_clk = 0;
  logic         plane2_clk = 0;
  logic         plane3_clk = 0;
  logic         plane_rst_n;
  logic [127:0] plane_tdata = '0;
  logic [15:0]  plane_tkeep = '0;
  logic         plane_tlast = 0;
  logic         plane_tvalid = 0;
  logic         rel_tready = 0;
  logic         spill_tready = 0;
  logic         scan_en = 0;
  logic [11:0]  scan_in = '0;

  logic [511:0] rel_tdata;
  logic [63:0]  rel_tkeep;
  logic         rel_tlast;
  logic [0:0]   rel_tuser;
  logic         rel_tvalid;
  logic [255:0] spill_tdata;
  logic [31:0]  spill_tkeep;
  logic         spill_tlast;
  logic [2:0]   spill_tid;
  logic [1:0]   spill_tuser;
  logic         spill_tvalid;
  logic [11:0]  scan_out;

  amur_rlb dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .plane0_clk    (plane0_clk),
    .plane0_rst_n  (plane_rst_n),
    .plane0_tdata  (plane_tdata),
    .plane0_tkeep  (plane_tkeep),
    .plane0_tlast  (plane_tlast),
    .plane0_tvalid (plane_tvalid),
    .plane1_clk    (plane1_clk),
    .plane1_rst_n  (plane_rst_n),
    .plane1_tdata  (plane_tdata),
    .plane1_tkeep  (plane_tkeep),
    .plane1_tlast  (plane_tlast),
    .plane1_tvalid (plane_tvalid),
    .plane2_clk    (plane2_clk),
    .plane2_rst_n  (plane_rst_n),
    .plane2_tdata  (plane_tdata),
    .plane2_tkeep  (plane_tkeep),
    .plane2_tlast  (plane_tlast),
    .plane2_tvalid (plane_tvalid),
    .plane3_clk    (plane3_clk),
    .plane3_rst_n  (plane_rst_n),
    .plane3_tdata  (plane_tdata),
    .plane3_tkeep  (plane_tkeep),
    .plane3_tlast  (plane_tlast),
    .plane3_tvalid (plane_tvalid),
    .rel_tdata     (rel_tdata),
    .rel_tkeep     (rel_tkeep),
    .rel_tlast     (rel_tlast),
    .rel_tuser     (rel_tuser),
    .rel_tvalid    (rel_tvalid),
    .rel_tready    (rel_tready),
    .spill_tdata   (spill_tdata),
    .spill_tkeep   (spill_tkeep),
    .spill_tlast   (spill_tlast),
    .spill_tid     (spill_tid),
    .spill_tuser   (spill_tuser),
    .spill_tvalid  (spill_tvalid),
    .spill_tready  (spill_tready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Control outputs that must be known once the logic is out of reset
  wire [105:0] control = {rel_tkeep, rel_tlast, rel_tuser, rel_tvalid, spill_tkeep, spill_tlast, spill_tid,
                          spill_tuser, spill_tvalid};

  `include "gate_checks.svh"

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "reset";
    if (test == "reset") begin
      // Planes at slightly different rates, as in the field
      fork
        forever #0.4265 core_clk = ~core_clk;
        forever #0.640 plane0_clk = ~plane0_clk;
        forever #0.641 plane1_clk = ~plane1_clk;
        forever #0.639 plane2_clk = ~plane2_clk;
        forever #0.642 plane3_clk = ~plane3_clk;
      join_none
      check_reset(32, 400);
    end else begin
      // Shift mode: every clock at 100 MHz, in phase, since no chain crosses clocks
      fork
        forever #5 core_clk = ~core_clk;
        forever #5 plane0_clk = ~plane0_clk;
        forever #5 plane1_clk = ~plane1_clk;
        forever #5 plane2_clk = ~plane2_clk;
        forever #5 plane3_clk = ~plane3_clk;
      join_none
      plane_rst_n = 1;
      core_rst_n = 1;
      check_scan(12);
    end
    $finish;
  end

endmodule
