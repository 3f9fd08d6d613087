tb/cells/ICGx1_ASAP7_75t_R.v
rtl/clock_gate.v
rtl/leading_zero_count.v
rtl/fp16_preadd.v
rtl/sum_magnitude.v
rtl/fp16_round.v
rtl/cfma_lane.v
tests/lane/cfma_lane_tb.sv
