# vdsp_slice, 1105.92 MHz grade: the complex FMA slice, hardened once and placed four times

kind = "block"
kit = "asap7"

# planned size 22,000 cells; the ceiling is twice that
cells = 44000

# 3% at 1.25 times the grade's own full-load power is 2.4% at the workload's power,
# shared 2.0% to the top and 0.4% to the slice, as in the base grade
[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# outline at RTL freeze: placement starts at 53% utilization, counting the scan netlist's
# cells (2,096 + 167 um2) and the four banks (1,124 um2), so the core is about 6,390 um2
# and the die, with its 2.16 um margin, about 7,130 um2; the bounds allow whole rows and sites
[[goal]]
figure = "core_area_um2"
max = 6480

[[goal]]
figure = "die_area_um2"
max = 7220
