# THE CHANGE IN METAL
# The first change on the frozen base: the saturation flag of the detection, built from spare cells on the base's
# final database by eco/flag.tcl. It starts only when the rebuilt base matches the committed digest of release
# 1.2's base layers. Its GDS, views and own checks come from the base's own rules, pointed at its folder.

ECO_BUILD ?= build/eco1
ECO_SCRIPTS := eco/flag.tcl eco/paths.tcl
ECO_DESIGN_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
# The change's database must never be rebuilt by the base's stage rules.
ECO_AS_FLOW = FLOW_BUILD=$(ECO_BUILD) VIEWS_BUILD=$(ECO_BUILD)/views -o $(ECO_BUILD)/final/vfb.def

.PHONY: eco-synth eco-start eco-route eco-final eco-gds eco-views eco-checks eco-layout

eco-synth: $(ECO_BUILD)/synth/vfb.v
eco-start: $(ECO_BUILD)/start/vfb.def
eco-route: $(ECO_BUILD)/final/vfb.def
eco-final: $(ECO_BUILD)/final/vfb.spef

define eco_stage
	@echo "== eco $(1)"
	@mkdir -p $(ECO_BUILD)/$(1)
	@start=$$(date +%s); { $(2) ; } > $(ECO_BUILD)/$(1)/$(1).log 2>&1 || { tail -20 $(ECO_BUILD)/$(1)/$(1).log; exit 1; }; \
	  echo "eco $(1) $$(( $$(date +%s) - start )) s" > $(ECO_BUILD)/$(1)/runtime.txt
	@cat $(ECO_BUILD)/$(1)/runtime.txt
endef

# The rules below stay out of the calls that point the base's rules at the change's folder.
ifneq ($(FLOW_BUILD),$(ECO_BUILD))

# PATCHED NETLIST
# The patched RTL goes through the same synthesis script as the base. Its netlist is the functional reference of
# the equivalence checks.
$(ECO_BUILD)/synth/inputs.sha: $(ECO_SRC)/inputs.sha FORCE
	$(call content_stamp,$(ECO_SRC)/inputs.sha tools/synth.tcl $(FUNC_SDC),$(SYNTH_RUN) $(ECO_DESIGN_RTL))

$(ECO_BUILD)/synth/vfb.v: $(ECO_BUILD)/synth/inputs.sha
	$(call eco_stage,synth,$(SYNTH_RUN) $(ECO_BUILD)/synth $(FUNC_SDC) $(ECO_DESIGN_RTL))

# START
# The frozen check compares the change with the rebuilt base's final DEF, copied to a folder of its own. The
# change reads the base's final database and the flow's own parasitics of it.
$(ECO_BUILD)/start/inputs.sha: $(FLOW_BUILD)/final/vfb.gds FORCE
	$(call content_stamp,$(FLOW_BUILD)/final/vfb.def $(FLOW_BUILD)/final/vfb.spef $(FLOW_BUILD)/final/vfb.gds \
	  $(BASE_DIGEST),copy)

$(ECO_BUILD)/start/vfb.def: $(ECO_BUILD)/start/inputs.sha
	$(MAKE) --no-print-directory base-digest-check
	@mkdir -p $(ECO_BUILD)/base
	cp $(FLOW_BUILD)/final/vfb.spef $(ECO_BUILD)/base/vfb.spef
	cp $(FLOW_BUILD)/final/vfb.def $@

# ROUTED CHANGE
$(ECO_BUILD)/final/inputs.sha: $(ECO_BUILD)/start/vfb.def FORCE
	$(call content_stamp,$< $(FLOW_BUILD)/final/vfb.odb $(ROUTED_COMMON) $(ECO_SCRIPTS),$(LAYOUT_RUN))

$(ECO_BUILD)/final/vfb.def: $(ECO_BUILD)/final/inputs.sha
	$(call eco_stage,final,FLOW_BUILD=$(ECO_BUILD) ECO_BASE=$(FLOW_BUILD)/final FLOW_SDC=$(FUNC_SDC) \
	  $(LAYOUT_RUN) eco/flag.tcl)
	@grep -h "ECO-000" $(ECO_BUILD)/final/final.log

# The final parasitics and timing of the change come from the base's own scripts, and the flag's paths from its
# own report.
$(ECO_BUILD)/final/vfb.spef: $(ECO_BUILD)/final/vfb.def
	$(call eco_stage,report,FLOW_BUILD=$(ECO_BUILD) $(EXTRACT_RUN) flow/extract.tcl && \
	  FLOW_BUILD=$(ECO_BUILD) FLOW_SDC=$(FUNC_SDC) $(LAYOUT_RUN) flow/final_report.tcl && \
	  FLOW_BUILD=$(ECO_BUILD) FLOW_SDC=$(FUNC_SDC) $(LAYOUT_RUN) eco/paths.tcl)
	@cat $(ECO_BUILD)/final/timing.txt $(ECO_BUILD)/final/flag_paths.txt

endif

eco-gds: $(ECO_BUILD)/final/vfb.spef
	$(MAKE) --no-print-directory gds $(ECO_AS_FLOW)

eco-views: eco-gds
	$(MAKE) --no-print-directory views $(ECO_AS_FLOW)

eco-layout: eco-synth eco-gds

# OWN CHECKS ON THE CHANGE
# The base's checks, on the change's final views, with the patched RTL and bench.
eco-checks: eco-gds eco-src
	$(MAKE) --no-print-directory own-checks CHECKS_FINAL=$(ECO_BUILD)/final CHECKS_BUILD=$(ECO_BUILD)/checks \
	  CHECKS_RTL="$(ECO_DESIGN_RTL)" BENCH_SOURCES="$(ECO_BENCH_FILES)" BENCH_CASES=$(ECO_CASES)

# VIEWS OF THE CHANGE
# The chip's abstract must not change, so the LEF's pins and obstructions must equal the base's, and each timing
# model must give the flag a clock-to-output arc.
.PHONY: eco-views-check
eco-views-check: $(VIEWS_BUILD)/views.rpt eco-views
	$(PYTHON) eco/views_check.py --base-lef $(VIEWS_BUILD)/vfb.lef --lef $(ECO_BUILD)/views/vfb.lef \
	  --lib $(addprefix $(ECO_BUILD)/views/vfb_,$(addsuffix .lib,$(VIEWS_CORNERS)))

# PICTURE OF THE CHANGE
# The cells of the change and the wires of every net that it routed again, over the cells around them.
.PHONY: eco-picture
eco-picture: $(ECO_BUILD)/final/vfb.def
	$(PYTHON) eco/region_picture.py $(ECO_BUILD)/final/vfb.def --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  --nets $(ECO_BUILD)/final/rerouted.txt --prefix eco_saturated_ --png runs/eco1-region.png
