SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

# Synthesis: $(SYNTH_RUN) OUT_DIR SDC RTL_FILES..
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl

# Layout, one stage script a run
LAYOUT_THREADS ?= 8
LAYOUT_RUN = $(LAYOUT_TOOL) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit

# Simulation and equivalence
SIM_RUN = $(SIM_TOOL) sim
EQUIV_RUN = $(EQUIV_TOOL) --config
