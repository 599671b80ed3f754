{
  "top": "srs",
  "files": [
    "rtl/srs_pkg.sv",
    "rtl/srs_ahb_slave.sv",
    "rtl/srs_clock_delay.sv",
    "rtl/srs_clock_gate.sv",
    "rtl/srs_clock_mux.sv",
    "rtl/srs_clock_reset.sv",
    "rtl/srs_delineator.sv",
    "rtl/srs_encapsulator.sv",
    "rtl/srs_encapsulator_fetch.sv",
    "rtl/srs_encapsulator_fill.sv",
    "rtl/srs_encapsulator_store.sv",
    "rtl/srs_extractor.sv",
    "rtl/srs_queue_admit.sv",
    "rtl/srs_queue_length.sv",
    "rtl/srs_queue_manager.sv",
    "rtl/srs_queue_read.sv",
    "rtl/srs_queue_write.sv",
    "rtl/srs_queue_write_fifo.sv",
    "rtl/srs_register_bridge.sv",
    "rtl/srs_registers.sv",
    "rtl/srs_reset_sync.sv",
    "rtl/srs_scheduler.sv",
    "rtl/srs_scheduler_arbiter.sv",
    "rtl/srs_scheduler_cost.sv",
    "rtl/srs_scheduler_finish.sv",
    "rtl/srs_scheduler_order.sv",
    "rtl/srs_sram_256x128.sv",
    "rtl/srs_sram_32x46_2p.sv",
    "rtl/srs_sync.sv",
    "rtl/srs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_line",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "clk_scan",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_line_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "srs_tb",
    "files": [
      "tb/srs_model.sv",
      "tb/srs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=delineation +seed=2",
      "+test=lengths +seed=3",
      "+test=drops +seed=4",
      "+test=single +seed=5",
      "+test=wfq +seed=6",
      "+test=remap +seed=7",
      "+test=calendar +seed=8",
      "+test=ahb +seed=9",
      "+test=resets +seed=10",
      "+test=phase +seed=11",
      "+test=review +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/srs_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
