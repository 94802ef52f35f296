{
  "top": "amur_rlb",
  "files": [
    "rtl/lib/rlb_icg.sv",
    "rtl/lib/rlb_reset_sync.sv",
    "rtl/lib/rlb_sync2.sv",
    "rtl/plane/rlb_admit.sv",
    "rtl/plane/rlb_cdc_fifo.sv",
    "rtl/plane/rlb_cell_pack.sv",
    "rtl/plane/rlb_cell_queue.sv",
    "rtl/plane/rlb_crc32.sv",
    "rtl/plane/rlb_parse.sv",
    "rtl/plane/rlb_plane.sv",
    "rtl/plane/rlb_rx_input.sv",
    "rtl/top/amur_rlb.sv",
    "rtl/top/rlb_bank_ram.sv",
    "rtl/top/rlb_cell_route.sv",
    "rtl/top/rlb_config.sv",
    "rtl/top/rlb_crossbar.sv",
    "rtl/top/rlb_desc_queue.sv",
    "rtl/top/rlb_page_alloc.sv",
    "rtl/top/rlb_read_sched.sv",
    "rtl/top/rlb_release_head.sv",
    "rtl/top/rlb_release_out.sv",
    "rtl/top/rlb_skew_est.sv",
    "rtl/top/rlb_spill.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.853,
      "target_ns": 0.853
    },
    {
      "port": "plane0_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "plane1_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "plane2_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "plane3_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "plane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "plane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "plane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "plane3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "amur_rlb_tb",
    "files": [
      "tb/rlb_tb_pkg.sv",
      "tb/amur_rlb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=equal256",
      "+test=short,banks",
      "+test=plane_reset,reset_spill,reset_tail",
      "+test=core_reset",
      "+test=errors,rewind_wait,rewinds",
      "+test=spill,late_stall,late_load",
      "+test=reservation",
      "+test=stuck_e",
      "+test=config",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/rlb_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x34",
    "rlb_plane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/amur_rlb/design.tcl",
    "sdc": [
      "constraints/amur_rlb.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_release_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
