include = ["signoff/vdsp_top.limits.toml", "signoff/vdsp_top.power.toml"]
design = "designs/vdsp_top.json"

[files]
synth = "build/vdsp_top/1_synth.v"
def = "build/vdsp_top/6_final.def"
gds = "build/vdsp_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vdsp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdsp_top.shift.sdc"]

# The kit's SRAM views charge 1.345 pJ on every clock edge. Copies without internal power
# (flow/views/macro_power.tcl) are timed instead, and power.macro_mw adds the specification's
# figure for a macro accessed every cycle.
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { slow = "build/kit/fakeram_256x128.lib", typical = "build/kit/fakeram_256x128.lib", fast = "build/kit/fakeram_256x128.lib" }
model = ["rtl/macro_models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "build/kit/fakeregfile_128x64.lib", typical = "build/kit/fakeregfile_128x64.lib", fast = "build/kit/fakeregfile_128x64.lib" }
model = ["rtl/macro_models/fakeregfile_128x64.v"]

[[macro]]
name = "vdsp_slice"
lef = "build/vdsp_slice/views/vdsp_slice.lef"
gds = "build/vdsp_slice/6_final.gds"
lib = { slow = "build/vdsp_slice/views/vdsp_slice_ss.lib", typical = "build/vdsp_slice/views/vdsp_slice_tt.lib", fast = "build/vdsp_slice/views/vdsp_slice_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan"

[power]
macro_mw = { fakeram_256x128 = 4.0 }
