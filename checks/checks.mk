# timing and power checks of the whole block, on the final layouts by default
CHECK_STAGE ?= 6_final
CHECK_SLICE_DB ?= $(SLICE)/$(CHECK_STAGE).odb
CHECK_TOP_DB ?= $(TOP)/$(CHECK_STAGE).odb
CHECK_SLICE_NETLIST ?= $(CHECK_SLICE_DB:.odb=.v)
CHECK_TOP_NETLIST ?= $(CHECK_TOP_DB:.odb=.v)
CHECKS_OUT ?= build/stachecks$(G)/$(CHECK_STAGE)

STA_RUN ?= sta -no_init -no_splash -exit
CHECK_RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
CHECK_MACRO_LIBS = $(SLICE_MACRO_LIBS) $(filter-out $(TOP_SLICE_LIB),$(TOP_MACRO_LIBS))
CHECK_CLOCK_PORTS := clk csr_clk
CHECK_CORNERS := ss tt ff
CHECK_COMMON := checks/common.tcl $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST)
CHECK_ENV = MACRO_LIBS="$(CHECK_MACRO_LIBS)" TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	SLICE_NETLIST=$(CHECK_SLICE_NETLIST) CLOCK_PORTS="$(CHECK_CLOCK_PORTS)"

# limits of the specification
FLAT_MIN_SLACK_PS ?= 0
FLAT_PORT_MIN_SLACK_PS ?= 20
CLOCK_MAX_INSERTION_PS ?= 600
CLOCK_MAX_SKEW_PS ?= 100
GATING_MIN_SHARE ?= 0.90
SLVT_MAX_SHARE ?= 0.25
IDLE_MAX_RATIO ?= 0.15
ONE_SLICE_MAX_RATIO ?= 0.40

# a session writes its log, and its end is shown if it fails
run_logged = $(1) > $(2) 2>&1 || { tail -30 $(2); echo "$(2): the run failed"; exit 1; }

# judges the reports of a check by their FAIL lines
judge = cat $(1); if grep -q '^FAIL' $(1); then exit 1; fi

$(CHECKS_OUT) $(CHECKS_OUT)/fault:
	mkdir -p $@

# parasitics, one SPEF per level and corner
CHECK_SPEFS := $(foreach level,slice top,$(foreach corner,$(CHECK_CORNERS),$(CHECKS_OUT)/$(level)_$(corner).spef))

$(CHECKS_OUT)/slice_%.spef: $(CHECK_SLICE_DB) checks/spef.tcl checks/common.tcl | $(CHECKS_OUT)
	$(call run_logged,$(CHECK_ENV) CORNER=$* DB=$< SPEF=$@ RCX_RULES=$(CHECK_RCX_RULES) \
	$(PNR_RUN) checks/spef.tcl,$(@:.spef=.log))

$(CHECKS_OUT)/top_%.spef: $(CHECK_TOP_DB) checks/spef.tcl checks/common.tcl | $(CHECKS_OUT)
	$(call run_logged,$(CHECK_ENV) CORNER=$* DB=$< SPEF=$@ RCX_RULES=$(CHECK_RCX_RULES) \
	$(PNR_RUN) checks/spef.tcl,$(@:.spef=.log))

# flat timing, one session a mode and corner
mode_of = $(word 1,$(subst _, ,$(1)))
corner_of = $(word 2,$(subst _, ,$(1)))
flat_env = $(CHECK_ENV) MODE=$(call mode_of,$(1)) CORNER=$(call corner_of,$(1)) \
	SDC=constraints/vdsp_top.$(call mode_of,$(1)).sdc \
	TOP_SPEF=$(CHECKS_OUT)/top_$(call corner_of,$(1)).spef SLICE_SPEF=$(CHECKS_OUT)/slice_$(call corner_of,$(1)).spef \
	SIDES="$(if $(filter ss,$(call corner_of,$(1))),setup hold,hold)"
FLAT_RUNS := func_ss shift_ss func_ff shift_ff

$(CHECKS_OUT)/flat_%.rpt: $(CHECK_SPEFS) $(CHECK_COMMON) checks/flat_timing.tcl constraints/vdsp_top.func.sdc \
		constraints/vdsp_top.shift.sdc $(GRADE_SDC)
	$(call run_logged,$(call flat_env,$*) MIN_SLACK=$(FLAT_MIN_SLACK_PS) PORT_MIN_SLACK=$(FLAT_PORT_MIN_SLACK_PS) REPORT=$@ \
	$(STA_RUN) checks/flat_timing.tcl,$(@:.rpt=.log))

# clock insertion and skew, one session a mode and corner
CLOCK_RUNS := $(foreach mode,func shift,$(foreach corner,$(CHECK_CORNERS),$(mode)_$(corner)))

$(CHECKS_OUT)/clock_%.rpt: $(CHECK_SPEFS) $(CHECK_COMMON) checks/clock_tree.tcl constraints/vdsp_top.func.sdc \
		constraints/vdsp_top.shift.sdc $(GRADE_SDC)
	$(call run_logged,$(call flat_env,$*) MAX_INSERTION=$(CLOCK_MAX_INSERTION_PS) MAX_SKEW=$(CLOCK_MAX_SKEW_PS) \
	REPORT=$@ $(STA_RUN) checks/clock_tree.tcl,$(@:.rpt=.log))

# shares of gated flops and of SLVT cells, from the netlists alone
$(CHECKS_OUT)/gating.rpt: $(CHECK_COMMON) checks/gating_share.tcl | $(CHECKS_OUT)
	$(call run_logged,$(CHECK_ENV) CORNER=tt MIN_SHARE=$(GATING_MIN_SHARE) REPORT=$@ \
	$(STA_RUN) checks/gating_share.tcl,$(@:.rpt=.log))

$(CHECKS_OUT)/vt.rpt: $(CHECK_COMMON) checks/vt_share.tcl | $(CHECKS_OUT)
	$(call run_logged,$(CHECK_ENV) CORNER=tt MAX_SHARE=$(SLVT_MAX_SHARE) REPORT=$@ \
	$(STA_RUN) checks/vt_share.tcl,$(@:.rpt=.log))

.PHONY: flat-timing clock-tree gating-share vt-share
flat-timing: $(foreach run,$(FLAT_RUNS),$(CHECKS_OUT)/flat_$(run).rpt)
	@$(call judge,$^)

clock-tree: $(foreach run,$(CLOCK_RUNS),$(CHECKS_OUT)/clock_$(run).rpt)
	@$(call judge,$^)

gating-share: $(CHECKS_OUT)/gating.rpt
	@$(call judge,$^)

vt-share: $(CHECKS_OUT)/vt.rpt
	@$(call judge,$^)

# power of the three activity runs at TT, the SRAMs at the specification's figures
POWER_VCD_DIR ?= build/power$(G)
POWER_OUT ?= $(CHECKS_OUT)/power
POWER_SCOPE ?= vdsp_tb/dut
POWER_RUNS := workload one_slice idle
POWER_VCDS := $(foreach run,$(POWER_RUNS),$(POWER_VCD_DIR)/$(run).vcd)
POWER_MISSING = $(filter-out $(wildcard $(POWER_VCDS)),$(POWER_VCDS))
POWER_RESULTS := $(foreach run,$(POWER_RUNS),$(POWER_OUT)/$(run).cells $(POWER_OUT)/$(run).srams)
POWER_MIN_ANNOTATED ?= 0.95
# the specification's SRAM figures for an access every cycle, scaled with the grade's access rate
SRAM_POWER = $(if $(GRADE),--bank-mw 2.25 --buffer-mw 4.5,--bank-mw 2 --buffer-mw 4) --disabled 0.1
POWER_RATIOS = python3 checks/power_ratios.py --min-annotated $(POWER_MIN_ANNOTATED) \
	--ratio idle workload $(IDLE_MAX_RATIO) --ratio one_slice workload $(ONE_SLICE_MAX_RATIO)

$(POWER_OUT):
	mkdir -p $@

$(POWER_OUT)/names.txt: $(CHECK_COMMON) checks/net_pins.tcl | $(POWER_OUT)
	$(call run_logged,$(CHECK_ENV) CORNER=tt NAMES=$@ $(STA_RUN) checks/net_pins.tcl,$(@:.txt=.log))

# the dump gets every leaf pin declared on its net's signal, as the timer matches pins alone
$(POWER_OUT)/%.vcd: $(POWER_VCD_DIR)/%.vcd $(POWER_OUT)/names.txt checks/activity.py
	python3 checks/activity.py pins --names $(POWER_OUT)/names.txt --scope $(POWER_SCOPE) $< $@

$(POWER_OUT)/%.srams: $(POWER_VCD_DIR)/%.vcd $(POWER_OUT)/names.txt checks/activity.py
	python3 checks/activity.py srams --names $(POWER_OUT)/names.txt --scope $(POWER_SCOPE) $(SRAM_POWER) $< > $@

$(POWER_OUT)/%.cells: $(POWER_OUT)/%.vcd $(CHECK_SPEFS) $(CHECK_COMMON) checks/power.tcl constraints/vdsp_top.func.sdc \
		$(GRADE_SDC)
	$(call run_logged,$(CHECK_ENV) CORNER=tt SDC=constraints/vdsp_top.func.sdc SCOPE=$(POWER_SCOPE) VCD=$< \
	TOP_SPEF=$(CHECKS_OUT)/top_tt.spef SLICE_SPEF=$(CHECKS_OUT)/slice_tt.spef REPORT=$@ \
	$(STA_RUN) checks/power.tcl,$(@:.cells=.log))

.PHONY: power-ratios power-dumps-missing
power-ratios: $(if $(POWER_MISSING),power-dumps-missing,$(POWER_RESULTS))
	$(POWER_RATIOS) $(foreach run,$(POWER_RUNS),--run $(run) $(POWER_OUT)/$(run).cells $(POWER_OUT)/$(run).srams)

power-dumps-missing:
	@echo "FAIL power ratios: no activity dump $(POWER_MISSING); the simulation of the netlists writes them"
	@exit 1

# a random dump of each run, to try the power check before the simulation has written the real ones
TOY_OUT := $(CHECKS_OUT)/toy
TOY_VCD = python3 checks/toy_vcd.py --top $(CHECK_TOP_NETLIST) --slice $(CHECK_SLICE_NETLIST)

.PHONY: power-toy
power-toy: $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST) checks/toy_vcd.py
	mkdir -p $(TOY_OUT)
	$(TOY_VCD) --busy top,u_slice0,u_slice1,u_slice2,u_slice3 $(TOY_OUT)/workload.vcd
	$(TOY_VCD) --busy u_slice0 $(TOY_OUT)/one_slice.vcd
	$(TOY_VCD) --busy none $(TOY_OUT)/idle.vcd
	$(MAKE) power-ratios POWER_VCD_DIR=$(TOY_OUT) POWER_OUT=$(TOY_OUT)/power

# each planted fault must make its check fail
.PHONY: flat-timing-fault clock-tree-fault gating-share-fault vt-share-fault power-ratios-fault

# slack of a whole period asked for at SS in func, on every path and on the port paths
flat-timing-fault: $(CHECK_SPEFS) $(CHECK_COMMON) checks/flat_timing.tcl | $(CHECKS_OUT)/fault
	$(call run_logged,$(call flat_env,func_ss) MIN_SLACK=$(GRADE_PERIOD_PS) PORT_MIN_SLACK=$(GRADE_PERIOD_PS) \
	REPORT=$(CHECKS_OUT)/fault/flat.rpt \
	$(STA_RUN) checks/flat_timing.tcl,$(CHECKS_OUT)/fault/flat.log)
	grep '^FAIL.*: setup WNS' $(CHECKS_OUT)/fault/flat.rpt || { echo "the planted fault passed"; exit 1; }
	grep '^FAIL.*port setup WNS of the inputs' $(CHECKS_OUT)/fault/flat.rpt || { echo "the planted port fault passed"; exit 1; }

# no skew allowed at TT in func
clock-tree-fault: $(CHECK_SPEFS) $(CHECK_COMMON) checks/clock_tree.tcl | $(CHECKS_OUT)/fault
	$(call run_logged,$(call flat_env,func_tt) MAX_INSERTION=$(CLOCK_MAX_INSERTION_PS) MAX_SKEW=0 \
	REPORT=$(CHECKS_OUT)/fault/clock.rpt $(STA_RUN) checks/clock_tree.tcl,$(CHECKS_OUT)/fault/clock.log)
	grep '^FAIL' $(CHECKS_OUT)/fault/clock.rpt || { echo "the planted fault passed"; exit 1; }

# a slice netlist without its clock gates
gating-share-fault: $(CHECK_COMMON) checks/gating_share.tcl checks/bypass_gates.py | $(CHECKS_OUT)/fault
	python3 checks/bypass_gates.py $(CHECK_SLICE_NETLIST) $(CHECKS_OUT)/fault/slice_ungated.v
	$(call run_logged,$(CHECK_ENV) SLICE_NETLIST=$(CHECKS_OUT)/fault/slice_ungated.v CORNER=tt \
	MIN_SHARE=$(GATING_MIN_SHARE) REPORT=$(CHECKS_OUT)/fault/gating.rpt \
	$(STA_RUN) checks/gating_share.tcl,$(CHECKS_OUT)/fault/gating.log)
	grep '^FAIL gating share vdsp_slice' $(CHECKS_OUT)/fault/gating.rpt || { echo "the planted fault passed"; exit 1; }

# a slice netlist with every standard cell in SLVT
vt-share-fault: $(CHECK_COMMON) checks/vt_share.tcl | $(CHECKS_OUT)/fault
	sed -E '/^ +TAPCELL/!s/^( +[A-Za-z0-9]+_ASAP7_75t_)[RL] /\1SL /' $(CHECK_SLICE_NETLIST) > $(CHECKS_OUT)/fault/slice_slvt.v
	$(call run_logged,$(CHECK_ENV) SLICE_NETLIST=$(CHECKS_OUT)/fault/slice_slvt.v CORNER=tt \
	MAX_SHARE=$(SLVT_MAX_SHARE) REPORT=$(CHECKS_OUT)/fault/vt.rpt \
	$(STA_RUN) checks/vt_share.tcl,$(CHECKS_OUT)/fault/vt.log)
	grep '^FAIL vt share vdsp_slice' $(CHECKS_OUT)/fault/vt.rpt || { echo "the planted fault passed"; exit 1; }

# the workload's figures given as those of the idle run
power-ratios-fault: $(if $(POWER_MISSING),power-dumps-missing,$(POWER_RESULTS))
	if $(POWER_RATIOS) $(foreach run,workload one_slice,--run $(run) $(POWER_OUT)/$(run).cells $(POWER_OUT)/$(run).srams) \
	    --run idle $(POWER_OUT)/workload.cells $(POWER_OUT)/workload.srams > $(POWER_OUT)/fault.log; then \
	    cat $(POWER_OUT)/fault.log; echo "the planted fault passed"; exit 1; \
	fi
	grep '^FAIL.*idle/workload' $(POWER_OUT)/fault.log

# Spare cells of each level on its final database, against the kinds that flow/common/spares.tcl
# declares. The distance limit is half the diagonal of a grid cell plus the half pitch by which a
# grid point may move off a macro, rounded up. That is 16.4 + 11.3 um on the slice's grid of 22.0
# by 24.3 um, and 26.2 + 17.5 um on the top's grid of 34.9 by 39.1 um.
SPARE_CLUSTERS_slice ?= 16
SPARE_CLUSTERS_top ?= 30
SPARE_MAX_DISTANCE_slice ?= 28
SPARE_MAX_DISTANCE_top ?= 44
SPARE_DB_slice = $(CHECK_SLICE_DB)
SPARE_DB_top = $(CHECK_TOP_DB)
SPARE_LEVELS := slice top
SPARE_FILES := checks/spares.tcl flow/common/spares.tcl

# $(call spare_run,LEVEL,REPORT,PLANT) leaves the check's exit status in status, and 2 where it
# stopped before its verdict
define spare_run
rm -f $(2); \
status=0; \
DB=$(SPARE_DB_$(1)) CLUSTERS=$(SPARE_CLUSTERS_$(1)) MAX_DISTANCE=$(SPARE_MAX_DISTANCE_$(1)) REPORT=$(2) PLANT=$(3) \
    $(PNR_RUN) checks/spares.tcl > $(2:.rpt=.log) 2>&1 || status=$$?; \
if grep -q '^\(PASS\|FAIL\) spares' $(2) 2>/dev/null; then \
    cat $(2); \
else \
    tail -20 $(2:.rpt=.log); echo "FAIL spares $(1): the check stopped before its verdict"; status=2; \
fi
endef

.PHONY: spare-check spare-check-fault
spare-check: $(SPARE_DB_slice) $(SPARE_DB_top) $(SPARE_FILES) | $(CHECKS_OUT)
	failed=0; \
	$(foreach level,$(SPARE_LEVELS),$(call spare_run,$(level),$(CHECKS_OUT)/spares_$(level).rpt,); \
	test $$status -eq 0 || failed=1; ) \
	exit $$failed

# Each planted fault must fail with its own lines: an output put on a working net, the cluster
# whose loss leaves a cell farthest from the rest taken out, an input moved from its tie cell to a
# working net, and a spare moved onto a macro.
SPARE_FAULTS := output cluster tie keepout
SPARE_EXPECT_output := 'drives'
SPARE_EXPECT_cluster := 'cluster [0-9]* is missing' 'the nearest [a-z]* is .* over'
SPARE_EXPECT_tie := 'which reaches'
SPARE_EXPECT_keepout := 'lies on macro'
SPARE_FAULT_TARGETS := $(foreach level,$(SPARE_LEVELS),$(foreach fault,$(SPARE_FAULTS),spare-fault-$(level)-$(fault)))

.PHONY: $(SPARE_FAULT_TARGETS)
spare-check-fault: $(SPARE_FAULT_TARGETS)

# a fault target's level and fault, from its stem (slice-output)
spare_level = $(word 1,$(subst -, ,$(1)))
spare_fault = $(word 2,$(subst -, ,$(1)))

$(SPARE_FAULT_TARGETS): spare-fault-%: $(SPARE_DB_slice) $(SPARE_DB_top) $(SPARE_FILES) | $(CHECKS_OUT)/fault
	$(call spare_run,$(call spare_level,$*),$(CHECKS_OUT)/fault/spares_$*.rpt,$(call spare_fault,$*)); \
	test $$status -eq 1 || { echo "spares $*: the planted fault gave status $$status"; exit 1; }; \
	for pattern in $(SPARE_EXPECT_$(call spare_fault,$*)); do \
	    grep -q "^FAIL spares .*$$pattern" $(CHECKS_OUT)/fault/spares_$*.rpt \
	        || { echo "spares $*: the planted fault gave no line with $$pattern"; exit 1; }; \
	done

# pictures of both final layouts with the spare clusters marked, the top drawn at four times the
# width and scaled down, since its cells vanish at 800 px
SPARE_PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit flow/common/picture.tcl

.PHONY: spare-pictures
spare-pictures: runs/vdsp_slice_spares.png runs/vdsp_top_spares.png

runs/vdsp_slice_spares.png: $(SLICE)/6_final.def flow/common/picture.tcl | runs $(CHECKS_OUT)
	$(call run_logged,DEF=$< IMAGE=$@ SPARES=800 MACRO_LEFS="$(SLICE_MACRO_LEFS)" $(SPARE_PICTURE_RUN),\
	$(CHECKS_OUT)/spares_slice_picture.log)
	grep '^spares:' $(CHECKS_OUT)/spares_slice_picture.log

runs/vdsp_top_spares.png: $(TOP)/6_final.def flow/common/picture.tcl | runs $(CHECKS_OUT)
	$(call run_logged,DEF=$< IMAGE=$(CHECKS_OUT)/spares_top_full.png SPARES=3200 MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	$(SPARE_PICTURE_RUN),$(CHECKS_OUT)/spares_top_picture.log)
	grep '^spares:' $(CHECKS_OUT)/spares_top_picture.log
	convert $(CHECKS_OUT)/spares_top_full.png -filter Box -resize 800x $@

# the worst path to every endpoint under PATH_SLACK_MAX ps, setup at SS in func, sorted by class
# (doc/plan.rst, Speed grades); time another grade's layouts with CHECK_SLICE_DB and CHECK_TOP_DB
PATH_SLACK_MAX ?= 50

$(CHECKS_OUT)/paths_func_ss.tsv: $(CHECK_SPEFS) $(CHECK_COMMON) checks/path_classes.tcl constraints/vdsp_top.func.sdc \
		$(GRADE_SDC)
	$(call run_logged,$(call flat_env,func_ss) SIDE=setup SLACK_MAX=$(PATH_SLACK_MAX) OUT=$@ \
	$(STA_RUN) checks/path_classes.tcl,$(@:.tsv=.log))

.PHONY: path-classes
path-classes: $(CHECKS_OUT)/paths_func_ss.tsv checks/path_classes.py
	python3 checks/path_classes.py --label "$(CHECK_SLICE_DB) and $(CHECK_TOP_DB) at $(GRADE_PERIOD_PS) ps" $< \
	    | tee $(CHECKS_OUT)/path_classes.txt

# hold buffers by the pin that they pad, with their delay at FF in each mode and their power at TT in
# the workload (a record, sorted by checks/hold_classes.py; it judges nothing)
HOLD_OUT ?= $(CHECKS_OUT)/hold
HOLD_RUNS := func_ff shift_ff func_ss shift_ss func_tt
hold_env = $(CHECK_ENV) MODE=$(call mode_of,$(1)) CORNER=$(call corner_of,$(1)) \
	SDC=constraints/vdsp_top.$(call mode_of,$(1)).sdc \
	TOP_SPEF=$(CHECKS_OUT)/top_$(call corner_of,$(1)).spef SLICE_SPEF=$(CHECKS_OUT)/slice_$(call corner_of,$(1)).spef \
	OUT=$(HOLD_OUT)/buffers_$(1).tsv SINKS=$(HOLD_OUT)/sinks_$(1).tsv

$(HOLD_OUT):
	mkdir -p $@

$(HOLD_OUT)/buffers_%.tsv: $(CHECK_SPEFS) $(CHECK_COMMON) checks/hold_classes.tcl constraints/vdsp_top.func.sdc \
		constraints/vdsp_top.shift.sdc $(GRADE_SDC) | $(HOLD_OUT)
	$(call run_logged,$(call hold_env,$*) $(PNR_RUN) checks/hold_classes.tcl,$(@:.tsv=.log))

$(HOLD_OUT)/buffers_func_tt.tsv: $(POWER_OUT)/workload.vcd
$(HOLD_OUT)/buffers_func_tt.tsv: hold_env += VCD=$(POWER_OUT)/workload.vcd SCOPE=$(POWER_SCOPE)

.PHONY: hold-classes
hold-classes: $(foreach run,$(HOLD_RUNS),$(HOLD_OUT)/buffers_$(run).tsv) checks/hold_classes.py
	python3 checks/hold_classes.py --folder $(HOLD_OUT) --grade "$(if $(GRADE),$(GRADE),base)" | tee $(HOLD_OUT)/classes.txt

# leakage of the standard cells per level at TT and at SS (100 C), a record that judges nothing
LEAKAGE_CORNERS := tt ss
$(CHECKS_OUT)/leakage_%.rpt: $(CHECK_COMMON) checks/leakage.tcl constraints/vdsp_top.func.sdc $(GRADE_SDC) | $(CHECKS_OUT)
	$(call run_logged,$(CHECK_ENV) CORNER=$* SDC=constraints/vdsp_top.func.sdc REPORT=$@ \
	$(PNR_RUN) checks/leakage.tcl,$(@:.rpt=.log))

.PHONY: leakage
leakage: $(foreach corner,$(LEAKAGE_CORNERS),$(CHECKS_OUT)/leakage_$(corner).rpt)
	@cat $^
