# synthesis, layout, simulation and equivalence
SYNTH ?= gatesyn
PNR   ?= laypnr
SIM   ?= poppy
EQ    ?= eqcheck

THREADS ?= 4

# runs a gatesyn Tcl script
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# runs an OpenROAD-style layout script
PNR_RUN = $(PNR) -no_init -no_splash -exit -threads $(THREADS)

# writes the RTL of DESIGN as the reference for the equivalence check, into FOLDER/in
EQ_REF = tools/equiv.sh ref

# proves FOLDER/in/net.v against that reference
EQ_PROVE = tools/equiv.sh prove

# a change in these files reruns the flow
TOOL_FILES = tools/tools.mk tools/synth.tcl tools/equiv.sh

# runs a testbench in the four-state simulator: $(call SIM_RUN,file list,top,seed)
SIM_RUN = $(SIM) sim --threads $(THREADS) -f $(1) --top $(2) --seed $(3)

# builds a testbench into FOLDER/bench with the simulator's two-state compiler, for long runs on
# netlists: $(call SIM_BUILD,file list,top,folder)
SIM_BUILD = $(SIM) verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	-Wno-TIMESCALEMOD --timescale 1ns/1ps -j $(THREADS) --top-module $(2) --Mdir $(3) -o bench -f $(1)
