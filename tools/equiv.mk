# Equivalence of the final layout netlist with the RTL, included by the top Makefile.

PYTHON ?= python3
EQUIV_THREADS ?= 8
EQUIV_BUDGET_S ?= 1080
EQUIV_DB ?= $(FLOW_BUILD)/final/vfb.odb
EQUIV_STAGES ?= $(FLOW_BUILD)/synth/stages
EQUIV_DESIGN ?= design.json
EQUIV_REMOVED_PORTS := scan_out
EQUIV_BOXES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(EQUIV_DESIGN)"))["macros"]))') \
  sg13g2_slgcp_1
EQUIV_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(EQUIV_DESIGN)"))["files"]))')
EQUIV_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(filter RM_%,$(EQUIV_BOXES)),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

# The checker refuses a path through a symbolic link, and build/ is one.
EQUIV_BUILD ?= $(shell readlink -f build)/equiv
EQUIV_INPUTS := $(EQUIV_BUILD)/in
EQUIV_FAULT := $(EQUIV_BUILD)/fault

.PHONY: equiv equiv-fault equiv-anew

# REFERENCE
$(EQUIV_INPUTS)/ref.v: $(EQUIV_RTL) $(EQUIV_DESIGN) tools/equiv.mk
	@mkdir -p $(@D)
	$(SYNTH_TOOL) ref --top vfb $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(EQUIV_BOXES)) \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --findings $(EQUIV_INPUTS)/ref.findings --threads $(EQUIV_THREADS) \
	  -o $@ $(EQUIV_RTL) > $(EQUIV_INPUTS)/ref.log 2>&1 || { cat $(EQUIV_INPUTS)/ref.log; exit 1; }

# NETLIST
# The layout's own netlist is kept beside the copy without scan outputs that is compared. Netlist and hints are
# taken anew on every run, because a database named on the command line may be older than the last copy.
$(EQUIV_INPUTS)/vfb_func.v: $(EQUIV_DB) tools/equiv/write_netlist.tcl equiv-anew
	@mkdir -p $(@D)
	EQUIV_DB=$(EQUIV_DB) EQUIV_INPUTS=$(EQUIV_INPUTS) EQUIV_REMOVED_PORTS="$(EQUIV_REMOVED_PORTS)" \
	  $(LAYOUT_RUN) tools/equiv/write_netlist.tcl > $(EQUIV_INPUTS)/netlist.log 2>&1 || { cat $(EQUIV_INPUTS)/netlist.log; exit 1; }

# HINTS
$(EQUIV_INPUTS)/stages/hints.lec: $(EQUIV_STAGES)/hints.lec equiv-anew
	rm -rf $(EQUIV_INPUTS)/stages
	@mkdir -p $(EQUIV_INPUTS)
	cp -r $(EQUIV_STAGES) $(EQUIV_INPUTS)/stages

equiv-anew:

# JOB
$(EQUIV_BUILD)/job.yaml: tools/equiv/job.yaml.in tools/equiv.mk
	@mkdir -p $(@D)
	liberty=$$(printf "'%s', " $(EQUIV_LIBS)) && sed -e "s|@LIBERTY@|$${liberty%, }|" \
	  -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' $< > $@

# CHECK
# Only exit 0 passes. Exit 2 (no answer) fails as well, because a real fault can end that way.
EQUIV_INPUT_FILES := $(EQUIV_BUILD)/job.yaml $(EQUIV_INPUTS)/ref.v $(EQUIV_INPUTS)/vfb_func.v \
  $(EQUIV_INPUTS)/stages/hints.lec

equiv: $(EQUIV_INPUT_FILES)
	@echo "== equiv on $(EQUIV_DB)"
	@cd $(EQUIV_BUILD) && start=$$(date +%s) && status=0 && { $(EQUIV_RUN) job.yaml > run.log 2>&1 || status=$$?; } && \
	  echo "equiv $$(( $$(date +%s) - start )) s exit $$status" > runtime.txt && \
	  { grep -h 'Verdict' run.log || tail -20 run.log; } && cat runtime.txt && exit $$status

# FAULT INJECTION
# The first two-input NAND of the compared copy becomes a NOR. The target passes when the check does not.
equiv-fault: $(EQUIV_INPUT_FILES)
	@mkdir -p $(EQUIV_FAULT)/in
	rm -rf $(EQUIV_FAULT)/in/stages
	cp -r $(EQUIV_INPUTS)/ref.v $(EQUIV_INPUTS)/ref.v.boxes $(EQUIV_INPUTS)/stages $(EQUIV_FAULT)/in/
	cp $(EQUIV_BUILD)/job.yaml $(EQUIV_FAULT)/job.yaml
	sed '0,/^ sg13g2_nand2_1 /s// sg13g2_nor2_1 /' $(EQUIV_INPUTS)/vfb_func.v > $(EQUIV_FAULT)/in/vfb_func.v
	@diff $(EQUIV_INPUTS)/vfb_func.v $(EQUIV_FAULT)/in/vfb_func.v | grep '^>' || { echo "no gate was changed"; exit 1; }
	@cd $(EQUIV_FAULT) && start=$$(date +%s) && status=0 && { $(EQUIV_RUN) job.yaml > run.log 2>&1 || status=$$?; } && \
	  echo "equiv-fault $$(( $$(date +%s) - start )) s exit $$status" > runtime.txt && \
	  { grep -h 'suspect\|Verdict' run.log || tail -20 run.log; } && cat runtime.txt && test $$status -eq 1 -o $$status -eq 2
