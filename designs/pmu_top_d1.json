{
  "top": "pmu_top",
  "files": [
    "rtl/pmu_part.sv",
    "rtl/pmu_part_decode.sv",
    "rtl/pmu_part_accum.sv",
    "rtl/pmu_fold_bank.sv",
    "rtl/pmu_part_regs.sv",
    "rtl/pmu_secded_enc.sv",
    "rtl/pmu_secded_dec.sv",
    "rtl/pmu_sram.sv",
    "rtl/pmu_clock_gate.sv",
    "rtl/pmu_sync.sv",
    "rtl/pmu_reset_sync.sv",
    "rtl/pmu_input_stage.sv",
    "rtl/pmu_classifier.sv",
    "rtl/pmu_regport.sv",
    "build/d1/rtl/pmu_access.sv",
    "rtl/pmu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "pmu_tb",
    "files": [
      "build/d1/tb/pmu_model.sv",
      "build/repair/d1/pmu_tb.sv"
    ],
    "inc": [
      "tests/repair"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=race +seed=2",
      "+test=holder,freeze_holder +seed=3",
      "+test=enable,freeze,cause +seed=4",
      "+test=overflow,irq_enable,flag_bound,wrap_write +seed=5",
      "+test=ecc,freeze_idle,ecc_forward +seed=6",
      "+test=regs,freeze_regs,cause_regs +seed=7",
      "+test=core_reset,freeze_reset,cause_reset +seed=8",
      "+test=reg_reset,freeze_writes,cause_edges +seed=9",
      "+test=both_reset,freeze_shared,cause_shared +seed=10",
      "+test=random,freeze_irq +seed=11",
      "+test=random,freeze_skid +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/d1/tb/pmu_model.sv",
  "macros": [
    "fakeram7_64x28",
    "pmu_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pmu_top_c0.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slots_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
