include = "signoff/vdsp_slice.limits.toml"
design = "designs/vdsp_slice.json"

[files]
synth = "build/vdsp_slice/1_synth.v"
def = "build/vdsp_slice/6_final.def"
gds = "build/vdsp_slice/6_final.gds"

# the base grade's period and port budgets (constraints/grades.tcl)
[[mode]]
name = "func"
sdc = ["constraints/vdsp_slice.func.sdc"]
vars = { GRADE = "983" }

[[mode]]
name = "shift"
sdc = ["constraints/vdsp_slice.shift.sdc"]

# the slice's port budgets, derived in doc/plan.rst from the north stages of the top
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The kit's SRAM views charge 1.345 pJ on every clock edge. A copy without internal power
# (flow/views/macro_power.tcl) is timed instead, and power.macro_mw adds the specification's
# figure for a macro accessed every cycle, as the workload does.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "build/kit/fakeregfile_128x64.lib", typical = "build/kit/fakeregfile_128x64.lib", fast = "build/kit/fakeregfile_128x64.lib" }
model = ["rtl/macro_models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan"

# the steady window of the workload run, with every lane and bank busy
[power]
macro_mw = { fakeregfile_128x64 = 2.0 }
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
