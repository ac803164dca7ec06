# Chalumeau-VFB: velocity-filter bank integrator, RTL to layout

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/vfb.toml
SIGNOFF_OUT ?= build/signoff

include tools/tools.mk
include model/cases.mk
include flow/flow.mk
include tools/equiv.mk
include tools/checks.mk

.PHONY: all test function early equiv ci clean picture

all: place

# FUNCTION
function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/function

# CONSTRAINTS ON THE PLACED DESIGN
early: $(FLOW_BUILD)/place/vfb.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/place/vfb.def --out $(SIGNOFF_OUT)/early

# CONTINUOUS INTEGRATION
# Every step runs even when an earlier one fails, and the summary line counts them.
CI_STEPS := check-cases test-model function place flow-check early equiv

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
picture: $(FLOW_BUILD)/report/done
	convert $(FLOW_BUILD)/report/vfb.png -resize 640x -colors 32 PNG8:runs/placed.png
