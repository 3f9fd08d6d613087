# vdsp_slice: the complex FMA slice, hardened once and placed four times

kind = "block"
kit = "asap7"

# planned size 22,000 cells; the ceiling is twice that
cells = 44000

# 3% at 1.25 times full-load power is 2.4% at the workload's power,
# shared 2.0% to the top and 0.4% to the slice
[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# core clock, 983.04 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.01725
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
