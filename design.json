{
  "top": "mgw",
  "files": [
    "rtl/mgw_pkg.sv",
    "rtl/mgw_wr_pkg.sv",
    "rtl/mgw.sv",
    "rtl/mgw_apb.sv",
    "rtl/mgw_cdc_fifo.sv",
    "rtl/mgw_cdc_ptr.sv",
    "rtl/mgw_cfg_cdc.sv",
    "rtl/mgw_clock_gate.sv",
    "rtl/mgw_clock_mux.sv",
    "rtl/mgw_hub.sv",
    "rtl/mgw_mover.sv",
    "rtl/mgw_mv_queue.sv",
    "rtl/mgw_mv_sink.sv",
    "rtl/mgw_mv_skid.sv",
    "rtl/mgw_mv_source.sv",
    "rtl/mgw_ram_256x128.sv",
    "rtl/mgw_ram_2clk_64x64.sv",
    "rtl/mgw_rd_axi.sv",
    "rtl/mgw_rd_engine.sv",
    "rtl/mgw_rd_intake.sv",
    "rtl/mgw_rd_return.sv",
    "rtl/mgw_rd_side.sv",
    "rtl/mgw_rd_tags.sv",
    "rtl/mgw_reset_ctrl.sv",
    "rtl/mgw_reset_sync.sv",
    "rtl/mgw_stage.sv",
    "rtl/mgw_sync.sv",
    "rtl/mgw_wake.sv",
    "rtl/mgw_walker.sv",
    "rtl/mgw_wr_axi.sv",
    "rtl/mgw_wr_slots.sv",
    "rtl/mgw_wr_unit.sv",
    "rtl/mgw_xform.sv",
    "rtl/mgw_xform_e4m3.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "noc_clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "mem_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "noc_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mem_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mgw_tb",
    "files": [
      "tb/models/fakeregfile_64x64.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/mgw_ref.sv",
      "tb/mgw_tb_apb.sv",
      "tb/mgw_tb_axi.sv",
      "tb/mgw_tb_router.sv",
      "tb/mgw_tb_scoreboard.sv",
      "tb/mgw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=noc_reset",
      "+test=mem_reset",
      "+test=apb_reset",
      "+test=errors",
      "+test=backpressure",
      "+test=apb",
      "+test=transform"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/mgw_ref.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mgw_func.sdc",
      "constraints/mgw_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
