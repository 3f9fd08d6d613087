{
  "top": "vdsp_top",
  "files": [
    "build/vdsp_top_eco/src/rtl/clock_gate.v",
    "build/vdsp_top_eco/src/rtl/fp16_preadd.v",
    "build/vdsp_top_eco/src/rtl/leading_zero_count.v",
    "build/vdsp_top_eco/src/rtl/sum_magnitude.v",
    "build/vdsp_top_eco/src/rtl/fp16_round.v",
    "build/vdsp_top_eco/src/rtl/cfma_lane.v",
    "build/vdsp_top_eco/src/rtl/rf_1r1w_128x64.v",
    "build/vdsp_top_eco/src/rtl/bank_set.v",
    "build/vdsp_top_eco/src/rtl/operand_stage.v",
    "build/vdsp_top_eco/src/rtl/writeback.v",
    "build/vdsp_top_eco/src/rtl/slice_ctrl.v",
    "build/vdsp_top_eco/src/rtl/slice_bist.v",
    "build/vdsp_top_eco/src/rtl/vdsp_slice.v",
    "build/vdsp_top_eco/src/rtl/sync_2ff.v",
    "build/vdsp_top_eco/src/rtl/reset_sync.v",
    "build/vdsp_top_eco/src/rtl/op_predecode.v",
    "build/vdsp_top_eco/src/rtl/op_queue.v",
    "build/vdsp_top_eco/src/rtl/fma_check.v",
    "build/vdsp_top_eco/src/rtl/dispatch.v",
    "build/vdsp_top_eco/src/rtl/north_stage.v",
    "build/vdsp_top_eco/src/rtl/xfer_net.v",
    "build/vdsp_top_eco/src/rtl/sram_1p_256x128.v",
    "build/vdsp_top_eco/src/rtl/vbuf.v",
    "build/vdsp_top_eco/src/rtl/axis_in.v",
    "build/vdsp_top_eco/src/rtl/axis_out.v",
    "build/vdsp_top_eco/src/rtl/csr_regs.v",
    "build/vdsp_top_eco/src/rtl/top_bist.v",
    "build/vdsp_top_eco/src/rtl/vdsp_top.v"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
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
      "build/vdsp_top_eco/src/tb/vdsp_ref_pkg.sv",
      "build/vdsp_top_eco/src/tb/vdsp_tb.sv"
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
  "spec": "build/vdsp_top_eco/src/doc/plan.rst",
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
