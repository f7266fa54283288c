{
  "top": "pmu_part",
  "files": [
    "rtl/pmu_part.sv",
    "rtl/pmu_part_decode.sv",
    "rtl/pmu_part_accum.sv",
    "rtl/pmu_fold_bank.sv",
    "rtl/pmu_part_regs.sv",
    "rtl/pmu_secded_enc.sv",
    "rtl/pmu_secded_dec.sv",
    "rtl/pmu_sram.sv",
    "rtl/pmu_clock_gate.sv"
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
    "top": "pmu_tb",
    "files": [
      "rtl/pmu_sync.sv",
      "rtl/pmu_reset_sync.sv",
      "rtl/pmu_input_stage.sv",
      "rtl/pmu_classifier.sv",
      "rtl/pmu_regport.sv",
      "rtl/pmu_access.sv",
      "rtl/pmu_top.sv",
      "tb/pmu_model.sv",
      "build/repair/a0/pmu_tb.sv"
    ],
    "inc": [
      "tests/repair"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=race +seed=2",
      "+test=holder +seed=3",
      "+test=enable +seed=4",
      "+test=overflow,irq_enable,flag_bound,wrap_write +seed=5",
      "+test=ecc,ecc_forward +seed=6",
      "+test=regs +seed=7",
      "+test=core_reset +seed=8",
      "+test=reg_reset +seed=9",
      "+test=both_reset +seed=10",
      "+test=random +seed=11",
      "+test=random +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/pmu_model.sv",
  "macros": [
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pmu_part.func.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
