{
  "top": "vdsp_top",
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
    "rtl/vdsp_slice.v",
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/op_predecode.v",
    "rtl/op_queue.v",
    "rtl/fma_check.v",
    "rtl/dispatch.v",
    "rtl/north_stage.v",
    "rtl/xfer_net.v",
    "rtl/sram_1p_256x128.v",
    "rtl/vbuf.v",
    "rtl/axis_in.v",
    "rtl/axis_out.v",
    "rtl/csr_regs.v",
    "rtl/top_bist.v",
    "rtl/vdsp_top.v"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.90422,
      "target_ns": 0.90422
    },
    {
      "port": "csr_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "csr_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vdsp_tb",
    "files": [
      "tb/vdsp_ref_pkg.sv",
      "tb/vdsp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lane_vectors.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=one_slice",
      "+test=idle",
      "+test=random +seed=1",
      "+test=egress",
      "+test=bank_triples",
      "+test=forwarding",
      "+test=store_beside_fma",
      "+test=buffer",
      "+test=resets",
      "+test=bist",
      "+test=csr"
    ]
  },
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "vdsp_slice"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vdsp_top.func.sdc"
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
