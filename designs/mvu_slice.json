{
  "top": "mvu_slice",
  "files": [
    "rtl/mvu_pkg.sv",
    "rtl/mvu_icg.sv",
    "rtl/mvu_sram_256x64.sv",
    "rtl/mvu_lane.sv",
    "rtl/mvu_regcol.sv",
    "rtl/mvu_vmem.sv",
    "rtl/mvu_slice_ctl.sv",
    "rtl/mvu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mvu_tb",
    "files": [
      "rtl/mvu_sram_256x256.sv",
      "rtl/mvu_clkrst.sv",
      "rtl/mvu_cfg.sv",
      "rtl/mvu_intake.sv",
      "rtl/mvu_xpose.sv",
      "rtl/mvu_reduce.sv",
      "rtl/mvu_const.sv",
      "rtl/mvu_axi.sv",
      "rtl/mvu.sv",
      "tb/mvu_tb_pkg.sv",
      "tb/mvu_tb_bundle.sv",
      "tb/mvu_tb_result.sv",
      "tb/mvu_tb_axi.sv",
      "tb/mvu_tb_axil.sv",
      "tb/mvu_tb_protocol.sv",
      "tb/mvu_tb_player.sv",
      "tb/mvu_tb_directed.sv",
      "tb/mvu_tb_resets.sv",
      "tb/mvu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=access",
      "+test=arith",
      "+test=hazards",
      "+test=axi",
      "+test=workload",
      "+test=backpressure",
      "+test=swap",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_order"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/interface.rst",
  "model": "model/mvu_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mvu_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Customized MMRF: Efficient Matrix Operations on SIMD Processors"
    ]
  }
}
