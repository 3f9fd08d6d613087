# vdsp_top, 1105.92 MHz grade: queue, dispatch, transfer network, vector buffer, streams and register port

kind = "block"
kit = "asap7"

# planned size 15,000 cells of the top's own; the ceiling is twice that
cells = 30000

# 3% at 1.25 times the grade's own full-load power is 2.4% at the workload's power,
# shared 2.0% to the top and 0.4% to the slice, as in the base grade
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, 1105.92 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.90422
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# register port, 100 MHz, asynchronous to clk
[[timing.clock]]
name = "csr_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# operation queue from the sequencer, on the same clock: 8/9 of the base grade's budgets
[[timing.port]]
name = ["op_valid", "op_data*", "op_ready"]
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.453]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# AXI4-Stream ingress and egress, on the same clock: 8/9 of the base grade's budgets
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.498]
output_ns = [0.0, 0.453]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# register port, 5 ns each way on csr_clk
[[timing.port]]
name = ["csr_req", "csr_write", "csr_addr*", "csr_wdata*", "csr_ack", "csr_rdata*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# clocks, resets and scan ports in func
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every port in scan shift, 40% of the 10 ns shift period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# mean cycles per 128-element FMA over back-to-back independent FMAs
[[goal]]
figure = "bench_vfma_cycles"
max = 16

# outline at RTL freeze: 2.5 to 1, as tall as the slice at 53% (about 77.2 um), the north
# band (6 um) and a buffer macro (84 um), about 418.4 x 167.4 um; the bound allows whole rows
# and the 0.432 um macro step
[[goal]]
figure = "die_area_um2"
max = 70800
