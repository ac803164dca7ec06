# Chalumeau-VFB: velocity-filter bank integrator, RTL to layout

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/vfb.toml
SIGNOFF_GRADE_CONFIG := signoff/vfb_143.toml
SIGNOFF_OUT ?= build/signoff

include tools/tools.mk
include model/cases.mk
include flow/flow.mk
include tools/equiv.mk
include tools/checks.mk

.PHONY: all function early flow-results final-check layout-checks signoff release ci clean picture feed-points \
  density-table power-breakdown area-breakdown

all: gds views

# FUNCTION
function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# CONSTRAINTS ON THE PLACED DESIGN
early: $(FLOW_BUILD)/place/vfb.def
	$(SIGNOFF) run $(SIGNOFF_GRADE_CONFIG) --early $(FLOW_BUILD)/place/vfb.def --out $(SIGNOFF_OUT)/early

# ROUTED LAYOUT
# Router markers and negative slack fail unless tb/pending lists them (vfb:flow-drc, vfb:flow-slack).
flow-results: $(FLOW_BUILD)/final/vfb.def
	$(PYTHON) checks/flow_results.py $(FLOW_BUILD)/final tb/pending

final-check: $(FLOW_BUILD)/final/vfb.def
	$(MAKE) --no-print-directory flow-check FLOW_CHECK_DB=$(FLOW_BUILD)/final/vfb.odb

layout-checks: $(FLOW_BUILD)/final/vfb.gds
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only placement,macros,grid --out $(SIGNOFF_OUT)/layout

# SIGN-OFF
# One layout, judged whole at the 143 MHz grade and against the specification's 125 MHz, then the project's own
# checks of what the command does not measure.
signoff: $(FLOW_BUILD)/final/vfb.gds
	$(SIGNOFF) run $(SIGNOFF_GRADE_CONFIG) --out $(SIGNOFF_OUT)/vfb_143 -j 8; status=$$?; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/vfb -j 8 || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# RELEASE
# Every stage and view from the committed files, both configurations under the release bars, and the own checks.
release: $(FLOW_BUILD)/final/vfb.gds $(VIEWS_BUILD)/views.rpt
	$(SIGNOFF) run $(SIGNOFF_GRADE_CONFIG) --release --out $(SIGNOFF_OUT)/release_143 -j 8; status=$$?; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --release --out $(SIGNOFF_OUT)/release -j 8 || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# DENSITY
# Layer densities of the final GDS over the die and in the density windows of the kit's deck, for the integration
# notes. The kit's density rules themselves run in signoff/vfb_density.toml.
density-table: $(FLOW_BUILD)/final/vfb.gds
	@mkdir -p build/density
	$(PYTHON) flow/density.py $(FLOW_BUILD)/final/vfb.gds --def $(FLOW_BUILD)/final/vfb.def --threads 4 \
	  --report build/density/vfb.csv

# AREA BREAKDOWN
# Standard-cell area of the synthesized netlist by unit and by register group. The macros are listed apart.
AREA_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
area-breakdown: $(FLOW_BUILD)/synth/vfb.v
	$(PYTHON) flow/area_breakdown.py $< $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  $(foreach macro,$(AREA_MACROS),--macro-lib $(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib) \
	  --report $(FLOW_BUILD)/synth/area_breakdown.rpt

# POWER BREAKDOWN
# The power check's per-instance table split by cell class, unit and register group, with the clock branches of
# the database that the check read.
POWER_RUN ?= $(SIGNOFF_OUT)/power
power-breakdown:
	@test -f $(POWER_RUN)/power/instances.tsv || { echo "no power check in $(POWER_RUN)"; exit 1; }
	@mkdir -p build/power
	BRANCH_DEF=$(POWER_RUN)/layout/final.def BRANCH_OUT=build/power/branches.tsv $(LAYOUT_RUN) flow/clock_branches.tcl \
	  > build/power/branches.log
	$(PYTHON) flow/power_breakdown.py $(POWER_RUN)/power/instances.tsv $(POWER_RUN)/activity/activity.tcl \
	  build/power/branches.tsv --report build/power/breakdown.txt --csv build/power/breakdown.csv

# CONTINUOUS INTEGRATION
# Every step runs even when an earlier one fails, and the summary line counts them.
CI_STEPS := check-cases test-model function place early final flow-results final-check check-sram-offset check-bench-four-state \
  check-side-sign layout-checks \
  equiv views

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
		echo "=== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	echo "failed steps:$${failures:- none}"; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf build/*

# PICTURE
# The committed picture is the placed layout, reduced to a small palette image.
picture: $(FLOW_BUILD)/report/done $(FLOW_BUILD)/final/vfb.def
	convert $(FLOW_BUILD)/report/vfb.png -resize 640x -colors 32 PNG8:runs/placed.png
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_BUILD)/final/vfb.def IMAGE_PNG=$(FLOW_BUILD)/final/vfb.png IMAGE_WIDTH=800 \
	  $(IMAGE_TOOL) -no_init -no_splash -exit flow/image.tcl
	convert $(FLOW_BUILD)/final/vfb.png -resize 640x -colors 32 PNG8:runs/routed.png

# SUPPLY FEED POINTS
# The sign-off drop is computed with the block fed where the chip's TopMetal2 straps cross its own.
feed-points: $(FLOW_BUILD)/final/vfb.def
	$(PYTHON) signoff/feed_points.py $(FLOW_BUILD)/final/vfb.def signoff/vfb.power.toml
