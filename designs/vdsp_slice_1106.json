{
  "top": "vdsp_slice",
  "files": [
    "rtl/clock_gate.v",
    "rtl/fp16_preadd.v",
    "rtl/leading_zero_count.v",
    "rtl/sum_magnitude.v",
    "rtl/fp16_round.v",
    "rtl/cfma_lane.v",
    "rtl/rf_1r1w_128x64.v",
    "rtl/bank_set.v",
    "rtl/operand_stage.v",
    "rtl/writeback.v",
    "rtl/slice_ctrl.v",
    "rtl/slice_bist.v",
    "rtl/vdsp_slice.v"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.90422,
      "target_ns": 0.90422
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vdsp_slice_tb",
    "files": [
      "tb/vdsp_ref_pkg.sv",
      "tb/vdsp_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=operations +seed=1",
      "+test=operations +seed=2",
      "+test=operations +seed=3",
      "+test=skews +seed=4",
      "+test=bist +seed=5",
      "+test=resets +seed=6",
      "+test=gating +seed=7"
    ],
    "seconds": 40
  },
  "macros": [
    "fakeregfile_128x64"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vdsp_slice.func.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/plan.rst",
  "model": "model/vdsp_model.py",
  "platform": "asap7",
  "goal": {
    "figure": "bench_vfma_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
