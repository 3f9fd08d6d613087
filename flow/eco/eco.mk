# ECO 2 on the routed top of release 1.3: STATUS.busy also covers a running BIST, made in metal from
# the spare cells
ECO := build/vdsp_top_eco
ECO_SRC := $(ECO)/src

# The ECO starts from the released routed top and its synthesis. Both are only read and hashed
# here, never made, so that a run of the ECO does not rebuild the top.
ECO_START_DB ?= $(TOP)/6_final.odb
ECO_FROZEN_SYNTH ?= $(TOP)/1_synth.v

ECO_RTL_PATCH ?= eco/rtl.patch
ECO_PATCHES ?= $(ECO_RTL_PATCH) $(wildcard eco/doc.patch eco/tb.patch)
ECO_SOURCES = $(shell find rtl tb doc -type f | sort)

$(ECO):
	mkdir -p $@

$(ECO)/%: export DESIGN := vdsp_top
$(ECO)/%: export BUILD := $(ECO)
$(ECO)/%: export FUNC_SDC := $(TOP_FUNC_SDC)
$(ECO)/%: export SHIFT_SDC := $(TOP_SHIFT_SDC)
$(ECO)/%: export MACRO_LEFS := $(TOP_MACRO_LEFS)
$(ECO)/%: export MACRO_LIBS := $(TOP_CORNER_LIBS)
$(ECO)/%: export DONT_USE := $(TOP_DONT_USE)

# patched copies of the RTL, the benches and the specification
# the testbench patch is applied once it exists
$(ECO)/src.stamp: FORCE | $(ECO)
	@$(STAMP) $@ $(ECO_PATCHES) $(ECO_SOURCES)

$(ECO)/src.done: $(ECO)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb doc $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	touch $@

# synthesis of the patched top, with the options of the top's own
# the patched RTL follows from the RTL and its patch alone, so a new bench or document leaves it
$(ECO)/1_synth.stamp: FORCE | $(ECO)
	@$(STAMP) $@ -text "$(TOP_SYNTH_DONT_USE)" $(ECO_RTL_PATCH) $(TOP_RTL) $(TOP_FUNC_SDC) $(TOP_MACRO_LIBS) $(TOOL_FILES)

$(ECO)/1_synth.v: $(ECO)/1_synth.stamp | $(ECO)/src.done
	rm -rf $(ECO)/1_synth.stages
	OUT_DIR=$(ECO) RTL_DIR=$(ECO_SRC)/rtl RTL_TOP=$(ECO_SRC)/rtl/vdsp_top.v \
	SDC_FILE=$(TOP_FUNC_SDC) SYNTH_DONT_USE="$(TOP_SYNTH_DONT_USE)" MACRO_LIBS="$(TOP_MACRO_LIBS)" \
	$(SYNTH_RUN) 2>&1 | tee $(ECO)/1_synth.log

# the released layout and synthesis, by content
$(ECO)/start.stamp: FORCE | $(ECO)
	@$(STAMP) $@ $(ECO_START_DB) $(ECO_FROZEN_SYNTH)

# points whose function differs between the frozen and the patched synthesis, found by the
# equivalence tool with the new registers cut out of both netlists
ECO_DIFF := $(ECO)/diff
EQ_DIFF = tools/eco_diff.sh

$(ECO_DIFF)/points.txt: $(ECO)/1_synth.v $(ECO)/start.stamp flow/eco/netlist.py tools/eco_diff.sh
	rm -rf $(ECO_DIFF)
	mkdir -p $(ECO_DIFF)/in
	python3 flow/eco/netlist.py new $(ECO_FROZEN_SYNTH) $< > $(ECO_DIFF)/new.txt
	python3 flow/eco/netlist.py cut $(ECO_FROZEN_SYNTH) $(ECO_DIFF)/new.txt $(ECO_DIFF)/in/golden.v
	python3 flow/eco/netlist.py cut $< $(ECO_DIFF)/new.txt $(ECO_DIFF)/in/candidate.v
	MACRO_LIBS="$(TOP_MACRO_LIBS)" CLOCKS="clk csr_clk" $(EQ_DIFF) $(ECO_DIFF) > $(ECO_DIFF)/diff.log 2>&1 \
	    || (tail $(ECO_DIFF)/diff.log; exit 1)
	tail -1 $(ECO_DIFF)/diff.log

# fan-in cones of the changed and the new registers, cut where the frozen synthesis already
# computes a net, found by structure or by the truth table over its registers
ECO_LEFS := $(foreach vt,R L,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_MACRO_LEFS)
ECO_LIBS := $(foreach vt,LVT RVT,$(foreach group,AO_$(vt)_SS_nldm_211120 INVBUF_$(vt)_SS_nldm_220122 \
	OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group).lib.gz))

$(ECO)/cones.txt: $(ECO_DIFF)/points.txt
	python3 flow/eco/netlist.py cones --frozen $(ECO_FROZEN_SYNTH) --patched $(ECO)/1_synth.v \
	    --points $< --new $(ECO_DIFF)/new.txt $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --lib ,$(ECO_LIBS)) \
	    --out $@ | tee $(ECO)/cones.log

# the copied cells in gates of the spare kinds, each checked against its function
$(ECO)/plan.txt: $(ECO)/cones.txt flow/eco/spares.py flow/eco/netlist.py
	cd flow/eco && python3 spares.py --cones $(abspath $<) $(addprefix --lib ,$(ECO_LIBS)) \
	    --out $(abspath $@) | tee $(abspath $(ECO))/plan.log

# the patch on the routed layout: spares drawn and connected, the touched nets routed again
ECO_REACH ?= 40
ECO_LAYOUT := flow/eco/7_spares.tcl $(TOP_LATE_COMMON) $(TOP_CORNER_FILES) $(TOOL_FILES)

$(ECO)/7_patch.stamp: $(ECO)/plan.txt $(ECO)/start.stamp FORCE
	@$(STAMP) $@ -text "$(ECO_REACH)" $(ECO)/plan.txt $(ECO)/start.stamp $(ECO_LAYOUT)

$(ECO)/7_3_route.odb: $(ECO)/7_patch.stamp
	ECO_START_DB=$(ECO_START_DB) ECO_PLAN=$(ECO)/plan.txt ECO_REACH=$(ECO_REACH) \
	$(PNR_RUN) flow/eco/7_spares.tcl 2>&1 | tee $(ECO)/7_patch.log

# A change that needs more gates of a kind than the spares within reach offer must stop the
# patch: the busy bit with a compare of sixteen bits of OP_COUNT.
.PHONY: eco-spares-fault
eco-spares-fault:
	rm -rf $(ECO)_fault
	if $(MAKE) --no-print-directory ECO=$(ECO)_fault ECO_RTL_PATCH=tests/cases/eco2_wide.patch \
	    ECO_PATCHES=tests/cases/eco2_wide.patch $(ECO)_fault/7_3_route.odb > $(ECO)_fault.log 2>&1; then \
	    echo "the patch took a change that the spares within reach cannot make"; exit 1; \
	fi
	grep "spares, and no free .* spare is left within" $(ECO)_fault/7_patch.log

# the final database, DEF and netlist, and timing on extracted wires
$(ECO)/7_final.stamp: $(ECO)/7_3_route.odb FORCE
	@$(STAMP) $@ $< flow/eco/7_final.tcl $(TOP_LATE_COMMON) $(TOP_CORNER_FILES) $(TOOL_FILES)

$(ECO)/6_final.odb $(ECO)/6_final.def $(ECO)/6_final.v &: $(ECO)/7_final.stamp
	$(PNR_RUN) flow/eco/7_final.tcl 2>&1 | tee $(ECO)/7_final.log

# GDS, merged as the top's is
$(ECO)/6_final_gds.stamp: FORCE | $(ECO)
	@$(STAMP) $@ $(TOP_SLICE_GDS)

$(ECO)/6_final.gds: $(ECO)/6_final.def flow/common/gds.py $(ECO)/6_final_gds.stamp
	DEF=$< GDS=$@ BLOCK_GDS=$(TOP_SLICE_GDS) klayout -zz -r flow/common/gds.py 2>&1 | tee $(ECO)/6_final_gds.log

# setup and hold at the changed registers' inputs, in the release and after the ECO
ECO_PATHS_RUN = ECO_POINTS=$(ECO_DIFF)/points.txt $(PNR_RUN) flow/eco/paths.tcl

$(ECO)/paths.txt: $(ECO)/6_final.odb $(ECO_DIFF)/points.txt flow/eco/paths.tcl
	PATHS_DB=$(ECO_START_DB) PATHS_LABEL=release $(ECO_PATHS_RUN) > $(ECO)/paths_release.log 2>&1 \
	    || (tail $(ECO)/paths_release.log; exit 1)
	PATHS_DB=$(ECO)/6_final.odb PATHS_LABEL=eco $(ECO_PATHS_RUN) > $(ECO)/paths_eco.log 2>&1 \
	    || (tail $(ECO)/paths_eco.log; exit 1)
	grep -h "^\(release\|eco\) m" $(ECO)/paths_release.log $(ECO)/paths_eco.log | tee $@

# picture of the ECO's region: the spares it uses and the changed registers highlighted, with the
# nets that it touched
runs/vdsp_top_eco2.png: $(ECO)/6_final.def $(ECO)/paths.txt flow/common/picture.tcl | runs
	(cut -d' ' -f1 $(ECO)/7_spares_used.txt; sed -n 's/:data$$//p' $(ECO_DIFF)/points.txt) > $(ECO)/picture_cells.txt
	DEF=$< IMAGE=$@ ECO_CELLS=$(ECO)/picture_cells.txt ECO_NETS=$(ECO)/7_touched_nets.txt MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit flow/common/picture.tcl 2>&1 | tee $(ECO)/picture.log
	grep -q '^eco: region' $(ECO)/picture.log

# mask layers of the ECO's GDS against the release's, layer by layer
$(ECO)/layers.txt: $(ECO)/6_final.gds $(TOP)/6_final.gds flow/eco/layers.py
	BEFORE_GDS=$(TOP)/6_final.gds AFTER_GDS=$< OUT=$@ klayout -zz -r flow/eco/layers.py 2>&1 | tee $(ECO)/layers.log

# the layer comparison must fail where a standard cell has moved by one site
.PHONY: eco-layers-fault
eco-layers-fault: $(ECO)/layers.txt
	if BEFORE_GDS=$(TOP)/6_final.gds AFTER_GDS=$(ECO)/6_final.gds OUT=$(ECO)/layers_fault.txt PLANT=move \
	    klayout -zz -r flow/eco/layers.py > $(ECO)/layers_fault.log 2>&1; then \
	    echo "the layer comparison passed with a moved cell"; exit 1; \
	fi
	grep "^FAIL" $(ECO)/layers_fault.log

# views of the patched top, by the top's own view script, one session a corner
ECO_VIEWS := $(ECO)/views/vdsp_top.lef $(foreach corner,ss tt ff,$(ECO)/views/vdsp_top_$(corner).lib)

$(ECO)/views:
	mkdir -p $@

$(ECO)/views/views.stamp: $(ECO)/6_final.odb FORCE | $(ECO)/views
	@$(STAMP) $@ $< flow/top/views.tcl flow/common/kit.tcl $(TOP_FUNC_SDC) $(TOP_VIEW_FILES) $(TOOL_FILES)

$(ECO)/views/vdsp_top_%.lib: $(ECO)/views/views.stamp
	CORNER=$* $(PNR_RUN) flow/top/views.tcl 2>&1 | tee $(ECO)/views/$*.log

$(ECO)/views/vdsp_top_%.spef: $(ECO)/views/vdsp_top_%.lib ;

$(ECO)/views/vdsp_top.lef: $(ECO)/views/vdsp_top_ss.lib ;

# BIST time-out with silent slices, forced at the slices' ports, on the patched RTL and on both
# netlists of the ECO, as bist-fault-sim runs it on the release
# The slice's routed netlist is read as it stands, so that this never starts the slice's flow.
ECO_SIMCHECKS := $(ECO)/simchecks
ECO_BIST_BENCH = $(addprefix $(ECO_SRC)/tb/,vdsp_ref_pkg.sv vdsp_tb.sv vdsp_bist_fault.sv)
ECO_GATE_NAMES := 's/_ASAP7_75t_S\?L\b/_ASAP7_75t_R/g'

.PHONY: bist-fault-eco
bist-fault-eco: SIMCHECKS := $(ECO_SIMCHECKS)
bist-fault-eco: $(ECO)/src.done $(ECO)/1_synth.v $(ECO)/6_final.v
	$(SIM_READY)
	mkdir -p $(ECO_SIMCHECKS)
	sed -e $(ECO_GATE_NAMES) $(ECO)/1_synth.v > $(ECO_SIMCHECKS)/top_synth.v
	sed -e $(ECO_GATE_NAMES) $(ECO)/6_final.v > $(ECO_SIMCHECKS)/top.v
	sed -e $(ECO_GATE_NAMES) $(SLICE)/6_final.v > $(ECO_SIMCHECKS)/slice.v
	$(call bist_fault_run,bist_fault_rtl,$(wildcard $(ECO_SRC)/rtl/*.v) $(ECO_SRC)/tb/cells/ICGx1_ASAP7_75t_R.v \
	    $(MACRO_MODELS) $(ECO_BIST_BENCH))
	$(call bist_fault_run,bist_fault_synth,$(GATE_MODELS) $(ECO_SIMCHECKS)/top_synth.v $(SLICE_RTL) $(ECO_BIST_BENCH))
	$(call bist_fault_run,bist_fault_final,$(GATE_MODELS) $(ECO_SIMCHECKS)/top.v $(ECO_SIMCHECKS)/slice.v \
	    $(ECO_BIST_BENCH))

# sign-off of the patched top, one whole run at a time on the machine
SIGNOFF_ECO := build/signoff/vdsp_top_eco2

.PHONY: eco-top signoff-eco handoff-eco
eco-top: $(ECO)/6_final.gds $(ECO_VIEWS) $(ECO)/layers.txt $(ECO)/paths.txt

signoff-eco: $(ECO)/1_synth.v $(ECO)/6_final.gds $(ECO)/layers.txt $(ECO)/src.done $(SLICE_VIEWS) $(MACRO_POWER_LIBS)
	if pgrep -af "signoff [r]un" | grep -v -e "--only" -e "--early"; then echo "another whole sign-off run is going"; exit 1; fi
	$(SIGNOFF) run signoff/vdsp_top_eco2.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_ECO)

# hand-off views of the patched top, beside the released ones and of the same kinds
ECO_HANDOFF := build/handoff/vdsp_top_eco
ECO_HANDOFF_CORNERS := ss tt ff

$(ECO_HANDOFF):
	mkdir -p $@

$(ECO_HANDOFF)/vdsp_top.gds: $(ECO)/6_final.gds | $(ECO_HANDOFF)
	cp $< $@

$(ECO_HANDOFF)/vdsp_top.v: $(ECO)/6_final.v | $(ECO_HANDOFF)
	cp $< $@

$(ECO_HANDOFF)/vdsp_top.lef: $(ECO)/views/vdsp_top.lef | $(ECO_HANDOFF)
	cp $< $@

$(ECO_HANDOFF)/vdsp_top_%.lib: $(ECO)/views/vdsp_top_%.lib | $(ECO_HANDOFF)
	cp $< $@

$(ECO_HANDOFF)/vdsp_top_%.spef: $(ECO)/views/vdsp_top_%.lib | $(ECO_HANDOFF)
	cp $(ECO)/views/vdsp_top_$*.spef $@

define eco_handoff_sdc
$(ECO_HANDOFF)/vdsp_top.$(1)_$(2).sdc: $(ECO_HANDOFF)/vdsp_top_$(2).spef constraints/vdsp_top.$(1).sdc flow/views/export_sdc.tcl
	VIEW_DB=$(ECO)/6_final.odb VIEW_SPEF=$$< CORNER=$(2) MODE_SDC=constraints/vdsp_top.$(1).sdc \
	OUT_SDC=$$@ MACRO_LIBS="$(TOP_CORNER_LIBS)" $$(PNR_RUN) flow/views/export_sdc.tcl > $$@.log 2>&1 || (tail $$@.log; exit 1)
endef
$(foreach mode,func shift,$(foreach corner,$(ECO_HANDOFF_CORNERS),$(eval $(call eco_handoff_sdc,$(mode),$(corner)))))

ECO_HANDOFF_FILES := $(foreach kind,gds v lef,$(ECO_HANDOFF)/vdsp_top.$(kind)) \
	$(foreach corner,$(ECO_HANDOFF_CORNERS),$(ECO_HANDOFF)/vdsp_top_$(corner).lib $(ECO_HANDOFF)/vdsp_top_$(corner).spef) \
	$(foreach mode,func shift,$(foreach corner,$(ECO_HANDOFF_CORNERS),$(ECO_HANDOFF)/vdsp_top.$(mode)_$(corner).sdc))

handoff-eco: $(ECO_HANDOFF_FILES)

# the project's own checks on the ECO'd layout: flat timing with the slices and the clock tree,
# scan shift through every chain, the four-state reset run of the patched RTL and of the
# netlists, and the floorplan and scan targets
ECO_CHECKS_OUT := build/stachecks/eco
ECO_XPROP_RTL = $(wildcard $(ECO_SRC)/rtl/*.v) $(ECO_SRC)/tb/cells/ICGx1_ASAP7_75t_R.v $(MACRO_MODELS)

.PHONY: eco-checks
eco-checks: $(ECO)/6_final.odb $(ECO)/6_final.v $(ECO)/src.done
	$(MAKE) --no-print-directory CHECK_TOP_DB=$(ECO)/6_final.odb CHECKS_OUT=$(ECO_CHECKS_OUT) flat-timing clock-tree
	$(MAKE) --no-print-directory SIM_TOP_NETLIST=$(ECO)/6_final.v SIMCHECKS=$(ECO_SIMCHECKS) scan-sim-top xprop-netlist
	$(MAKE) --no-print-directory SIMCHECKS=$(ECO_SIMCHECKS) XPROP_RTL="$(ECO_XPROP_RTL)" xprop-rtl
	DESIGN=vdsp_top CHECK_DB=$(ECO)/6_final.odb $(CHECK_RUN) 2>&1 | tee $(ECO)/check_targets.log
