SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

# Synthesis: $(SYNTH_RUN) OUT_DIR SDC RTL_FILES..
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl

# Layout, one stage script a run. The hooks hold the layout tool's own commands that the stage scripts call.
LAYOUT_THREADS ?= 8
LAYOUT_RUN = $(LAYOUT_TOOL) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit
LAYOUT_HOOKS ?= tools/layout_hooks.tcl
export LAYOUT_HOOKS

# Simulation and equivalence
SIM_RUN = $(SIM_TOOL) sim
EQUIV_RUN = $(EQUIV_TOOL) --config

# Every tool that the flow and the checks call must be on PATH.
.PHONY: tools-present
tools-present:
	@for tool in signoff $(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIM_TOOL) $(EQUIV_TOOL) verilator openroad yosys klayout; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
