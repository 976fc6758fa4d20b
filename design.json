{
  "top": "tce",
  "files": [
    "rtl/tce_pkg.sv",
    "rtl/tce_sync.sv",
    "rtl/tce_clock_gate.sv",
    "rtl/tce_skid.sv",
    "rtl/tce_sram_64x21.sv",
    "rtl/tce_sram_256x128.sv",
    "rtl/tce_sram_64x256.sv",
    "rtl/tce_dma_port.sv",
    "rtl/tce_cmp_base.sv",
    "rtl/tce_cmp_lane.sv",
    "rtl/tce_cmp_prefix.sv",
    "rtl/tce_cmp_place.sv",
    "rtl/tce_cmp_funnel.sv",
    "rtl/tce_cmp_ctrl.sv",
    "rtl/tce_wr_stage.sv",
    "rtl/tce_wr_axi.sv",
    "rtl/tce_compress.sv",
    "rtl/tce_len_fifo.sv",
    "rtl/tce_hdr_cache.sv",
    "rtl/tce_rd_axi.sv",
    "rtl/tce_rd_sort.sv",
    "rtl/tce_rob.sv",
    "rtl/tce_exp_ctrl.sv",
    "rtl/tce_fetch.sv",
    "rtl/tce_exp_window.sv",
    "rtl/tce_exp_lane.sv",
    "rtl/tce_expand.sv",
    "rtl/tce_axil.sv",
    "rtl/tce_regs.sv",
    "rtl/tce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "reg_clk",
      "period_ns": 1.882,
      "target_ns": 1.882
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tce_tb",
    "files": [
      "tb/tce_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=funnel",
      "+test=cases",
      "+test=access",
      "+test=latency",
      "+test=errors",
      "+test=resets",
      "+test=zmask",
      "+test=queue",
      "+test=order"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tce_model.py",
  "macros": [
    "fakeram7_64x21",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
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
