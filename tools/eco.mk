# THE CHANGE IN FUNCTION
# The saturation flag of release 1.2.1 stands as patches to the locked RTL, testbench, model and golden cases in
# eco/, which are applied to a copy in build/eco/src. The ECO's design.json names that copy. The bench runs and
# the planted faults run in the simulator, hence this include sits with the tools.

PYTHON ?= python3
ECO_OUTPUT := build/eco
ECO_SRC := $(ECO_OUTPUT)/src
ECO_CASES := $(ECO_SRC)/tests/cases
ECO_DESIGN := eco/design.json
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch eco/cases.patch
ECO_FAULTS = $(sort $(wildcard eco/faults/*.patch))
ECO_JOBS ?= 2
ECO_RUN_TIMEOUT ?= 300

ECO_SOURCES = $(sort $(shell find rtl tb model tests/cases -type f -not -path '*/__pycache__/*'))
ECO_DESIGN_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_BENCH_TOP = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(ECO_DESIGN)"))["bench"]["top"])')
ECO_BENCH_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["bench"]["files"]))')
ECO_BENCH_RUNS = $(shell $(PYTHON) -c 'import json; \
  print(" ".join(a.replace(" ", ":") for a in json.load(open("$(ECO_DESIGN)"))["bench"]["plusargs"]))')

.PHONY: eco-src eco-check-cases eco-test-model eco-bench eco-faults

# PATCHED COPY
# Redone only when a source or a patch changes. A patch that needs fuzz fails, and so does the whole copy. The
# copy's own stamp is the hash of its patched files, for the stages that read them.
eco-src: $(ECO_SRC)/inputs.sha

$(ECO_OUTPUT)/sources.sha: FORCE
	$(call content_stamp,$(ECO_SOURCES) $(ECO_PATCHES),$(ECO_PATCHES))

$(ECO_SRC)/inputs.sha: $(ECO_OUTPUT)/sources.sha
	@rm -rf $(ECO_SRC); mkdir -p $(ECO_SRC)
	@cp --parents $(ECO_SOURCES) $(ECO_SRC)/
	@for patch_file in $(ECO_PATCHES); do \
	  if ! patch -p1 -d $(ECO_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $$patch_file \
	      > $(ECO_OUTPUT)/patch.log 2>&1; then \
	    cat $(ECO_OUTPUT)/patch.log; echo "eco-src: $$patch_file does not apply"; exit 1; \
	  fi; \
	  echo "eco-src: applied $$patch_file ($$(grep -c '^patching file' $(ECO_OUTPUT)/patch.log) files)"; \
	done
	@cd $(ECO_SRC) && find . -type f | sort | xargs sha256sum > ../inputs.sha.new
	@mv $(ECO_OUTPUT)/inputs.sha.new $@

# GOLDEN CASES OF THE COPY
# Every file that the patched generator writes must equal the copy's, and every case file of the copy must be
# written by it.
eco-check-cases: $(ECO_SRC)/inputs.sha
	@rm -rf $(ECO_OUTPUT)/cases
	$(PYTHON) $(ECO_SRC)/model/gen_cases.py --out $(ECO_OUTPUT)/cases
	@set -e; count=0; \
	for file in $(ECO_OUTPUT)/cases/*; do \
	  test -f "$$file"; \
	  cmp "$$file" "$(ECO_CASES)/$${file##*/}"; \
	  count=$$((count + 1)); \
	done; \
	for file in $(ECO_CASES)/*.hex; do \
	  test -f "$(ECO_OUTPUT)/cases/$${file##*/}" || { echo "$$file is not written by the generator"; exit 1; }; \
	done; \
	test $$count -gt 0; \
	echo "eco-check-cases: $$count files match"

# MODEL TESTS OF THE COPY
eco-test-model: $(ECO_SRC)/inputs.sha
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider $(ECO_SRC)/model/test_model.py

# BENCH RUNS
# Runs every run of the ECO's bench, ECO_JOBS at a time, on the copy's RTL as found below the folder $(1) (the
# project's root, or a scratch folder laid out like it). Logs, exit codes and the run list go into the folder
# $(2). The bench reads its cases from the copy, as in the sign-off, whose design.json names the same folder.
define eco_bench_runs
	rm -f $(2)/run*.log $(2)/run*.status; \
	printf '%s\n' $(CHECKS_SRAM_MODELS) checks/clock_gates.v $(addprefix $(1)/,$(ECO_DESIGN_FILES)) $(ECO_BENCH_FILES) \
	  > $(2)/files.f; \
	index=0; for run in $(ECO_BENCH_RUNS); do index=$$((index + 1)); echo "$$index $$run"; done > $(2)/runs.txt; \
	sed "s|^|$(2) |" $(2)/runs.txt | xargs -r -P $(ECO_JOBS) -L 1 bash -c 'timeout $(ECO_RUN_TIMEOUT) $(SIM_RUN) \
	  -DFUNCTIONAL -nospecify -f $$0/files.f "-DVFB_TB_CASES=\"$(ECO_CASES)\"" --top $(ECO_BENCH_TOP) \
	  --timescale 1ns/1ps --seed 1 --threads 1 --build-threads 1 $${2//:/ } > $$0/run$$1.log 2>&1; \
	  echo $$? > $$0/run$$1.status'
endef

# Judges the runs in the folder $(1) and writes one line a run to $(1)/verdicts.txt. A run passes with exit 0,
# BENCH PASS as its last line and no ERROR. A run with no verdict line (a crash or a time-out) is broken.
define eco_bench_judge
	passed=0; failed=0; broken=0; failing=""; first=""; \
	while read -r index run; do \
	  log=$(1)/run$$index.log; code=$$(cat $(1)/run$$index.status 2>/dev/null); name="$${run//:/ }"; \
	  if [ -z "$$code" ] || [ $$code -eq 124 ] || [ $$code -gt 128 ] || ! grep -q '^BENCH \(PASS\|FAIL\)' $$log; then \
	    broken=$$((broken + 1)); echo "  $$name: no verdict (exit $${code:-none}), see $$log"; \
	  elif [ $$code -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q ERROR $$log; then \
	    passed=$$((passed + 1)); echo "  $$name: pass"; \
	  else \
	    failed=$$((failed + 1)); failing="$$failing; $$name"; \
	    error="$$(grep -m 1 ERROR $$log || tail -n 1 $$log)"; \
	    [ -n "$$first" ] || first="$$name: $$error"; \
	    echo "  $$name: FAIL, $$error"; \
	  fi; \
	done < $(1)/runs.txt > $(1)/verdicts.txt; \
	failing="$${failing#; }"
endef

eco-bench: $(ECO_SRC)/inputs.sha
	@start=$$(date +%s); out=$(ECO_OUTPUT)/bench; mkdir -p $$out; \
	$(call eco_bench_runs,.,$$out); \
	$(call eco_bench_judge,$$out); \
	cat $$out/verdicts.txt; \
	total=$$(wc -l < $$out/runs.txt); \
	echo "eco-bench: $$passed of $$total runs passed$${failing:+, failed: $$failing}$$( [ $$broken -eq 0 ] || \
	  echo ", $$broken without a verdict") ($$(( $$(date +%s) - start )) s)"; \
	[ $$total -gt 0 ] && [ $$passed -eq $$total ]

# PLANTED FAULTS
# Each patch in eco/faults changes the patched copy's RTL. It is applied to a scratch copy of that RTL, laid out
# as below the project's root, and every bench run then runs on it. A fault is caught when a run fails. A patch
# that does not apply, or a run without a verdict, fails the target, and so does a fault that is not caught.
eco-faults: eco-bench
	@start=$$(date +%s); status=0; caught=0; total=0; \
	[ -n "$(ECO_FAULTS)" ] || { echo "eco-faults: no patches in eco/faults"; exit 1; }; \
	for patch_file in $(ECO_FAULTS); do \
	  fault=$$(basename $$patch_file .patch); dir=$(ECO_OUTPUT)/faults/$$fault; total=$$((total + 1)); \
	  rm -rf $$dir; mkdir -p $$dir/$(ECO_SRC); cp -r $(ECO_SRC)/rtl $$dir/$(ECO_SRC)/; \
	  if ! patch -p1 -d $$dir --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $$patch_file \
	      > $$dir/patch.log 2>&1; then \
	    echo "$$fault: error, the patch does not apply, see $$dir/patch.log"; status=1; continue; \
	  fi; \
	  $(call eco_bench_runs,$$dir,$$dir); \
	  $(call eco_bench_judge,$$dir); \
	  if [ $$broken -gt 0 ]; then \
	    echo "$$fault: error, $$broken runs without a verdict"; cat $$dir/verdicts.txt; status=1; \
	  elif [ $$failed -gt 0 ]; then \
	    caught=$$((caught + 1)); \
	    echo "$$fault: caught by $$failed of $$((passed + failed)) runs: $$failing"; echo "  first: $$first"; \
	  else \
	    echo "$$fault: NOT caught, every run passed"; status=1; \
	  fi; \
	done; \
	echo "eco-faults: $$caught of $$total faults caught ($$(( $$(date +%s) - start )) s)"; \
	exit $$status
