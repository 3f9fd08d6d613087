SIMCHECKS := build/simchecks$(G)
POWER := build/power$(G)

SIM_SLICE_NETLIST ?= $(SLICE)/6_final.v
SIM_TOP_NETLIST ?= $(TOP)/6_final.v

CELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) \
	$(wildcard $(PLATFORM_DIR)/verilog/stdcell/empty.v)
MACRO_MODELS := rtl/macro_models/fakeram_256x128.v rtl/macro_models/fakeregfile_128x64.v
XPROP_RTL = $(wildcard rtl/*.v rtl/*.sv) tb/cells/ICGx1_ASAP7_75t_R.v $(MACRO_MODELS)

SCAN_CHAINS = python3 tests/scan/scan_chains.py

# a check that cannot run fails
SIM_READY = $(if $(SIM_RUN),,$(error SIM_RUN is not set, tools/tools.mk must define it)) \
	$(if $(CELL_MODELS),,$(error no cell models under $(PLATFORM_DIR)/verilog/stdcell))

$(SIMCHECKS) $(POWER):
	mkdir -p $@

# The kit ships models of the R cells only. The L and SL cells have the same functions, so the
# copies name the R cells. A copy is replaced only when it changes.
$(SIMCHECKS)/slice.v: $(SIM_SLICE_NETLIST) FORCE | $(SIMCHECKS)
	sed -e 's/_ASAP7_75t_S\?L\b/_ASAP7_75t_R/g' $< > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(SIMCHECKS)/top.v: $(SIM_TOP_NETLIST) FORCE | $(SIMCHECKS)
	sed -e 's/_ASAP7_75t_S\?L\b/_ASAP7_75t_R/g' $< > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# scan shift: trace in NAME the chains of TOP in NETLISTS, then shift them with OPTIONS held; a
# planted fault passes EXPECT=fail
# $(call scan_sim,NAME,NETLISTS,TOP,OPTIONS,EXPECT)
define scan_sim
	mkdir -p $(SIMCHECKS)/$(1)
	verdict=fail; \
	if $(SCAN_CHAINS) $(foreach netlist,$(2),--netlist $(netlist)) --top $(3) $(4) \
	        --bench $(SIMCHECKS)/$(1)/scan_tb.sv --chains $(SIMCHECKS)/$(1)/chains.txt; then \
	    printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(2) $(SIMCHECKS)/$(1)/scan_tb.sv > $(SIMCHECKS)/$(1)/files.f; \
	    status=0; \
	    $(call SIM_RUN,$(SIMCHECKS)/$(1)/files.f,scan_tb,1) > $(SIMCHECKS)/$(1)/scan.log 2>&1 || status=$$?; \
	    grep -E "^(FAIL|scan:)" $(SIMCHECKS)/$(1)/scan.log || echo "no result in $(SIMCHECKS)/$(1)/scan.log"; \
	    test $$status -eq 0 && grep -q "^SCAN PASS" $(SIMCHECKS)/$(1)/scan.log && verdict=pass; \
	fi; \
	test $$verdict = $(or $(5),pass) || { echo "$(1): the scan check gave $$verdict"; false; }
endef

SLICE_SCAN_HOLDS := --clock clk --hold rst_n=1 --hold clk_en=1
TOP_SCAN_HOLDS := --clock clk --clock csr_clk --hold rst_n=1 --hold csr_rst_n=1

.PHONY: scan-sim-slice scan-sim-top scan-sim-fault
scan-sim-slice: $(SIMCHECKS)/slice.v
	$(SIM_READY)
	$(call scan_sim,scan_slice,$<,vdsp_slice,$(SLICE_SCAN_HOLDS))

scan-sim-top: $(SIMCHECKS)/top.v $(SIMCHECKS)/slice.v
	$(SIM_READY)
	$(call scan_sim,scan_top,$^,vdsp_top,$(TOP_SCAN_HOLDS))

# Each planted fault must fail. SE held low breaks the shift, SE held high breaks the capture and
# a cut SI breaks the trace.
SCAN_FAULTS := se_low se_high si_cut
SCAN_FAULT_TARGETS := $(addprefix scan-fault-,$(SCAN_FAULTS))
scan-fault-se_low: PLANT := SE 1\'b0
scan-fault-se_high: PLANT := SE 1\'b1
scan-fault-si_cut: PLANT := SI 1\'b0

.PHONY: $(SCAN_FAULT_TARGETS)
scan-sim-fault: $(SCAN_FAULT_TARGETS)

$(SCAN_FAULT_TARGETS): scan-fault-%: $(SIMCHECKS)/slice.v
	$(SIM_READY)
	mkdir -p $(SIMCHECKS)/fault_$*
	$(SCAN_CHAINS) --plant $< $(SIMCHECKS)/fault_$*/slice.v 'SDFH\S*' '\S+' $(PLANT)
	$(call scan_sim,fault_$*,$(SIMCHECKS)/fault_$*/slice.v,vdsp_slice,$(SLICE_SCAN_HOLDS),fail)

# four-state reset run from X, of the top RTL and of the netlists
# $(call xprop_run,NAME,FILES,EXPECT)
define xprop_run
	mkdir -p $(SIMCHECKS)/$(1)
	printf '%s\n' $(2) tests/xprop/xprop_tb.sv > $(SIMCHECKS)/$(1)/files.f
	verdict=fail; \
	status=0; \
	$(call SIM_RUN,$(SIMCHECKS)/$(1)/files.f,xprop_tb,1) > $(SIMCHECKS)/$(1)/xprop.log 2>&1 || status=$$?; \
	grep -E "^xprop: .*(X samples|stopped)|FAIL" $(SIMCHECKS)/$(1)/xprop.log | sed 's/^/$(1): /' \
	    || echo "no result in $(SIMCHECKS)/$(1)/xprop.log"; \
	test $$status -eq 0 && grep -q "^XPROP PASS" $(SIMCHECKS)/$(1)/xprop.log && verdict=pass; \
	test $$verdict = $(or $(3),pass) || { echo "$(1): the reset run gave $$verdict"; false; }
endef

GATE_MODELS = $(CELL_MODELS) $(MACRO_MODELS)

.PHONY: xprop xprop-rtl xprop-netlist xprop-fault
xprop: xprop-rtl xprop-netlist

xprop-rtl:
	$(SIM_READY)
	$(call xprop_run,xprop_rtl,$(XPROP_RTL))

xprop-netlist: $(SIMCHECKS)/top.v $(SIMCHECKS)/slice.v
	$(SIM_READY)
	$(call xprop_run,xprop_netlist,$(GATE_MODELS) $^)

# the planted fault keeps the core reset from every slice (review finding R6)
xprop-fault: $(SIMCHECKS)/top.v $(SIMCHECKS)/slice.v
	$(SIM_READY)
	mkdir -p $(SIMCHECKS)/xprop_fault
	$(SCAN_CHAINS) --plant $(SIMCHECKS)/slice.v $(SIMCHECKS)/xprop_fault/slice.v 'SDFH\S*' '\\rst_n_q\S*' D 1\'b1
	$(call xprop_run,xprop_fault,$(GATE_MODELS) $(SIMCHECKS)/top.v $(SIMCHECKS)/xprop_fault/slice.v,fail)
	grep -q "slice outputs [1-9]" $(SIMCHECKS)/xprop_fault/xprop.log

# Activity of the power cases on the netlists. A first run finds the case's window, and a second
# run of the same case dumps just that window and must match the first up to its end.
POWER_RUNS := workload one_slice idle
POWER_BENCH := tb/vdsp_ref_pkg.sv tb/vdsp_tb.sv tests/power/power_dump.sv
POWER_NETLISTS = $(SIMCHECKS)/top.v $(SIMCHECKS)/slice.v
POWER_WORK = $(SIMCHECKS)/power

.PHONY: power-activity power-activity-fault
power-activity: $(foreach run,$(POWER_RUNS),$(POWER)/$(run).vcd)
	cat $(foreach run,$(POWER_RUNS),$(POWER_WORK)/$(run).window)

$(POWER)/%.vcd: $(POWER_NETLISTS) $(POWER_BENCH) tests/power/vcd_window.py | $(POWER)
	$(SIM_READY)
	mkdir -p $(POWER_WORK)
	printf '%s\n' $(GATE_MODELS) $(POWER_NETLISTS) $(POWER_BENCH) > $(POWER_WORK)/$*.f
	status=0; \
	$(call SIM_RUN,$(POWER_WORK)/$*.f,power_dump,1) +test=$* +period_ns=$(GRADE_PERIOD_NS) > $(POWER_WORK)/$*.log 2>&1 || status=$$?; \
	grep -E "^FIGURE $*_|^BENCH|check failed" $(POWER_WORK)/$*.log | head -20; \
	test $$status -eq 0 && grep -q "^BENCH PASS" $(POWER_WORK)/$*.log
	start=$$(sed -n 's/^FIGURE $*_start_ns //p' $(POWER_WORK)/$*.log | tail -1); \
	end=$$(sed -n 's/^FIGURE $*_end_ns //p' $(POWER_WORK)/$*.log | tail -1); \
	test -n "$$start"; \
	test -n "$$end"; \
	$(call SIM_RUN,$(POWER_WORK)/$*.f,power_dump,1) +test=$* +period_ns=$(GRADE_PERIOD_NS) +dump_file=$(POWER_WORK)/$*.raw.vcd \
	    +dump_start_ns=$$start +dump_end_ns=$$end > $(POWER_WORK)/$*.dump.log 2>&1; \
	diff <(awk -v end=$$end '$$1 == "MARK" && $$2 < end' $(POWER_WORK)/$*.log) \
	    <(awk '$$1 == "MARK"' $(POWER_WORK)/$*.dump.log); \
	python3 tests/power/vcd_window.py $(POWER_WORK)/$*.raw.vcd $@ --start-ns $$start --end-ns $$end \
	    | tee $(POWER_WORK)/$*.window

# the planted fault keeps the core reset from every slice, which the bench must notice
power-activity-fault: $(SIMCHECKS)/top.v $(SIMCHECKS)/slice.v
	$(SIM_READY)
	mkdir -p $(SIMCHECKS)/power_fault
	$(SCAN_CHAINS) --plant $(SIMCHECKS)/slice.v $(SIMCHECKS)/power_fault/slice.v 'SDFH\S*' '\\rst_n_q\S*' D 1\'b1
	if $(MAKE) --no-print-directory $(SIMCHECKS)/power_fault/one_slice.vcd POWER=$(SIMCHECKS)/power_fault \
	        POWER_WORK=$(SIMCHECKS)/power_fault/work \
	        POWER_NETLISTS="$(SIMCHECKS)/top.v $(SIMCHECKS)/power_fault/slice.v" > $(SIMCHECKS)/power_fault/run.log 2>&1; then \
	    echo "the activity run passed with the planted fault"; exit 1; \
	fi
	grep -h -m 4 "check failed\|^BENCH" $(SIMCHECKS)/power_fault/run.log

# BIST time-out with slices that never answer, forced at the slices' ports, on the RTL and on both
# netlists of the top; the planted fault releases bist_done instead of forcing it, so the slices
# answer and BIST ends early
BIST_FAULT_BENCH := tb/vdsp_ref_pkg.sv tb/vdsp_tb.sv tb/vdsp_bist_fault.sv
BIST_FAULT_RTL = $(TOP_RTL) tb/cells/ICGx1_ASAP7_75t_R.v $(MACRO_MODELS)
BIST_FAULT_SYNTH = $(GATE_MODELS) $(SIMCHECKS)/top_synth.v $(SLICE_RTL)
BIST_FAULT_FINAL = $(GATE_MODELS) $(SIMCHECKS)/top.v $(SIMCHECKS)/slice.v

$(SIMCHECKS)/top_synth.v: $(TOP)/1_synth.v FORCE | $(SIMCHECKS)
	sed -e 's/_ASAP7_75t_S\?L\b/_ASAP7_75t_R/g' $< > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# $(call bist_fault_run,NAME,FILES,EXPECT)
define bist_fault_run
	rm -rf $(SIMCHECKS)/$(1) && mkdir -p $(SIMCHECKS)/$(1)
	printf '%s\n' $(sort $(filter %.v,$(2))) $(filter %.sv,$(2)) | awk '!seen[$$0]++' > $(SIMCHECKS)/$(1)/files.f
	verdict=fail; \
	status=0; \
	$(call SIM_BENCH,$(SIMCHECKS)/$(1),$(SIMCHECKS)/$(1)/files.f,vdsp_tb,+test=bist_timeout +period_ns=$(GRADE_PERIOD_NS)) \
	    || status=$$?; \
	test ! -e $(SIMCHECKS)/$(1)/build.failed || exit 1; \
	grep -E "^BIST with|BENCH|check failed" $(SIMCHECKS)/$(1)/run.log | head -8 | sed 's/^/$(1): /' \
	    || echo "$(1): no result in $(SIMCHECKS)/$(1)/run.log"; \
	test $$status -eq 0 && tail -20 $(SIMCHECKS)/$(1)/run.log | grep -q "^BENCH PASS" && verdict=pass; \
	test $$verdict = $(or $(3),pass) || { echo "$(1): the BIST time-out run gave $$verdict"; false; }
endef

.PHONY: bist-fault-sim bist-fault-sim-fault
bist-fault-sim: $(SIMCHECKS)/top_synth.v $(SIMCHECKS)/top.v $(SIMCHECKS)/slice.v
	$(SIM_READY)
	$(call bist_fault_run,bist_fault_rtl,$(BIST_FAULT_RTL) $(BIST_FAULT_BENCH))
	$(call bist_fault_run,bist_fault_synth,$(BIST_FAULT_SYNTH) $(BIST_FAULT_BENCH))
	$(call bist_fault_run,bist_fault_final,$(BIST_FAULT_FINAL) $(BIST_FAULT_BENCH))

bist-fault-sim-fault:
	$(SIM_READY)
	mkdir -p $(SIMCHECKS)/plant
	grep -q 'force vdsp_slice.bist_done' tb/vdsp_bist_fault.sv
	sed '/force vdsp_slice.bist_done/s/force/release/; s/= 1.b0;$$/;/' tb/vdsp_bist_fault.sv > $(SIMCHECKS)/plant/vdsp_bist_fault.sv
	$(call bist_fault_run,bist_fault_unforced,$(BIST_FAULT_RTL) $(filter-out tb/vdsp_bist_fault.sv,$(BIST_FAULT_BENCH)) \
	    $(SIMCHECKS)/plant/vdsp_bist_fault.sv,fail)
	grep -q "cycles after the start reached the core" $(SIMCHECKS)/bist_fault_unforced/run.log

# The two survivors of the sign-off mutants in the BIST time-out, put into a copy of the RTL, must
# each make the time-out run fail: 96 takes the time-out's result for a slice that answered, and
# 99 never lets the time-out fire.
BIST_FAULT_MUTANTS := 96 99

.PHONY: bist-fault-mutants
bist-fault-mutants:
	$(SIM_READY)
	for number in $(BIST_FAULT_MUTANTS); do \
	    rm -rf $(SIMCHECKS)/mutant_$$number && mkdir -p $(SIMCHECKS)/mutant_$$number; \
	    sed -f tests/cases/bist_mutant_$$number.sed rtl/top_bist.v > $(SIMCHECKS)/mutant_$$number/top_bist.v; \
	done
	for number in $(BIST_FAULT_MUTANTS); do \
	    if cmp -s rtl/top_bist.v $(SIMCHECKS)/mutant_$$number/top_bist.v; then \
	        echo "mutant $$number: its line is not in rtl/top_bist.v"; exit 1; \
	    fi; \
	done
	$(call bist_fault_run,bist_mutant_96,$(filter-out rtl/top_bist.v,$(BIST_FAULT_RTL)) $(SIMCHECKS)/mutant_96/top_bist.v \
	    $(BIST_FAULT_BENCH),fail)
	$(call bist_fault_run,bist_mutant_99,$(filter-out rtl/top_bist.v,$(BIST_FAULT_RTL)) $(SIMCHECKS)/mutant_99/top_bist.v \
	    $(BIST_FAULT_BENCH),fail)
