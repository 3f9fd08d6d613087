include = ["signoff/vdsp_top.limits.toml", "signoff/vdsp_top.power.toml"]
design = "designs/vdsp_top.json"

[files]
synth = "build/vdsp_top/1_synth.v"
def = "build/vdsp_top/6_final.def"
gds = "build/vdsp_top/6_final.gds"

# the base grade's period and port budgets (constraints/grades.tcl)
[[mode]]
name = "func"
sdc = ["constraints/vdsp_top.func.sdc"]
vars = { GRADE = "983" }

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

# the register map is word-addressed and its writable fields use only these data bits
[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]", "csr_wdata[2]", "csr_wdata[3]", "csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "csr_addr bits 1:0 are ignored and csr_wdata bits 2, 3 and 8 to 31 belong to no writable field (doc/interface.rst)"

# register port: the four-phase handshake crosses by synchronized levels
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_regs.request", "u_csr_regs.core_answer"]
reason = "request and answer levels of the four-phase handshake, each through sync_2ff"

# the request's direction, word address and data are held in csr_clk registers with the request
[[crossing]]
scheme = "qualified"
from = ["u_csr_regs.held_write", "u_csr_regs.held_word", "u_csr_regs.held_data"]
to = ["u_csr_regs.access_write", "u_csr_regs.access_word", "u_csr_regs.access_data"]
reason = "held_* load on the csr_clk edge that registers the request and keep it until the next request; access_* load when the synchronized request rises"

# read data is held by the core while its answer level is up
[[crossing]]
scheme = "qualified"
from = ["u_csr_regs.read_data"]
to = ["u_csr_regs.csr_rdata"]
reason = "the core holds read_data while its answer is up; csr_rdata loads when the synchronized answer rises"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_csr_core_reset.stage1", "u_csr_core_reset.stage2"]
reason = "the core reset is released through reset_sync in clk, and in csr_clk for the register port's copy"

[[crossing]]
scheme = "reset"
from = ["csr_rst_n"]
to = ["u_csr_reset.stage1", "u_csr_reset.stage2"]
reason = "the register port reset is released through reset_sync in csr_clk"

# scan data enters the slices' chains straight from the ports
[[crossing]]
scheme = "static"
modes = ["func"]
from = ["scan_in"]
to = ["u_slice*.scan_in"]
reason = "scan data is only shifted in shift mode, where it is timed on clk; in func the chains hold no state that the function reads"

# the steady window of the workload run, with every lane and bank busy
[power]
macro_mw = { fakeram_256x128 = 4.0 }
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
