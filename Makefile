SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk
include tools/bench.mk

export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export THREADS

# Speed grade (doc/plan.rst, Speed grades): empty for the base grade at 983.04 MHz, 1106 for the
# 1105.92 MHz grade. A grade's build folders carry its name; the faster grade starts from the base
# grade's synthesized netlists and scanned floorplans. Its period and port budgets are read from
# constraints/grades.tcl, which the SDCs read too.
GRADE ?=
override G := $(if $(GRADE),_$(GRADE))
export GRADE
GRADE_PERIOD_PS := $(shell echo 'source constraints/grades.tcl; puts [grade_value period]' | GRADE=$(GRADE) tclsh)
$(if $(GRADE_PERIOD_PS),,$(error constraints/grades.tcl has no period for GRADE '$(GRADE)'))
GRADE_PERIOD_NS := $(shell awk 'BEGIN {print $(GRADE_PERIOD_PS) / 1000}')
GRADE_SDC := constraints/grades.tcl
SLICE_PORT_PS := $(shell echo 'source constraints/grades.tcl; puts [grade_value slice_port]' | GRADE=$(GRADE) tclsh)
BASE_SLICE := build/vdsp_slice
BASE_TOP := build/vdsp_top

# barred cells: flops without a scan twin and the smallest sizes
DONT_USE := DFFHQx4_* DFFLQ* DFFASRHQN* *x1p*_ASAP7* *xp*_ASAP7*
SYNTH_DONT_USE := $(DONT_USE) SDF*

STAMP = tclsh flow/common/stamp.tcl

# $(call copy_changed,FROM,TO): copies a file only when its content differs
copy_changed = cmp -s $(1) $(2) || cp $(1) $(2)

# SRAM views without internal power, for the sign-off configurations
MACRO_POWER_LIBS := build/kit/fakeregfile_128x64.lib build/kit/fakeram_256x128.lib

build/kit/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib flow/views/macro_power.tcl
	tclsh flow/views/macro_power.tcl $< $@

# pictures, by OpenROAD from DEF
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

.PHONY: FORCE
FORCE:

# vdsp_slice
SLICE := build/vdsp_slice$(G)
SLICE_RTL_DIR ?= rtl
SLICE_RTL := $(filter-out $(addprefix $(SLICE_RTL_DIR)/,vdsp_top.v op_queue.v dispatch.v xfer_net.v vbuf.v \
	axis_in.v axis_out.v csr_regs.v top_bist.v north_stage.v sram_1p_256x128.v reset_sync.v), \
	$(wildcard $(SLICE_RTL_DIR)/*.v $(SLICE_RTL_DIR)/*.sv $(SLICE_RTL_DIR)/*.vh))
SLICE_FUNC_SDC := constraints/vdsp_slice.func.sdc
SLICE_SDC_FILES := $(SLICE_FUNC_SDC) $(GRADE_SDC)
SLICE_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SLICE_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
SLICE_COMMON := flow/common/kit.tcl flow/common/checks.tcl flow/common/scan.tcl

$(SLICE) $(SLICE)/views runs:
	mkdir -p $@

$(SLICE)/%: export DESIGN := vdsp_slice
$(SLICE)/%: export BUILD := $(SLICE)
$(SLICE)/%: export FUNC_SDC := $(SLICE_FUNC_SDC)
$(SLICE)/%: export MACRO_LEFS := $(SLICE_MACRO_LEFS)
$(SLICE)/%: export MACRO_LIBS := $(SLICE_MACRO_LIBS)
$(SLICE)/%: export DONT_USE := $(DONT_USE)

ifeq ($(GRADE),)
# synthesis
$(SLICE)/1_synth.stamp: FORCE | $(SLICE)
	@$(STAMP) $@ -text "$(SYNTH_DONT_USE) $(SLICE_MACRO_LIBS)" $(SLICE_RTL) $(SLICE_SDC_FILES) $(TOOL_FILES)

$(SLICE)/1_synth.v: $(SLICE)/1_synth.stamp
	rm -rf $(SLICE)/1_synth.stages
	OUT_DIR=$(SLICE) RTL_DIR=$(SLICE_RTL_DIR) RTL_TOP=$(SLICE_RTL_DIR)/vdsp_slice.v \
	SDC_FILE=$(SLICE_FUNC_SDC) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(SYNTH_RUN) 2>&1 | tee $(SLICE)/1_synth.log

# layout stages
$(SLICE)/2_floorplan.stamp: $(SLICE)/1_synth.v FORCE
	@$(STAMP) $@ -text "$(DONT_USE)" $< flow/slice/2_floorplan.tcl $(SLICE_COMMON) $(SLICE_SDC_FILES) $(TOOL_FILES)

$(SLICE)/3_scan.stamp: $(SLICE)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/slice/3_scan.tcl $(SLICE_COMMON) $(TOOL_FILES)
else
# A faster grade takes the base grade's netlist and scanned floorplan as they stand: the same
# cells, outline, rows, macro places and pins. A copy is replaced only when it changes.
$(SLICE)/1_synth.v $(SLICE)/3_scan.odb: FORCE | $(SLICE)
	$(MAKE) --no-print-directory GRADE= $(BASE_SLICE)/$(@F)
	$(call copy_changed,$(BASE_SLICE)/$(@F),$@)
	$(if $(filter %.odb,$@),$(call copy_changed,$(BASE_SLICE)/3_scan.def,$(SLICE)/3_scan.def))
endif

$(SLICE)/4_1_gpl.stamp: $(SLICE)/3_scan.odb FORCE
	@$(STAMP) $@ $< flow/slice/4_1_gpl.tcl flow/common/spares.tcl $(SLICE_COMMON) $(SLICE_SDC_FILES) $(TOOL_FILES)

$(SLICE)/4_2_place.stamp: $(SLICE)/4_1_gpl.odb FORCE
	@$(STAMP) $@ $< flow/slice/4_2_place.tcl $(SLICE_COMMON) $(SLICE_SDC_FILES) $(TOOL_FILES)

SLICE_LAYOUT := flow/common/corners.tcl flow/common/scan_ports.tcl

$(SLICE)/5_cts.stamp: $(SLICE)/4_2_place.odb FORCE
	@$(STAMP) $@ $< flow/slice/5_cts.tcl $(SLICE_COMMON) $(SLICE_LAYOUT) $(SLICE_SDC_FILES) $(TOOL_FILES)

$(SLICE)/%.odb: $(SLICE)/%.stamp
	$(PNR_RUN) flow/slice/$*.tcl 2>&1 | tee $(SLICE)/$*.log

# routing and fill, then the final database, DEF and netlist
$(SLICE)/6_route.stamp: $(SLICE)/5_cts.odb FORCE
	@$(STAMP) $@ $< flow/slice/6_route.tcl flow/common/vt_recovery.tcl $(SLICE_COMMON) $(SLICE_LAYOUT) $(SLICE_SDC_FILES) $(TOOL_FILES)

$(SLICE)/6_final.odb $(SLICE)/6_final.def $(SLICE)/6_final.v &: $(SLICE)/6_route.stamp
	$(PNR_RUN) flow/slice/6_route.tcl 2>&1 | tee $(SLICE)/6_route.log

# GDS of the final DEF and the kit's cells, by KLayout
$(SLICE)/6_final.gds: $(SLICE)/6_final.def flow/common/gds.py
	DEF=$< GDS=$@ klayout -zz -r flow/common/gds.py 2>&1 | tee $(SLICE)/7_gds.log

# abstract views for the top, one session a corner
SLICE_VIEW_DB ?= $(SLICE)/6_final.odb
SLICE_VIEWS := $(SLICE)/views/vdsp_slice.lef $(foreach corner,ss tt ff,$(SLICE)/views/vdsp_slice_$(corner).lib)

$(SLICE)/views/views.stamp: $(SLICE_VIEW_DB) FORCE | $(SLICE)/views
	@$(STAMP) $@ $< flow/slice/views.tcl flow/common/kit.tcl $(SLICE_SDC_FILES) $(TOOL_FILES)

$(SLICE)/views/vdsp_slice_%.lib: $(SLICE)/views/views.stamp
	VIEW_DB=$(SLICE_VIEW_DB) CORNER=$* $(PNR_RUN) flow/slice/views.tcl 2>&1 | tee $(SLICE)/views/$*.log

$(SLICE)/views/vdsp_slice.lef: $(SLICE)/views/vdsp_slice_ss.lib

# pictures of the placement and the routed layout
runs/vdsp_slice$(G)_placed.png: $(SLICE)/4_2_place.odb flow/common/picture.tcl | runs
	DEF=$(SLICE)/4_2_place.def IMAGE=$@ MACRO_LEFS="$(SLICE_MACRO_LEFS)" \
	$(PICTURE_RUN) flow/common/picture.tcl 2>&1 | tee $(SLICE)/picture.log

runs/vdsp_slice$(G)_routed.png: $(SLICE)/6_final.def flow/common/picture.tcl | runs
	DEF=$(SLICE)/6_final.def IMAGE=$@ MACRO_LEFS="$(SLICE_MACRO_LEFS)" \
	$(PICTURE_RUN) flow/common/picture.tcl 2>&1 | tee $(SLICE)/picture_routed.log

# equivalence of the placed netlist and the RTL, in the real folder because the checker refuses links
SLICE_EQ = $(shell realpath -m $(SLICE))/eq

.PHONY: synth-slice gpl-slice place-slice cts-slice route-slice final-slice views-slice picture-slice \
	signoff-slice eq-slice
synth-slice: $(SLICE)/1_synth.v
gpl-slice: $(SLICE)/4_1_gpl.odb
place-slice: $(SLICE)/4_2_place.odb
cts-slice: $(SLICE)/5_cts.odb
route-slice: $(SLICE)/6_final.odb
final-slice: $(SLICE)/6_final.gds
views-slice: $(SLICE_VIEWS)
picture-slice: runs/vdsp_slice$(G)_placed.png runs/vdsp_slice$(G)_routed.png

# the whole sign-off run of the slice
signoff-slice: $(SLICE)/1_synth.v $(SLICE)/6_final.gds $(MACRO_POWER_LIBS)
	$(SIGNOFF) run signoff/vdsp_slice$(G).toml $(SIGNOFF_FLAGS) --out build/signoff/vdsp_slice$(G)

eq-slice: $(SLICE)/4_2_place.odb $(SLICE)/1_synth.v
	rm -rf $(SLICE_EQ)
	mkdir -p $(SLICE_EQ)/in
	DB=$< NETLIST=$(SLICE_EQ)/in/net.v REMOVE_PORTS="scan_out" \
	$(PNR_RUN) flow/common/eq_netlist.tcl 2>&1 | tee $(SLICE_EQ)/netlist.log
	cp -r $(BASE_SLICE)/1_synth.stages $(SLICE_EQ)/in/stages
	DESIGN=vdsp_slice RTL_DIR=$(SLICE_RTL_DIR) RTL_TOP=$(SLICE_RTL_DIR)/vdsp_slice.v \
	MACRO_LIBS="$(SLICE_MACRO_LIBS)" REMOVE_PORTS="scan_out" CLOCKS="clk" CONSTANTS="scan_en:0" \
	$(EQ_REF) $(SLICE_EQ)
	DESIGN=vdsp_slice MACRO_LIBS="$(SLICE_MACRO_LIBS)" CLOCKS="clk" CONSTANTS="scan_en:0" \
	$(EQ_PROVE) $(SLICE_EQ)

-include flow/top/top.mk

# floorplan and scan targets of the placed levels
CHECK_RUN = PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS= MACRO_LIBS= $(PNR_RUN) flow/common/check_targets.tcl

.PHONY: check-targets check-targets-fault
UTILIZATION_RUN = $(PNR_RUN) flow/common/check_utilization.tcl

check-targets: $(SLICE)/3_scan.odb $(SLICE)/4_1_gpl.odb $(SLICE)/4_2_place.odb $(SLICE)/6_final.odb $(TOP)/4_2_place.odb
	CHECK_DB=$(SLICE)/3_scan.odb STAGE=start $(UTILIZATION_RUN) 2>&1 | tee $(SLICE)/check_utilization.log
	CHECK_DB=$(SLICE)/4_1_gpl.odb START_DEF=$(SLICE)/3_scan.def STAGE=start_spares $(UTILIZATION_RUN) 2>&1 | tee -a $(SLICE)/check_utilization.log
	CHECK_DB=$(SLICE)/6_final.odb STAGE=final $(UTILIZATION_RUN) 2>&1 | tee -a $(SLICE)/check_utilization.log
	DESIGN=vdsp_slice CHECK_DB=$(SLICE)/4_2_place.odb $(CHECK_RUN) 2>&1 | tee $(SLICE)/check_targets.log
	DESIGN=vdsp_top CHECK_DB=$(TOP)/4_2_place.odb $(CHECK_RUN) 2>&1 | tee $(TOP)/check_targets.log

# each planted fault must make the check fail
check-targets-fault: $(SLICE)/3_scan.odb $(SLICE)/4_1_gpl.odb $(SLICE)/4_2_place.odb
	for fault in orientation chain; do \
	    if DESIGN=vdsp_slice CHECK_DB=$(SLICE)/4_2_place.odb PLANT=$$fault $(CHECK_RUN) > $(SLICE)/check_fault_$$fault.log 2>&1; then \
	        echo "the target check passed with the planted fault $$fault"; exit 1; \
	    fi; \
	    grep -h "^FAIL" $(SLICE)/check_fault_$$fault.log; \
	done
	if CHECK_DB=$(SLICE)/3_scan.odb STAGE=start PLANT=outline $(UTILIZATION_RUN) > $(SLICE)/check_fault_outline.log 2>&1; then \
	    echo "the utilization check passed with the planted fault outline"; exit 1; \
	fi
	grep -h "^FAIL" $(SLICE)/check_fault_outline.log
	if CHECK_DB=$(SLICE)/4_1_gpl.odb START_DEF=$(SLICE)/3_scan.def STAGE=start_spares PLANT=spares \
	    $(UTILIZATION_RUN) > $(SLICE)/check_fault_spares.log 2>&1; then \
	    echo "the utilization check passed with the planted fault spares"; exit 1; \
	fi
	grep -h "^FAIL" $(SLICE)/check_fault_spares.log

# reference model
.PHONY: model-check
model-check:
	mkdir -p build
	python3 model/check_arith.py --count 20000
	python3 model/check_block.py
	if python3 model/check_arith.py --count 2000 --fault ties-away > build/model_fault.log 2>&1; then \
	    echo "the arithmetic check passed a model with a planted fault"; exit 1; \
	fi
	tail -1 build/model_fault.log | grep -E "^[0-9]+ passed, [1-9][0-9]* failed$$"

# sign-off command: checks of sources, constraints and placement
SIGNOFF ?= signoff
# --record renews runs/signoff.csv, and --release applies the release bars
SIGNOFF_FLAGS ?=
SIGNOFF_OUT := build/signoff_ci


.PHONY: bench bench-slice early-slice early-top
bench:
	$(SIGNOFF) run signoff/vdsp_top.toml --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/bench

bench-slice:
	$(SIGNOFF) run signoff/vdsp_slice.toml --only design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/bench_slice

early-slice: $(SLICE)/4_1_gpl.odb $(MACRO_POWER_LIBS)
	$(SIGNOFF) run signoff/vdsp_slice$(G).toml --early $(SLICE)/4_1_gpl.def --out $(SIGNOFF_OUT)/early_slice$(G)

early-top: $(TOP)/4_2_place.odb $(SLICE_VIEWS) $(MACRO_POWER_LIBS) signoff/vdsp_top.power.toml
	$(SIGNOFF) run signoff/vdsp_top$(G).toml --early $(TOP)/4_2_place.def --out $(SIGNOFF_OUT)/early_top$(G)

# continuous integration, the README's test command
.PHONY: ci ci-grade
ci: model-check lane-bench slice-bench bench bench-slice gpl-slice eq-slice early-slice place-top early-top \
	check-targets check-targets-fault bench-crash-fault ci-grade

# the early sign-off runs of the faster grade's placed levels
ci-grade:
	$(MAKE) --no-print-directory GRADE=1106 early-slice early-top

# unit benches of the lane and the slice, in the four-state simulator
.PHONY: lane-bench slice-bench
lane-bench:
	mkdir -p build
	$(call SIM_RUN,tests/lane/cfma_lane.f,tb,1) 2>&1 | tee build/lane_bench.log | tail -3
	tail -1 build/lane_bench.log | grep -q " 0 failed"

slice-bench:
	mkdir -p build
	$(call SIM_RUN,tests/slice/files.f,slice_tb,1) 2>&1 | tee build/slice_bench.log | tail -3
	tail -1 build/slice_bench.log | grep -q " 0 failed"

# own checks on netlists: scan shift, four-state reset, activity for power
-include tests/checks.mk

# own checks on the layouts: flat timing, clock tree, gating and Vt shares, power ratios
-include checks/checks.mk

# hand-off views of both levels, gathered in one folder each
# The SDC of each mode is written out at each corner with its procedures resolved, because the
# port delays follow the mean clock arrival of that corner.
HANDOFF := build/handoff
HANDOFF_CORNERS := ss tt ff

# Each grade's views go in folders named as its build folders (vdsp_slice, vdsp_slice_1106, ...),
# with the files named by the module, which both grades share.
define handoff_sdc
$(HANDOFF)/$(1)$(G)/$(1).$(2)_$(3).sdc: $(HANDOFF)/$(1)$(G)/$(1)_$(3).spef constraints/$(1).$(2).sdc $(GRADE_SDC) \
		flow/views/export_sdc.tcl
	VIEW_DB=build/$(1)$(G)/6_final.odb VIEW_SPEF=$$< CORNER=$(3) MODE_SDC=constraints/$(1).$(2).sdc \
	OUT_SDC=$$@ MACRO_LIBS="$(4)" $$(PNR_RUN) flow/views/export_sdc.tcl > $$@.log 2>&1 || (tail $$@.log; exit 1)
endef

define handoff_level
$(HANDOFF)/$(1)$(G):
	mkdir -p $$@

$(HANDOFF)/$(1)$(G)/$(1).gds: build/$(1)$(G)/6_final.gds | $(HANDOFF)/$(1)$(G)
	cp $$< $$@

$(HANDOFF)/$(1)$(G)/$(1).v: build/$(1)$(G)/6_final.v | $(HANDOFF)/$(1)$(G)
	cp $$< $$@

$(HANDOFF)/$(1)$(G)/$(1).lef: build/$(1)$(G)/views/$(1).lef | $(HANDOFF)/$(1)$(G)
	cp $$< $$@

$(HANDOFF)/$(1)$(G)/$(1)_%.lib: build/$(1)$(G)/views/$(1)_%.lib | $(HANDOFF)/$(1)$(G)
	cp $$< $$@

$(HANDOFF)/$(1)$(G)/$(1)_%.spef: build/$(1)$(G)/views/$(1)_%.lib | $(HANDOFF)/$(1)$(G)
	cp build/$(1)$(G)/views/$(1)_$$*.spef $$@

$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,$(1),$(mode),$(corner),$(2)))))

HANDOFF_FILES += $(foreach kind,gds v lef,$(HANDOFF)/$(1)$(G)/$(1).$(kind)) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)$(G)/$(1)_$(corner).lib $(HANDOFF)/$(1)$(G)/$(1)_$(corner).spef) \
	$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)$(G)/$(1).$(mode)_$(corner).sdc))
endef

$(eval $(call handoff_level,vdsp_slice,$(SLICE_MACRO_LIBS)))
$(eval $(call handoff_level,vdsp_top,$(TOP_CORNER_LIBS)))

# both grades' views side by side
.PHONY: handoff handoff-grade
handoff-grade: $(HANDOFF_FILES)

handoff:
	$(MAKE) --no-print-directory GRADE= handoff-grade
	$(MAKE) --no-print-directory GRADE=1106 handoff-grade

# hand-off views against the layout and the sign-off runs
# Each corner's port slacks are taken twice, from the routed netlist with its SPEF and from the
# timing view in a one-instance wrapper, under the same plain budgets, one session each.
VIEWCHECK := build/viewcheck$(G)
PORT_SLACK_RUN = $(PNR_RUN) flow/views/port_slack.tcl
VIEW_CLOCKS_vdsp_slice := clk $(GRADE_PERIOD_PS)
VIEW_CLOCKS_vdsp_top := clk $(GRADE_PERIOD_PS) csr_clk 10000
VIEW_MACROS_vdsp_slice := $(SLICE_MACRO_LIBS)
VIEW_MACROS_vdsp_top := $(TOP_CORNER_LIBS)
VIEW_LAYER_vdsp_slice := M6
VIEW_LAYER_vdsp_top := M7
VIEW_SIGNOFF_vdsp_slice := build/signoff/vdsp_slice$(G)
VIEW_SIGNOFF_vdsp_top := $(SIGNOFF_TOP)
# the hold false paths of the top's func SDC, which its view leaves without hold arcs
VIEW_NO_HOLD_vdsp_top := resets {rst_n csr_rst_n} scan {scan_in[*]}

.PHONY: check-views
check-views: $(HANDOFF_FILES) flow/views/port_slack.tcl flow/views/wrapper.py flow/views/check_views.py
	mkdir -p $(VIEWCHECK)
	for level in vdsp_slice vdsp_top; do \
	    python3 flow/views/wrapper.py $(HANDOFF)/$${level}$(G)/$$level.v $$level $(VIEWCHECK)/$${level}_view.v; \
	    for corner in $(HANDOFF_CORNERS); do \
	        export DESIGN=$$level CORNER=$$corner NETLIST=$(HANDOFF)/$${level}$(G)/$$level.v \
	            SPEF=$(HANDOFF)/$${level}$(G)/$${level}_$$corner.spef WRAPPER=$(VIEWCHECK)/$${level}_view.v; \
	        if [ $$level = vdsp_slice ]; then export CLOCKS="$(VIEW_CLOCKS_vdsp_slice)" MACRO_LIBS="$(VIEW_MACROS_vdsp_slice)" NO_HOLD=; \
	        else export CLOCKS="$(VIEW_CLOCKS_vdsp_top)" MACRO_LIBS="$(VIEW_MACROS_vdsp_top)" NO_HOLD="$(VIEW_NO_HOLD_vdsp_top)"; fi; \
	        SOURCE=netlist VIEW_LIBS= OUT=$(VIEWCHECK)/$${level}_$${corner}_netlist.tsv \
	            $(PORT_SLACK_RUN) > $(VIEWCHECK)/$${level}_$${corner}_netlist.log 2>&1 || exit 1; \
	        SOURCE=model VIEW_LIBS=$(HANDOFF)/$${level}$(G)/$${level}_$$corner.lib OUT=$(VIEWCHECK)/$${level}_$${corner}_model.tsv \
	            $(PORT_SLACK_RUN) > $(VIEWCHECK)/$${level}_$${corner}_model.log 2>&1 || exit 1; \
	    done; \
	done
	python3 flow/views/check_views.py --level vdsp_slice --handoff $(HANDOFF)/vdsp_slice$(G) \
	    --def $(SLICE)/6_final.def --top-layer $(VIEW_LAYER_vdsp_slice) --slacks $(VIEWCHECK) \
	    --signoff $(VIEW_SIGNOFF_vdsp_slice) | tee $(VIEWCHECK)/vdsp_slice.txt
	python3 flow/views/check_views.py --level vdsp_top --handoff $(HANDOFF)/vdsp_top$(G) \
	    --def $(TOP)/6_final.def --top-layer $(VIEW_LAYER_vdsp_top) --slacks $(VIEWCHECK) \
	    --signoff $(VIEW_SIGNOFF_vdsp_top) | tee $(VIEWCHECK)/vdsp_top.txt

# each planted fault must make the view check fail: a pin moved in the LEF, an optimistic view
# slack, and a port budget changed in a hand-off SDC
.PHONY: check-views-fault
check-views-fault: check-views
	rm -rf $(VIEWCHECK)/fault && mkdir -p $(VIEWCHECK)/fault/handoff $(VIEWCHECK)/fault/slacks
	for fault in pin slack budget; do \
	    rm -rf $(VIEWCHECK)/fault/handoff/* $(VIEWCHECK)/fault/slacks/*; \
	    cp $(HANDOFF)/vdsp_slice$(G)/*.lef $(HANDOFF)/vdsp_slice$(G)/*.sdc $(VIEWCHECK)/fault/handoff/; \
	    cp $(VIEWCHECK)/vdsp_slice_*.tsv $(VIEWCHECK)/fault/slacks/; \
	    case $$fault in \
	    pin) sed -i '0,/^ *RECT /s/RECT  *\([0-9.]*\) /RECT  1\1 /' $(VIEWCHECK)/fault/handoff/vdsp_slice.lef ;; \
	    slack) awk -F'\t' -v OFS='\t' 'NR == 1 {$$3 += 5} {print}' $(VIEWCHECK)/vdsp_slice_ss_netlist.tsv \
	        > $(VIEWCHECK)/fault/slacks/vdsp_slice_ss_model.tsv ;; \
	    budget) sed -i '0,/set_input_delay $(SLICE_PORT_PS)/s//set_input_delay 400/' $(VIEWCHECK)/fault/handoff/vdsp_slice.func_ss.sdc ;; \
	    esac; \
	    if python3 flow/views/check_views.py --level vdsp_slice --handoff $(VIEWCHECK)/fault/handoff \
	        --def $(SLICE)/6_final.def --top-layer $(VIEW_LAYER_vdsp_slice) --slacks $(VIEWCHECK)/fault/slacks \
	        --signoff $(VIEW_SIGNOFF_vdsp_slice) > $(VIEWCHECK)/fault/$$fault.log; then \
	        echo "the view check passed with the planted fault $$fault"; exit 1; \
	    fi; \
	    grep -m1 "^FAIL" $(VIEWCHECK)/fault/$$fault.log; \
	done

# the faster grade against the base grade: the same synthesized netlists and slice abstract, and at
# each level the same die, rows, pins, fixed instances and supply nets
GRADECHECK := build/gradecheck
COMPARE_GRADES = python3 flow/views/compare_grades.py \
	--def vdsp_slice $(BASE_SLICE)/6_final.def build/vdsp_slice_1106/6_final.def \
	--def vdsp_top $(BASE_TOP)/6_final.def build/vdsp_top_1106/6_final.def --base-lef $(BASE_SLICE)/views/vdsp_slice.lef \
	--same $(BASE_SLICE)/1_synth.v build/vdsp_slice_1106/1_synth.v --same $(BASE_TOP)/1_synth.v build/vdsp_top_1106/1_synth.v

.PHONY: grade-check grade-check-fault
grade-check: flow/views/compare_grades.py
	mkdir -p $(GRADECHECK)
	$(COMPARE_GRADES) --grade-lef build/vdsp_slice_1106/views/vdsp_slice.lef | tee $(GRADECHECK)/compare.txt

# the planted fault widens the faster slice's outline by one site
grade-check-fault: flow/views/compare_grades.py
	mkdir -p $(GRADECHECK)
	grep -q "^  SIZE 92.34 BY" build/vdsp_slice_1106/views/vdsp_slice.lef
	sed 's/^  SIZE 92.34 BY/  SIZE 92.394 BY/' build/vdsp_slice_1106/views/vdsp_slice.lef > $(GRADECHECK)/wider.lef
	if $(COMPARE_GRADES) --grade-lef $(GRADECHECK)/wider.lef > $(GRADECHECK)/fault.log; then \
	    echo "the grade check passed with the planted fault"; exit 1; \
	fi
	grep "^FAIL" $(GRADECHECK)/fault.log

# every level of both grades from the RTL to GDS, the whole sign-off of each, and the project's own
# checks
.PHONY: signoff signoff-grade
signoff:
	$(MAKE) --no-print-directory GRADE= signoff-grade
	$(MAKE) --no-print-directory GRADE=1106 signoff-grade
	$(MAKE) --no-print-directory grade-check grade-check-fault bench-crash-fault

# one grade. The power check reads the dumps that power-activity writes, so it runs in a second make
# that finds them.
signoff-grade: signoff-slice signoff-top check-targets scan-sim-slice scan-sim-top xprop \
	bist-fault-sim bist-fault-sim-fault bist-fault-mutants port-report-top spare-check spare-check-fault \
	flat-timing clock-tree gating-share vt-share power-activity handoff-grade check-views check-views-fault
	$(MAKE) --no-print-directory power-ratios
