# The project's own checks on the final layout, included by the top Makefile.
# None of them builds the layout: each one reads the final views as they stand and fails when one is missing.

PYTHON ?= python3
CHECKS_BUILD ?= build/checks
CHECKS_THREADS ?= 4
CHECKS_FINAL ?= $(FLOW_BUILD)/final
CHECKS_DB ?= $(CHECKS_FINAL)/vfb.odb
CHECKS_NETLIST ?= $(CHECKS_FINAL)/vfb.v
CHECKS_SPEF ?= $(CHECKS_FINAL)/vfb.spef
CHECKS_GDS ?= $(CHECKS_FINAL)/vfb.gds
CHECKS_FUNC_SDC ?= $(FUNC_SDC)
CHECKS_SHIFT_SDC ?= $(SHIFT_SDC)
CHECKS_CORNERS := slow typ fast
BENCH_TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("tb/bench.json"))["top"])')
CHECKS_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECKS_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CHECKS_STDCELL_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CHECKS_SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CHECKS_SRAM_MODELS := $(addprefix $(CHECKS_SRAM_VERILOG)/,RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  RM_IHPSG13_1P_512x32_c2_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)

CHECKS := check-scan check-xprop check-bench-four-state check-clock-slew check-port-clocks check-topmetal2 check-latency \
  check-floorplan-final check-sram-offset check-side-sign

.PHONY: own-checks $(CHECKS)

# Prints the check's one summary line with its run time, and exits with its status.
define check_result
	end=$$(date +%s); \
	echo "$(1): $$( [ $$status -eq 0 ] && echo PASS || echo FAIL ) $$summary ($$((end - start)) s)"; \
	exit $$status
endef

define need_files
	for file in $(1); do \
	  [ -f $$file ] || { status=1; summary="missing $$file"; }; \
	done
endef

# GATE-LEVEL SIMULATION
# The simulator's Verilator mode builds the netlist two-state, with cell models written from the kit's Liberty by
# Yosys. Liberty has no function for the clock gates, so their models are the project's own.
GATE_SIM ?= $(SIM_TOOL) verilate
GATE_SIM_OPTIONS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  -j $(CHECKS_THREADS)
GATE_SIM_FILES = $(CHECKS_BUILD)/gates/cells.v checks/clock_gates.v $(CHECKS_NETLIST) $(CHECKS_SRAM_MODELS)

$(CHECKS_BUILD)/gates/cells.v: $(CHECKS_LIBERTY)
	@mkdir -p $(@D)
	@yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# SCAN SHIFT
check-scan: $(CHECKS_BUILD)/gates/cells.v
	@start=$$(date +%s); status=0; summary=""; out=$(CHECKS_BUILD)/scan; mkdir -p $$out; \
	$(call need_files,$(CHECKS_NETLIST)); \
	if [ $$status -eq 0 ]; then \
	  if ! $(PYTHON) checks/scan_chains.py $(CHECKS_NETLIST) --args $$out/chains.args --report $$out/chains.rpt \
	      > $$out/chains.log 2>&1; then \
	    status=1; summary="chains: $$(tail -1 $$out/chains.rpt)"; \
	  elif ! $(GATE_SIM) $(GATE_SIM_OPTIONS) --top-module scan_tb -Mdir $$out/obj checks/scan_tb.sv \
	      $(GATE_SIM_FILES) > $$out/build.log 2>&1; then \
	    status=1; summary="the scan bench does not build, see $$out/build.log"; \
	  else \
	    $$out/obj/Vscan_tb $$(cat $$out/chains.args) > $$out/run.log 2>&1; \
	    grep -q "^SCAN PASS" $$out/run.log || status=1; \
	    summary="$$(grep -h 'scan flops on' $$out/chains.rpt), $$(grep -h 'spare flip-flops' \
	      $$out/chains.rpt), longest $$(grep -o 'length[0-9]*=[0-9]*' $$out/chains.args | cut -d= -f2 | \
	      sort -n | tail -1) cycles; $$(grep -h '^SCAN' $$out/run.log || echo 'no result, see '$$out/run.log)"; \
	  fi; \
	fi; \
	$(call check_result,check-scan)

# FOUR-STATE RUN
# The RTL and the final netlist run the same bench. The netlist takes the kit's cell models without their
# timing, and the SRAM models start with unknown contents in both runs.
check-xprop:
	@start=$$(date +%s); status=0; summary=""; out=$(CHECKS_BUILD)/xprop; mkdir -p $$out; \
	$(call need_files,$(CHECKS_NETLIST)); \
	printf '%s\n' $(CHECKS_SRAM_MODELS) checks/clock_gates.v $(CHECKS_RTL) checks/xprop_tb.sv > $$out/rtl.f; \
	printf '%s\n' $(CHECKS_STDCELL_VERILOG)/sg13g2_udp.v $(CHECKS_STDCELL_VERILOG)/sg13g2_stdcell.v \
	  $(CHECKS_SRAM_MODELS) $(CHECKS_NETLIST) checks/xprop_tb.sv > $$out/netlist.f; \
	for view in rtl netlist; do \
	  [ -f $(CHECKS_NETLIST) ] || [ $$view = rtl ] || continue; \
	  $(SIM_RUN) -DFUNCTIONAL -nospecify -f $$out/$$view.f --top xprop_tb --seed 1 --threads $(CHECKS_THREADS) \
	    > $$out/$$view.log 2>&1 || status=1; \
	  grep -q "^XPROP PASS" $$out/$$view.log || status=1; \
	  summary="$$summary$$view: $$(grep -h '^XPROP' $$out/$$view.log || echo 'no result')"; \
	  unknown="$$(grep -h ' unknown in ' $$out/$$view.log | cut -d' ' -f1 | tr '\n' ' ')"; \
	  summary="$$summary$${unknown:+ ($${unknown% })}; "; \
	done; \
	summary="$${summary%; }"; \
	$(call check_result,check-xprop)

# THE BENCH IN FOUR STATES
# Every run of the bench, on the RTL and on the final netlist, four at a time, with clk at the layout's grade. The
# sign-off runs the bench two-state, where an unknown is never seen, and at the period of design.json.
# In the netlist runs a register check is bound into the top level. checks/netlist_registers.py finds every
# flip-flop and clock gate of the netlist and writes the check, which reads each register at every falling edge of
# its clock from the end of its domain's reset. A register that the specification's table of registers without a
# defined value lists is read from its first known value on. A netlist run passes only with the check's result line
# and no unknown register.
BENCH_PERIOD ?= $(CLK_PERIOD)
REGISTER_UNDEFINED ?= doc/specification.rst
BENCH_RUNS = $(shell $(PYTHON) -c 'import json; print(" ".join(a.replace(" ", ":") for a in json.load(open("tb/bench.json"))["plusargs"]))')
BENCH_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("tb/bench.json"))["files"]))')
# A patched bench of a change replaces the files, and reads its golden cases from the folder that BENCH_CASES
# names.
BENCH_SOURCES ?= $(BENCH_FILES)
BENCH_CASES ?=

check-bench-four-state:
	@start=$$(date +%s); status=0; summary=""; out=$(CHECKS_BUILD)/bench_four_state; mkdir -p $$out; rm -f $$out/*.log; \
	$(call need_files,$(CHECKS_NETLIST) $(REGISTER_UNDEFINED)); \
	views="rtl"; \
	rm -f $$out/register_check.sv $$out/registers.tsv $$out/unknown.rpt; \
	if [ $$status -eq 0 ]; then \
	  if $(PYTHON) checks/netlist_registers.py $(CHECKS_NETLIST) --liberty $(CHECKS_LIBERTY) \
	      --undefined $(REGISTER_UNDEFINED) --checker $$out/register_check.sv --table $$out/registers.tsv \
	      > $$out/registers.rpt 2>&1; then \
	    views="rtl netlist"; \
	  else \
	    status=1; summary="register query: $$(tail -n 1 $$out/registers.rpt), see $$out/registers.rpt; "; \
	  fi; \
	fi; \
	cases=""; \
	if [ -n "$(BENCH_CASES)" ]; then \
	  cases=$$out/cases.sv; echo '`define VFB_TB_CASES "$(BENCH_CASES)"' > $$cases; \
	fi; \
	printf '%s\n' $(CHECKS_SRAM_MODELS) checks/clock_gates.v $(CHECKS_RTL) $$cases $(BENCH_SOURCES) > $$out/rtl.f; \
	printf '%s\n' $(CHECKS_STDCELL_VERILOG)/sg13g2_udp.v $(CHECKS_STDCELL_VERILOG)/sg13g2_stdcell.v \
	  $(CHECKS_SRAM_MODELS) $(CHECKS_NETLIST) $$out/register_check.sv $$cases $(BENCH_SOURCES) > $$out/netlist.f; \
	index=0; for run in $(BENCH_RUNS); do \
	  index=$$((index + 1)); \
	  for view in $$views; do echo "$$view $$index $$run"; done; \
	done > $$out/runs.txt; \
	while read -r view index run; do \
	  echo "$(SIM_RUN) -DFUNCTIONAL -nospecify -f $$out/$$view.f --top $(BENCH_TOP) --timescale 1ns/1ps --seed 1 \
	    --threads 2 $${run//:/ } +period_ns=$(BENCH_PERIOD) > $$out/$$view.$$index.log 2>&1"; \
	done < $$out/runs.txt | xargs -P 4 -I{} bash -c '{}' || true; \
	for view in $$views; do \
	  total=0; passed=0; failing=""; \
	  while read -r run_view index run; do \
	    [ $$run_view = $$view ] || continue; total=$$((total + 1)); log=$$out/$$view.$$index.log; \
	    if [ "$$(grep -v '^REGISTERS ' $$log 2>/dev/null | tail -n 1)" = "BENCH PASS" ] && ! grep -q "ERROR" $$log && \
	       { [ $$view = rtl ] || grep -q '^REGISTERS .*(0 never loaded).*, 0 unknown$$' $$log; }; then \
	      passed=$$((passed + 1)); \
	    else status=1; failing="$$failing $${run//:/ }"; fi; \
	  done < $$out/runs.txt; \
	  summary="$$summary$$view: $$passed of $$total runs passed$${failing:+ (failed:$$failing)}; "; \
	done; \
	if [ -f $$out/registers.tsv ]; then \
	  while read -r run_view index run; do \
	    [ $$run_view = netlist ] && sed -n "s/^UNKNOWN /$${run//:/ }: /p" $$out/netlist.$$index.log; \
	  done < $$out/runs.txt > $$out/unknown.rpt; \
	  unknown=$$(cut -d: -f2 $$out/unknown.rpt | sort -u | wc -l); \
	  summary="$$summary$$(grep -h -m1 '^checked ' $$out/registers.rpt), $$unknown registers unknown"; \
	  summary="$$summary in the netlist runs$$( [ $$unknown -eq 0 ] || echo ", see $$out/unknown.rpt"); "; \
	fi; \
	[ -n "$(BENCH_RUNS)" ] || { status=1; summary="no runs in tb/bench.json; "; }; \
	summary="$${summary%; } at $(BENCH_PERIOD) ns"; \
	$(call check_result,check-bench-four-state)

# SIGN OF C BETWEEN SWEEPS
# Every run of the bench on the RTL, four at a time, with a monitor and the release check bound into each window
# bank. The side role changes line when c changes sign between consecutive sweeps, so every bank must see a change
# in some run, and a change from c <= 0 to c > 0 among them, the case in which a release taken over both roles
# would fall. Every bank must also see a flush exactly one and exactly two cycles after a side fetch, and in every
# run of a test in SIDE_SIGN_CHANGE_TESTS each bank must see a sign change. Each run must exit 0 with the bench's
# pass line and no error, and print one monitor line and one release check line for each bank.
SIDE_SIGN_MONITOR ?= checks/side_sign_monitor.sv
RELEASE_CHECK ?= checks/release_check.sv
SIDE_SIGN_BINDS = $(SIDE_SIGN_MONITOR) $(RELEASE_CHECK)
SIDE_SIGN_BANKS := 8
SIDE_SIGN_CHANGE_TESTS ?= reset_both framing ring
SIDE_SIGN_TIMEOUT ?= 300
SIDE_SIGN_FIELDS := loads sign_changes to_positive side_armed_positive side_armed_other side_armed_changes \
  flush_after_side_fetch_1 flush_after_side_fetch_2
RELEASE_CHECK_FIELDS := release_covers_reads loader_copy_covers_reads

# Prints "name count" for every assertion that failed in the logs $(1). The release check reports only its first
# failures, so its counts come from its own lines.
define assertion_counts
	{ cat $(1) 2>/dev/null | grep -h 'Scope: ' | grep -v '\.u_release_check\.' | \
	    sed 's/.*Scope: *//; s/[[:space:]].*//; s/.*\.//; s/$$/ 1/'; \
	  cat $(1) 2>/dev/null | awk '/^RELEASE_CHECK / {for (i = 3; i < NF; i += 2) print $$i, $$(i + 1)}'; } | \
	  awk '{count[$$1] += $$2} END {for (name in count) if (count[name] > 0) print name, count[name]}' | sort
endef

# Appends "run bank value.." to the report $(2) for the lines of prefix $(1) in the log $$log, one field of
# $(3) a column. Fails on a line without one of them.
define bank_lines
	grep "^$(1) " $$log 2>/dev/null | awk -v run=$$name -v fields="$(3)" \
	  'BEGIN {count = split(fields, names, " ")} {delete value; for (i = 3; i < NF; i += 2) value[$$i] = $$(i + 1); \
	  bank = $$2; sub(/\.u_[a-z_]*$$/, "", bank); line = run " " bank; \
	  for (i = 1; i <= count; i++) {if (!(names[i] in value) || value[names[i]] !~ /^[0-9]+$$/) {bad = 1; next} \
	  line = line " " value[names[i]]} print line} END {exit bad}' >> $(2)
endef

.PHONY: check-side-sign

check-side-sign:
	@start=$$(date +%s); status=0; summary=""; out=$(CHECKS_BUILD)/side_sign; mkdir -p $$out; \
	rm -f $$out/*.log $$out/*.status $$out/*.rpt; \
	$(call need_files,$(SIDE_SIGN_BINDS)); \
	if [ $$status -eq 0 ]; then \
	  printf '%s\n' $(CHECKS_SRAM_MODELS) checks/clock_gates.v $(CHECKS_RTL) $(SIDE_SIGN_BINDS) $(BENCH_FILES) \
	    > $$out/rtl.f; \
	  index=0; for run in $(BENCH_RUNS); do index=$$((index + 1)); echo "$$index $$run"; done > $$out/runs.txt; \
	  while read -r index run; do \
	    echo "timeout $(SIDE_SIGN_TIMEOUT) $(SIM_RUN) -DFUNCTIONAL -nospecify -f $$out/rtl.f --top $(BENCH_TOP) \
	      --timescale 1ns/1ps --seed 1 --threads 1 --build-threads 1 $${run//:/ } > $$out/run$$index.log 2>&1; \
	      echo \$$? > $$out/run$$index.status"; \
	  done < $$out/runs.txt | xargs -P 4 -I{} bash -c '{}' || true; \
	  total=0; passed=0; failing=""; incomplete=""; unparsed=""; fired=""; unchanged=""; \
	  echo "run bank $(SIDE_SIGN_FIELDS)" > $$out/side_sign.rpt; \
	  echo "run bank $(RELEASE_CHECK_FIELDS)" > $$out/release_check.rpt; \
	  echo "run assertion failures" > $$out/assertions.rpt; \
	  while read -r index run; do \
	    log=$$out/run$$index.log; name=$$(echo "$$run" | tr -d + | tr : ,); total=$$((total + 1)); \
	    code=$$(cat $$out/run$$index.status 2>/dev/null); \
	    if [ "$$code" = 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|ERROR' $$log; then \
	      passed=$$((passed + 1)); \
	    else status=1; failing="$$failing $$name (exit $${code:-none})"; fi; \
	    counts="$$($(call assertion_counts,$$log))"; \
	    [ -z "$$counts" ] || { echo "$$counts" | sed "s/^/$$name /" >> $$out/assertions.rpt; \
	      fired="$$fired $$name ($$(echo "$$counts" | tr '\n' ',' | sed 's/,$$//; s/,/, /g'))"; }; \
	    for prefix in SIDE_SIGN RELEASE_CHECK; do \
	      banks=$$(grep "^$$prefix " $$log 2>/dev/null | awk '{print $$2}' | sort -u | wc -l); \
	      [ $$banks -eq $(SIDE_SIGN_BANKS) ] || { status=1; incomplete="$$incomplete $$name ($$prefix, $$banks banks)"; }; \
	    done; \
	    $(call bank_lines,SIDE_SIGN,$$out/side_sign.rpt,$(SIDE_SIGN_FIELDS)) || \
	      { status=1; unparsed="$$unparsed $$name"; }; \
	    $(call bank_lines,RELEASE_CHECK,$$out/release_check.rpt,$(RELEASE_CHECK_FIELDS)) || \
	      { status=1; unparsed="$$unparsed $$name"; }; \
	    tests=" $$(echo "$$run" | tr ':' '\n' | sed -n 's/^+test=//p' | tr ',' ' ') "; \
	    for test in $(SIDE_SIGN_CHANGE_TESTS); do \
	      case "$$tests" in *" $$test "*) ;; *) continue;; esac; \
	      still=$$(awk -v run=$$name '$$1 == run && $$4 == 0 {bank = $$2; gsub(/.*\[|\].*/, "", bank); \
	        printf "%s%s", sep, bank; sep = " "}' $$out/side_sign.rpt); \
	      [ -z "$$still" ] || { status=1; unchanged="$$unchanged $$name (banks $$still)"; }; \
	      break; \
	    done; \
	  done < $$out/runs.txt; \
	  banks="$$(sed 1d $$out/side_sign.rpt | awk '{changes[$$2] += $$4; rises[$$2] += $$5} \
	    END {for (bank in changes) {total++; if (changes[bank] > 0 && rises[bank] > 0) seen++; \
	    else missing = missing " " bank; if (fewest == "" || changes[bank] < fewest) {fewest = changes[bank]; at = bank}} \
	    printf "%d of %d banks see c change sign both ways, fewest changes %d (%s)%s", seen, total, fewest, at, \
	    missing == "" ? "" : ", not in" missing}')"; \
	  echo "$$banks" | grep -q "^$(SIDE_SIGN_BANKS) of $(SIDE_SIGN_BANKS) banks" || status=1; \
	  flushes="$$(sed 1d $$out/side_sign.rpt | awk '{bank = $$2; gsub(/.*\[|\].*/, "", bank); \
	    one[bank] += $$9; two[bank] += $$10} END {for (bank in one) {total++; \
	    if (one[bank] > 0 && two[bank] > 0) seen++; else missing = missing " " bank; ones += one[bank]; twos += two[bank]} \
	    printf "%d of %d banks see a flush 1 and 2 cycles after a side fetch (%d and %d in all)%s", seen, total, \
	    ones, twos, missing == "" ? "" : ", not in" missing}')"; \
	  echo "$$flushes" | grep -q "^$(SIDE_SIGN_BANKS) of $(SIDE_SIGN_BANKS) banks" || status=1; \
	  summary="$$banks; $$flushes; $$passed of $$total runs passed$${failing:+ (failed:$$failing)}"; \
	  summary="$$summary$${fired:+; assertions failed in$$fired}"; \
	  summary="$$summary$${unchanged:+; no sign change in$$unchanged}"; \
	  summary="$$summary$${incomplete:+; lines missing in$$incomplete}"; \
	  summary="$$summary$${unparsed:+; lines not parsed in$$unparsed}"; \
	  [ $$total -gt 0 ] || { status=1; summary="no runs in tb/bench.json"; }; \
	fi; \
	$(call check_result,check-side-sign)

# PLANTED GATE FAULTS
# Each patch in tests/gate_faults takes one term out of a clock gate enable, or plants a fault in a bank's release
# report or queues, in its own copy of the RTL, and every bench run then runs on that copy with the side sign
# monitor and the release check bound in, judged as in check-side-sign. A fault is caught when a run fails, by the
# bench or by an assertion. A patch that does not apply and a run that ends without the bench's verdict (a crash or
# a time-out) are errors and fail the target. So does a baseline run on the unpatched copy, which must pass first.
GATE_FAULTS_BUILD ?= build/gate_faults
GATE_FAULTS_RTL ?= rtl
GATE_FAULTS_PATCHES ?= $(sort $(wildcard tests/gate_faults/*.patch))
GATE_FAULTS_CPUS ?= 7,8 9,10 11,12 13,14
GATE_FAULTS_SIM_THREADS ?= 2
GATE_FAULTS_TIMEOUT ?= 300

.PHONY: gate-faults

# Runs every job of $(1), one "folder index plusargs" a line, each pinned to one CPU set of GATE_FAULTS_CPUS.
define gate_fault_runs
	xargs -r -P $(words $(GATE_FAULTS_CPUS)) -L 1 --process-slot-var=slot bash -c 'cpus=($(GATE_FAULTS_CPUS)); \
	  timeout $(GATE_FAULTS_TIMEOUT) taskset -c $${cpus[$$slot]} $(SIM_RUN) -DFUNCTIONAL -nospecify -f $$0/files.f \
	    --top $(BENCH_TOP) --timescale 1ns/1ps --seed 1 --threads $(GATE_FAULTS_SIM_THREADS) \
	    --build-threads $(GATE_FAULTS_SIM_THREADS) $${2//:/ } > $$0/run$$1.log 2>&1; \
	  echo $$? > $$0/run$$1.status' < $(1)
endef

# Judges the runs in the folder $dir and writes its runs.rpt. A run without the bench's verdict line, killed or
# timed out, is an error. A failing run whose verdict is BENCH PASS failed on an assertion of the RTL or of the
# bound checks alone, which the netlist does not have.
define gate_fault_judge
	passed=0; failed=0; bench_failed=0; errors=0; failing=""; broken=""; first=""; \
	printf 'run\texit\tverdict\tassertion failures\n' > $$dir/runs.rpt; \
	while read -r index run; do \
	  log=$$dir/run$$index.log; code=$$(cat $$dir/run$$index.status 2>/dev/null); \
	  counts="$$($(call assertion_counts,$$log) | tr '\n' ',' | sed 's/,$$//; s/,/, /g')"; \
	  printf '%s\t%s\t%s\t%s\n' "$${run//:/ }" "$${code:-none}" \
	    "$$(grep -h -m1 '^BENCH \(PASS\|FAIL\)' $$log 2>/dev/null)" "$$counts" >> $$dir/runs.rpt; \
	  if [ -z "$$code" ] || [ $$code -eq 124 ] || [ $$code -gt 128 ] || \
	     ! grep -q '^BENCH \(PASS\|FAIL\)' $$log; then \
	    errors=$$((errors + 1)); broken="$$broken; $${run//:/ } (exit $${code:-none})"; \
	  elif [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|ERROR' $$log; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); failing="$$failing; $${run//:/ }$${counts:+ ($$counts)}"; \
	    grep -q '^BENCH FAIL' $$log && bench_failed=$$((bench_failed + 1)); \
	    [ -n "$$first" ] || first="$${run//:/ }: $$(awk '/ERROR/ && line == "" {line = $$0; getline scope; \
	      if (scope ~ /^ *Time:/) {sub(/^ */, "", scope); line = line ", " scope}} {last = $$0} \
	      END {print (line != "" ? line : last)}' $$log)"; \
	  fi; \
	done < $(GATE_FAULTS_BUILD)/runs.txt; \
	failing="$${failing#; }"; broken="$${broken#; }"
endef

gate-faults:
	@out=$(GATE_FAULTS_BUILD); status=0; rm -rf $$out; mkdir -p $$out; \
	for file in $(SIDE_SIGN_BINDS); do [ -f $$file ] || { echo "gate-faults: missing $$file"; exit 1; }; done; \
	index=0; for run in $(BENCH_RUNS); do index=$$((index + 1)); echo "$$index $$run"; done > $$out/runs.txt; \
	total=$$(wc -l < $$out/runs.txt); \
	[ $$total -gt 0 ] || { echo "gate-faults: no runs in tb/bench.json"; exit 1; }; \
	dir=$$out/baseline; mkdir -p $$dir/rtl; cp -r $(GATE_FAULTS_RTL)/. $$dir/rtl/; \
	printf '%s\n' $(CHECKS_SRAM_MODELS) checks/clock_gates.v $(addprefix $$dir/,$(CHECKS_RTL)) $(SIDE_SIGN_BINDS) \
	  $(BENCH_FILES) > $$dir/files.f; \
	sed "s|^|$$dir |" $$out/runs.txt > $$out/baseline.jobs; \
	$(call gate_fault_runs,$$out/baseline.jobs); \
	$(call gate_fault_judge); \
	if [ $$passed -ne $$total ]; then \
	  echo "baseline: $$passed of $$total runs passed$${failing:+, failed: $$failing}$${broken:+, no verdict: $$broken}"; \
	  echo "$${first:+first error in $$first}"; \
	  echo "gate-faults: the baseline fails, so no fault was run"; \
	  exit 1; \
	fi; \
	echo "baseline: $$total of $$total runs passed"; \
	patches="$(GATE_FAULTS_PATCHES)"; \
	[ -n "$$patches" ] || { echo "gate-faults: no patches in tests/gate_faults"; exit 1; }; \
	for patch_file in $$patches; do \
	  fault=$$(basename $$patch_file .patch); dir=$$out/$$fault; \
	  mkdir -p $$dir/rtl; cp -r $(GATE_FAULTS_RTL)/. $$dir/rtl/; \
	  if patch -p1 -d $$dir --batch --forward --fuzz=0 < $$patch_file > $$dir/patch.log 2>&1; then \
	    printf '%s\n' $(CHECKS_SRAM_MODELS) checks/clock_gates.v $(addprefix $$dir/,$(CHECKS_RTL)) \
	      $(SIDE_SIGN_BINDS) $(BENCH_FILES) > $$dir/files.f; \
	    sed "s|^|$$dir |" $$out/runs.txt; \
	  else \
	    touch $$dir/not_applied; \
	  fi; \
	done > $$out/faults.jobs; \
	$(call gate_fault_runs,$$out/faults.jobs); \
	caught=0; missed=0; errored=0; \
	echo "fault,runs failed,failing runs,caught,runs failed by the bench,first error" > $$out/summary.csv; \
	for patch_file in $$patches; do \
	  fault=$$(basename $$patch_file .patch); dir=$$out/$$fault; \
	  if [ -f $$dir/not_applied ]; then \
	    failed=0; bench_failed=0; failing=""; first="the patch does not apply"; result=error; \
	    line="error, the patch does not apply, see $$dir/patch.log"; \
	  else \
	    $(call gate_fault_judge); \
	    if [ $$errors -gt 0 ]; then \
	      result=error; line="error, $$errors runs without a verdict: $$broken"; \
	    elif [ $$failed -gt 0 ]; then \
	      result=yes; line="caught, $$failed of $$total runs failed$$( [ $$bench_failed -gt 0 ] || \
	        echo " on assertions alone"): $$failing"; \
	    else \
	      result=no; line="not caught, $$total of $$total runs passed"; \
	    fi; \
	  fi; \
	  case $$result in \
	    yes) caught=$$((caught + 1));; \
	    no) missed=$$((missed + 1));; \
	    *) errored=$$((errored + 1)); status=1;; \
	  esac; \
	  echo "$$fault: $$line"; \
	  echo "$$fault,$$failed,\"$$failing\",$$result,$$bench_failed,\"$${first//\"/\"\"}\"" >> $$out/summary.csv; \
	done; \
	echo "gate-faults: $$caught caught, $$missed not caught$$( [ $$errored -eq 0 ] || echo ", $$errored with errors")"; \
	exit $$status

# CLOCK TREE SLEW AND PORT REGISTER CLOCKS
# One session for each mode and corner, each with one corner's Liberty loaded. Each report ends in figure lines,
# of which the worst is summarized.
check-clock-slew check-port-clocks check-floorplan-final spare-probes: LAYOUT_THREADS = $(CHECKS_THREADS)

check-clock-slew check-port-clocks:
	@start=$$(date +%s); status=0; summary=""; script=$(subst -,_,$(subst check-,,$@)); out=$(CHECKS_BUILD)/$$script; \
	mkdir -p $$out; rm -f $$out/*.rpt; \
	$(call need_files,$(CHECKS_DB) $(CHECKS_SPEF)); \
	if [ $$status -eq 0 ]; then \
	  for mode in func shift; do \
	    sdc=$$([ $$mode = func ] && echo $(CHECKS_FUNC_SDC) || echo $(CHECKS_SHIFT_SDC)); \
	    for corner in $(CHECKS_CORNERS); do \
	      CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_DB=$(CHECKS_DB) CHECK_SDC=$$sdc CHECK_SPEF=$(CHECKS_SPEF) \
	        CHECK_OUT=$$out $(LAYOUT_RUN) checks/$$script.tcl > $$out/$${mode}_$$corner.log 2>&1 \
	        || { status=1; summary="$$summary$$mode $$corner failed, "; }; \
	    done; \
	  done; \
	  figures=$$(cat $$out/*.rpt 2>/dev/null | grep '^figure'); \
	  if [ $@ = check-clock-slew ]; then \
	    summary="$$summary$$(echo "$$figures" | awk '$$2 == "sram" && $$3 > worst {worst = $$3; where = $$4 " " $$5 " " $$6} \
	      $$2 == "tree" && $$3 > tree {tree = $$3; at = $$5 " " $$6} $$2 == "limit" && $$3 != "none" {limits++} \
	      END {printf "SRAM clock pins worst %.3f ns (at most 0.2) at %s, clock tree worst %.3f ns (%s), %s", \
	      worst, where, tree, at, limits ? "the SDC clock path limit applied" : "no -clock_path limit in the SDC"}')"; \
	  else \
	    summary="$$summary$$(echo "$$figures" | awk '{ratio = $$3 / $$4; if (ratio >= worst) {worst = ratio; \
	      line = sprintf("%s %s %s skew %.3f ns of %.3f at %s, %d registers, insertion %.3f ns", $$5, $$6, $$7, \
	      $$3, $$4, $$10, $$8, $$9)}} END {print "worst " line}')"; \
	  fi; \
	fi; \
	$(call check_result,$@)

# SRAM CLOCK OFFSET
# The offset SRAMs' clock edge against the registers that they talk to, on the final layout and on the database
# after the tree, whose parasitics are the placement estimate. The sessions of the modes and corners run side by
# side with one thread each, and each loads one corner's Liberty.
SRAM_OFFSET_CTS_DB ?= $(FLOW_BUILD)/cts/vfb.odb

.PHONY: sram-offset-cts

check-sram-offset sram-offset-cts: LAYOUT_THREADS = 1

# $(1) database, $(2) its parasitics or nothing for the estimate, $(3) output folder, $(4) target
define sram_offset
	@start=$$(date +%s); status=0; summary=""; out=$(3); mkdir -p $$out; rm -f $$out/*.rpt $$out/*.log; \
	$(call need_files,$(1) $(2)); \
	if [ $$status -eq 0 ]; then \
	  for mode in func shift; do \
	    sdc=$$([ $$mode = func ] && echo $(CHECKS_FUNC_SDC) || echo $(CHECKS_SHIFT_SDC)); \
	    for corner in $(CHECKS_CORNERS); do \
	      echo "CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_DB=$(1) CHECK_SDC=$$sdc $(if $(2),CHECK_SPEF=$(2)) \
	        CHECK_OUT=$$out $(LAYOUT_RUN) checks/sram_offset.tcl > $$out/$${mode}_$$corner.log 2>&1"; \
	    done; \
	  done | xargs -P $(CHECKS_THREADS) -I{} bash -c '{}' || { status=1; summary="a session failed, see $$out; "; }; \
	  $(PYTHON) checks/sram_offset.py $$out --modes func shift --corners $(CHECKS_CORNERS) \
	    --source "$(1) at $$CLK_PERIOD ns" --report $$out/sram_offset.rpt > $$out/judge.log 2>&1 || status=1; \
	  verdict="$$(tail -n 1 $$out/judge.log)"; verdict="$${verdict#PASS }"; \
	  summary="$$summary$${verdict#FAIL }"; \
	fi; \
	$(call check_result,$(4))
endef

check-sram-offset:
	$(call sram_offset,$(CHECKS_DB),$(CHECKS_SPEF),$(CHECKS_BUILD)/sram_offset,check-sram-offset)

sram-offset-cts:
	$(call sram_offset,$(SRAM_OFFSET_CTS_DB),,$(CHECKS_BUILD)/sram_offset_cts,sram-offset-cts)

# TOPMETAL2 SPACING
check-topmetal2:
	@start=$$(date +%s); status=0; summary=""; out=$(CHECKS_BUILD)/topmetal2; mkdir -p $$out; \
	$(call need_files,$(CHECKS_GDS)); \
	if [ $$status -eq 0 ]; then \
	  $(PYTHON_EXE) checks/topmetal2.py $(CHECKS_GDS) --report $$out/topmetal2.rpt > $$out/run.log 2>&1 || status=1; \
	  shapes="$$(head -1 $$out/topmetal2.rpt 2>/dev/null | cut -d, -f1 | cut -d' ' -f2-)"; \
	  violations="$$(sed -n 3p $$out/topmetal2.rpt 2>/dev/null | cut -d'(' -f1 | sed 's/ *$$//')"; \
	  summary="$$shapes, $$violations"; \
	  [ -s $$out/topmetal2.rpt ] || summary="no result, see $$out/run.log"; \
	fi; \
	$(call check_result,check-topmetal2)

# LATENCY ON THE FINAL NETLIST
check-latency: $(CHECKS_BUILD)/gates/cells.v
	@start=$$(date +%s); status=0; summary=""; out=$(CHECKS_BUILD)/latency; mkdir -p $$out; \
	$(call need_files,$(CHECKS_NETLIST)); \
	if [ $$status -eq 0 ]; then \
	  if ! $(GATE_SIM) $(GATE_SIM_OPTIONS) $(if $(BENCH_CASES),'-DVFB_TB_CASES="$(BENCH_CASES)"') \
	      --top-module $(BENCH_TOP) -Mdir $$out/obj $(BENCH_SOURCES) \
	      $(GATE_SIM_FILES) > $$out/build.log 2>&1; then \
	    status=1; summary="the bench does not build, see $$out/build.log"; \
	  else \
	    $$out/obj/Vvfb_tb +test=workload +period_ns=8 > $$out/run.log 2>&1; \
	    summary="$$($(PYTHON) checks/latency.py $$out/run.log)" || status=1; \
	    summary="$${summary#PASS }"; summary="$${summary#FAIL }"; \
	  fi; \
	fi; \
	$(call check_result,check-latency)

# FLOORPLAN CHECK ON THE FINAL DATABASE
check-floorplan-final:
	@start=$$(date +%s); status=0; summary=""; out=$(CHECKS_BUILD)/floorplan_final; mkdir -p $$out; \
	$(call need_files,$(CHECKS_DB)); \
	if [ $$status -eq 0 ]; then \
	  FLOW_THREADS=$(CHECKS_THREADS) FLOW_CHECK_DB=$(CHECKS_DB) FLOW_SDC=$(FUNC_SDC) \
	    $(LAYOUT_RUN) flow/check_floorplan.tcl > $$out/run.log 2>&1 || status=1; \
	  summary="$$(grep -c '^pass' $$out/run.log) passed, $$(grep -c '^FAIL' $$out/run.log) failed"; \
	  grep -q ' failed$$' $$out/run.log || summary="$$summary, stopped: $$(grep -h -m1 '^Error' $$out/run.log | cut -c1-90)"; \
	  failing="$$(grep -h '^FAIL' $$out/run.log | sed 's/^FAIL  //' | head -3 | tr '\n' ';' | sed 's/;/; /g')"; \
	  summary="$$summary$${failing:+; first: $${failing%; }}"; \
	fi; \
	$(call check_result,check-floorplan-final)

# SPARE FLIP-FLOP PROBES
# flow/spare_probe.tcl makes three layouts from the final database, and the scan and floorplan checks run on each.
# Both checks must fail on a scan flop that is no spare and is on no chain, and must pass on two unstitched spares
# and on a spare stitched into the longest chain and marked as an ECO marks it. Each probe also names a line that
# the scan report and one that the floorplan check must print, so that a check failing for another reason is
# not taken for the expected result.
SPARE_PROBES_BUILD ?= $(CHECKS_BUILD)/spare_probes
SPARE_PROBES_DB ?= $(CHECKS_DB)

.PHONY: spare-probes

# $(1) probe, $(2) settings of the probe script, $(3) expected result of both checks, $(4) and $(5) patterns for
# the scan report and the floorplan check's output
define spare_probe
	dir=$(SPARE_PROBES_BUILD)/$(1); mkdir -p $$dir; \
	if env PROBE_DB=$(SPARE_PROBES_DB) PROBE_OUT=$$dir FLOW_THREADS=$(CHECKS_THREADS) $(2) $(LAYOUT_RUN) \
	    flow/spare_probe.tcl > $$dir/probe.log 2>&1; then \
	  for check in check-scan check-floorplan-final; do \
	    $(MAKE) --no-print-directory $$check CHECKS_BUILD=$$dir CHECKS_NETLIST=$$dir/vfb.v CHECKS_DB=$$dir/vfb.odb \
	      > $$dir/$$check.log 2>&1 && result=PASS || result=FAIL; \
	    [ $$result = $(3) ] || status=1; \
	    echo "$(1): $$check $$result, expected $(3): $$(grep -h "^$$check:" $$dir/$$check.log | cut -d' ' -f3-)"; \
	  done; \
	  grep -q "$(strip $(4))" $$dir/scan/chains.rpt 2>/dev/null || \
	    { status=1; echo "$(1): no line '$(strip $(4))' in the scan report"; }; \
	  grep -q "$(strip $(5))" $$dir/floorplan_final/run.log 2>/dev/null || \
	    { status=1; echo "$(1): no line '$(strip $(5))' from the floorplan check"; }; \
	else \
	  status=1; echo "$(1): no probe layout, see $$dir/probe.log"; \
	fi
endef

spare-probes:
	@start=$$(date +%s); status=0; summary=""; rm -rf $(SPARE_PROBES_BUILD); \
	$(call need_files,$(SPARE_PROBES_DB)); \
	if [ $$status -eq 0 ]; then \
	  $(call spare_probe,unstitched,PROBE_UNSTITCHED=probe_unstitched,FAIL,^1 of [0-9]* scan flops are on no chain,\
	    ^FAIL .* of [0-9]* scan flops on a chain); \
	  $(call spare_probe,spares,PROBE_UNSTITCHED='spare_g900_dff spare_g901_dff',PASS,spare flip-flops left out,\
	    ^pass .* of [0-9]* scan flops on a chain); \
	  $(call spare_probe,stitched,PROBE_STITCHED='spare_g902_dff probe_eco_register',PASS,scan flops on 8 chains,\
	    ^pass .*clk chains balanced .* and 1 stitched spares); \
	  summary="$$( [ $$status -eq 0 ] && echo "every probe as expected" || echo "a probe not as expected")"; \
	fi; \
	$(call check_result,spare-probes)

# ALL CHECKS
# Every check runs even when an earlier one fails.
own-checks:
	@passed=0; failed=0; \
	for check in $(CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
