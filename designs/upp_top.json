{
  "top": "upp_top",
  "files": [
    "rtl/upp_pkg.sv",
    "rtl/upp_clock_gate.sv",
    "rtl/upp_sram.sv",
    "rtl/upp_writer.sv",
    "rtl/upp_grid.sv",
    "rtl/upp_desc_queue.sv",
    "rtl/upp_cfg.sv",
    "rtl/upp_gather.sv",
    "rtl/upp_compact.sv",
    "rtl/upp_bfp.sv",
    "rtl/upp_packer.sv",
    "rtl/upp_part.sv",
    "rtl/upp_reset_stage.sv",
    "rtl/upp_bf_skid.sv",
    "rtl/upp_cp_steer.sv",
    "rtl/upp_eg_merge.sv",
    "rtl/upp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "upp_top_tb",
    "files": [
      "tb/upp_tb_pkg.sv",
      "tb/upp_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": null,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=burst",
      "+test=peak",
      "+test=sparse",
      "+test=latency",
      "+test=idle",
      "+test=quarter",
      "+test=random1 +seed=1",
      "+test=random2 +seed=2",
      "+test=reset +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=review",
      "+test=age,entry_age,half_expiry,fill_race",
      "+test=cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/upp_model.py",
  "macros": [
    "fakeram_256x128",
    "upp_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/upp_top/config.mk",
    "sdc": [
      "constraints/upp_top_flow.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}