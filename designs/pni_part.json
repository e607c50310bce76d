{
  "top": "pni_part",
  "files": [
    "rtl/pni_pkg.sv",
    "rtl/pni_sync.sv",
    "rtl/pni_sine_table.sv",
    "rtl/pni_sine.sv",
    "rtl/pni_mul_pipe.sv",
    "rtl/pni_lane.sv",
    "rtl/pni_sram_2p64x64.sv",
    "rtl/pni_sram_1p64x21.sv",
    "rtl/pni_mbist.sv",
    "rtl/pni_engine.sv",
    "rtl/pni_part_cfg.sv",
    "rtl/pni_part.sv"
  ],
  "inc": [],
  "spec": "doc/specification.rst",
  "model": "tb/pni_model.sv",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  },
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
    "top": "pni_tb",
    "files": [
      "rtl/pni_reset_sync.sv",
      "rtl/pni_axil.sv",
      "rtl/pni_regs.sv",
      "rtl/pni_phase.sv",
      "rtl/pni_mbist_ctl.sv",
      "rtl/pni_tap.sv",
      "rtl/pni_top.sv",
      "tb/pni_model.sv",
      "tb/pni_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.g_part[0].u_part",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=corners +seed=2",
      "+test=retune +seed=3",
      "+test=regmap +seed=4",
      "+test=reset_core +seed=5",
      "+test=reset_axi +seed=6",
      "+test=reset_tap +seed=7",
      "+test=reset_all +seed=8",
      "+test=mbist +seed=9",
      "+test=apply +seed=10",
      "+test=soak +seed=11",
      "+test=mbist_fault +seed=12 +stuck_regfile=u_table_phase +stuck_ram=g_part[2] +stuck_bit=7 +stuck_value=1"
    ]
  },
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_64x21"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/pni_part_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  }
}
