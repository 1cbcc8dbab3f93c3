{
  "top": "raa_enc_lanes4",
  "files": [
    "rtl/gf_add.sv",
    "rtl/clk_gate.sv",
    "rtl/sync2.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x32.sv",
    "rtl/in_asm.sv",
    "rtl/msg_bank.sv",
    "rtl/idx_table.sv",
    "rtl/acc1.sv",
    "rtl/mid_bank.sv",
    "rtl/acc2.sv",
    "rtl/seq_ctrl.sv",
    "rtl/apb_regs.sv",
    "rtl/raa_enc.sv",
    "rtl/raa_enc_lanes4.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_pclk_i",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "apb_presetn_i",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "raa_enc_lanes4_tb",
    "files": [
      "tb/raa_enc_lanes4_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lanes4"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +cases=tests/cases/lanes4",
      "+test=vectors +seed=2 +cases=tests/cases/lanes4",
      "+test=gaps +seed=3 +cases=tests/cases/lanes4",
      "+test=gaps +seed=4 +cases=tests/cases/lanes4",
      "+test=protocol +seed=5 +cases=tests/cases/lanes4",
      "+test=apb +seed=6 +cases=tests/cases/lanes4",
      "+test=core_reset +seed=7 +cases=tests/cases/lanes4",
      "+test=apb_reset +seed=8 +cases=tests/cases/lanes4",
      "+test=reset_sweep_write +seed=9 +cases=tests/cases/lanes4",
      "+test=reset_sweep_read +seed=10 +cases=tests/cases/lanes4",
      "+test=err_info +seed=11 +cases=tests/cases/lanes4",
      "+test=err_info_sweep +seed=12 +cases=tests/cases/lanes4"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/raa_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_out_bits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
