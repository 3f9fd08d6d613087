rtl/clock_gate.v
tb/cells/ICGx1_ASAP7_75t_R.v
rtl/macro_models/fakeregfile_128x64.v
rtl/rf_1r1w_128x64.v
rtl/bank_set.v
rtl/slice_ctrl.v
rtl/operand_stage.v
rtl/writeback.v
rtl/slice_bist.v
rtl/leading_zero_count.v
rtl/fp16_preadd.v
rtl/sum_magnitude.v
rtl/fp16_round.v
rtl/cfma_lane.v
rtl/vdsp_slice.v
tests/slice/slice_tb.sv
