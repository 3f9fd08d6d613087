# vdsp_top
TOP := build/vdsp_top
TOP_RTL_DIR ?= rtl
TOP_RTL := $(wildcard $(TOP_RTL_DIR)/*.v $(TOP_RTL_DIR)/*.sv $(TOP_RTL_DIR)/*.vh)
TOP_FUNC_SDC := constraints/vdsp_top.func.sdc
TOP_SHIFT_SDC := constraints/vdsp_top.shift.sdc
TOP_COMMON := flow/common/kit.tcl flow/common/checks.tcl flow/common/scan.tcl

# the reset synchronizers need the flop with asynchronous clear, which no other register takes
TOP_DONT_USE := $(filter-out DFFASRHQN*,$(DONT_USE))
TOP_SYNTH_DONT_USE := $(TOP_DONT_USE) SDF*

# the slice enters as its abstract and its slow-corner timing view
TOP_SLICE_LEF ?= $(SLICE)/views/vdsp_slice.lef
TOP_SLICE_LIB ?= $(SLICE)/views/vdsp_slice_ss.lib
TOP_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TOP_SLICE_LEF)
TOP_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(TOP_SLICE_LIB)

$(TOP):
	mkdir -p $@

$(TOP)/%: export DESIGN := vdsp_top
$(TOP)/%: export BUILD := $(TOP)
$(TOP)/%: export FUNC_SDC := $(TOP_FUNC_SDC)
$(TOP)/%: export MACRO_LEFS := $(TOP_MACRO_LEFS)
$(TOP)/%: export MACRO_LIBS := $(TOP_MACRO_LIBS)
$(TOP)/%: export DONT_USE := $(TOP_DONT_USE)

# synthesis, with the slice as a cell of its timing view
$(TOP)/1_synth.stamp: $(TOP_SLICE_LIB) FORCE | $(TOP)
	@$(STAMP) $@ -text "$(TOP_SYNTH_DONT_USE)" $(TOP_RTL) $(TOP_FUNC_SDC) $(TOP_MACRO_LIBS) $(TOOL_FILES)

$(TOP)/1_synth.v: $(TOP)/1_synth.stamp
	rm -rf $(TOP)/1_synth.stages
	OUT_DIR=$(TOP) RTL_DIR=$(TOP_RTL_DIR) RTL_TOP=$(TOP_RTL_DIR)/vdsp_top.v \
	SDC_FILE=$(TOP_FUNC_SDC) SYNTH_DONT_USE="$(TOP_SYNTH_DONT_USE)" \
	$(SYNTH_RUN) 2>&1 | tee $(TOP)/1_synth.log

# layout stages, each from the database of the one before
$(TOP)/2_floorplan.stamp: $(TOP)/1_synth.v $(TOP_SLICE_LEF) FORCE
	@$(STAMP) $@ -text "$(TOP_DONT_USE)" $< flow/top/2_floorplan.tcl $(TOP_COMMON) $(TOP_FUNC_SDC) \
	$(TOP_MACRO_LEFS) $(TOP_MACRO_LIBS) $(TOOL_FILES)

$(TOP)/3_scan.stamp: $(TOP)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/top/3_scan.tcl $(TOP_COMMON) $(TOOL_FILES)

$(TOP)/4_1_gpl.stamp: $(TOP)/3_scan.odb FORCE
	@$(STAMP) $@ $< flow/top/4_1_gpl.tcl $(TOP_COMMON) $(TOP_FUNC_SDC) $(TOOL_FILES)

$(TOP)/4_2_place.stamp: $(TOP)/4_1_gpl.odb FORCE
	@$(STAMP) $@ $< flow/top/4_2_place.tcl $(TOP_COMMON) $(TOP_FUNC_SDC) $(TOOL_FILES)

$(TOP)/%.odb: $(TOP)/%.stamp
	$(PNR_RUN) flow/top/$*.tcl 2>&1 | tee $(TOP)/$*.log

# feed points of the bumps for the IR drop check
$(TOP)/power_sources.toml: $(TOP)/2_floorplan.odb flow/top/feed_points.tcl
	$(PNR_RUN) flow/top/feed_points.tcl 2>&1 | tee $(TOP)/feed_points.log

# picture of the placement
runs/vdsp_top_placed.png: $(TOP)/4_2_place.odb flow/common/picture.tcl | runs
	QT_QPA_PLATFORM=offscreen DEF=$(TOP)/4_2_place.def IMAGE=$@ MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	openroad -no_init -no_splash -exit flow/common/picture.tcl 2>&1 | tee $(TOP)/picture.log

.PHONY: synth-top gpl-top place-top picture-top
synth-top: $(TOP)/1_synth.v
gpl-top: $(TOP)/4_1_gpl.odb
place-top: $(TOP)/4_2_place.odb $(TOP)/power_sources.toml
picture-top: runs/vdsp_top_placed.png
