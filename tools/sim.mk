# TESTBENCH IN THE SIMULATOR
# The sign-off command runs the same testbench in its own simulator. Here every run of the
# grade's design file runs four-state, and passes only on exit 0 with its BENCH PASS line.
BENCH_DIR ?= build/bench
BENCH_DESIGN ?= design.json
BENCH_SOURCES ?= $(BENCH_DIR)/sources.f
BENCH_THREADS ?= 2
BENCH_TIMEOUT ?= 300
BENCH_MODELS = tb/models/fakeram7_128x64.sv tb/models/ICGx1_ASAP7_75t_R.sv
BENCH_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["files"]))' 2>/dev/null)

$(BENCH_DIR)/sources.f: $(BENCH_DESIGN)
	mkdir -p $(@D)
	$(PYTHON) -c 'import json; d = json.load(open("$(BENCH_DESIGN)")); print("\n".join(d["files"] + "$(BENCH_MODELS)".split() + d["bench"]["files"]))' > $@

bench: $(BENCH_SOURCES) $(RTL_FILES) $(BENCH_FILES) $(BENCH_MODELS)
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))' > $(BENCH_DIR)/runs.txt
	test -s $(BENCH_DIR)/runs.txt
	@failed=0; \
	while read -r arguments; do \
	  log=$(BENCH_DIR)/$$(echo "$$arguments" | tr -c 'a-z0-9\n' '_').log; \
	  timeout $(BENCH_TIMEOUT) poppy sim --timescale 1ns/1ps --threads $(BENCH_THREADS) -f $(BENCH_SOURCES) \
	    --top kohala_ob_tb $$arguments > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log; then echo "pass $$arguments"; \
	  else echo "FAIL $$arguments (exit $$status, $$log)"; failed=1; fi; \
	done < $(BENCH_DIR)/runs.txt; \
	test $$failed -eq 0

# The broken copy keeps a report offered through a core reset, and the core_reset run must
# then fail on it.
BENCH_BROKEN = $(BENCH_DIR)/broken

bench-fault: $(BENCH_SOURCES)
	rm -rf $(BENCH_BROKEN)
	mkdir -p $(BENCH_BROKEN)
	sed 's/valid_q <= 1.b0;/valid_q <= valid_q;/' rtl/ob_report_queue.sv > $(BENCH_BROKEN)/ob_report_queue.sv
	! cmp -s rtl/ob_report_queue.sv $(BENCH_BROKEN)/ob_report_queue.sv
	sed 's#^rtl/ob_report_queue.sv$$#$(BENCH_BROKEN)/ob_report_queue.sv#' $(BENCH_SOURCES) > $(BENCH_BROKEN)/sources.f
	grep -q '^$(BENCH_BROKEN)/ob_report_queue.sv$$' $(BENCH_BROKEN)/sources.f
	timeout $(BENCH_TIMEOUT) poppy sim --timescale 1ns/1ps --threads $(BENCH_THREADS) -f $(BENCH_BROKEN)/sources.f \
	  --top kohala_ob_tb +test=core_reset > $(BENCH_BROKEN)/core_reset.log 2>&1; status=$$?; \
	  tail -2 $(BENCH_BROKEN)/core_reset.log; \
	  test $$status -eq 1 && grep -q '^BENCH FAIL' $(BENCH_BROKEN)/core_reset.log

# RING STEP TRACES
# The two cases whose waits stand for ring time run at the shortest and the longest clk period of
# the grades, four-state, with tests/trace/ring_trace.sv as a second top beside the unchanged
# testbench. scripts/ring_waits.py pairs the traced ring accesses with the stimulus and judges
# the times; each run's table is left in RING_TRACE_DIR. The bad cases put the 5,600-cycle waits
# of release 1.1 back into a copy of core_reset, whose run still passes at 1.0 ns while its
# commit no longer lands in the sweep, and run core_reset at 0.9 ns, where its 64-cycle resets
# are shorter than three ring_clk periods.
RING_TRACE_DIR ?= build/ring_trace
RING_TRACE_CASES ?= core_reset ring_update
RING_TRACE_PERIODS ?= 1.0 1.111
RING_TRACE_TOP = tests/trace/ring_trace.sv

define ring_trace_run
timeout $(BENCH_TIMEOUT) poppy sim --timescale 1ns/1ps --threads $(BENCH_THREADS) -f $(1) $(5) \
  --top kohala_ob_tb --top ring_trace +test=$(2) +period_ns=$(3) +trace=$(4).vcd > $(4).log 2>&1
endef

ring-trace: $(BENCH_SOURCES) $(RTL_FILES) $(BENCH_FILES) $(BENCH_MODELS) $(RING_TRACE_TOP) scripts/ring_waits.py
	rm -rf $(RING_TRACE_DIR)
	mkdir -p $(RING_TRACE_DIR)
	@failed=0; \
	for period in $(RING_TRACE_PERIODS); do for test in $(RING_TRACE_CASES); do \
	  name=$(RING_TRACE_DIR)/$${test}_$$period; \
	  $(call ring_trace_run,$(BENCH_SOURCES),$$test,$$period,$$name,$(RING_TRACE_TOP)); \
	  $(PYTHON) scripts/ring_waits.py --stim tests/cases/$$test.stim.hex --trace $$name.vcd --period $$period \
	    --log $$name.log > $$name.txt; status=$$?; \
	  echo "== $$test at $$period ns"; cat $$name.txt; \
	  if [ $$status -ne 0 ]; then echo "FAIL $$test at $$period ns (exit $$status)"; failed=1; fi; \
	done; done; \
	test $$failed -eq 0

RING_TRACE_FAULT = $(RING_TRACE_DIR)/fault

ring-trace-fault: $(BENCH_SOURCES) $(RING_TRACE_TOP) scripts/ring_waits.py
	rm -rf $(RING_TRACE_FAULT)
	mkdir -p $(RING_TRACE_FAULT)/tests/cases
	cp tests/cases/core_reset.*.hex $(RING_TRACE_FAULT)/tests/cases/
	sed -i 's/^90001838/900015e0/' $(RING_TRACE_FAULT)/tests/cases/core_reset.stim.hex
	! cmp -s tests/cases/core_reset.stim.hex $(RING_TRACE_FAULT)/tests/cases/core_reset.stim.hex
	sed 's#^#$(CURDIR)/#' $(BENCH_SOURCES) > $(RING_TRACE_FAULT)/sources.f
	cd $(RING_TRACE_FAULT) && $(call ring_trace_run,sources.f,core_reset,1.0,core_reset,$(CURDIR)/$(RING_TRACE_TOP)) && grep -q '^BENCH PASS' core_reset.log
	cd $(RING_TRACE_FAULT) && $(PYTHON) $(CURDIR)/scripts/ring_waits.py --stim tests/cases/core_reset.stim.hex \
	  --trace core_reset.vcd --period 1.0 --log core_reset.log > core_reset.txt; test $$? -eq 1
	cat $(RING_TRACE_FAULT)/core_reset.txt
	grep -q '^FAIL ring wait' $(RING_TRACE_FAULT)/core_reset.txt
	grep -q '^FAIL sweep reset' $(RING_TRACE_FAULT)/core_reset.txt
	$(call ring_trace_run,$(BENCH_SOURCES),core_reset,0.9,$(RING_TRACE_FAULT)/core_reset_0.9,$(RING_TRACE_TOP))
	$(PYTHON) scripts/ring_waits.py --stim tests/cases/core_reset.stim.hex --trace $(RING_TRACE_FAULT)/core_reset_0.9.vcd \
	  --period 0.9 --log $(RING_TRACE_FAULT)/core_reset_0.9.log > $(RING_TRACE_FAULT)/core_reset_0.9.txt; test $$? -eq 1
	cat $(RING_TRACE_FAULT)/core_reset_0.9.txt
	grep -q '^FAIL core resets' $(RING_TRACE_FAULT)/core_reset_0.9.txt

# RELEASED DESIGN ON THE PATCHED TESTBENCH
# With ECO set, the patched testbench runs ECO_FAIL_CASE, with its plusargs from the grade's ECO
# design file, on the released RTL, the released final netlist and the patched final netlist, each
# four-state in the simulator. The netlists run from X with models of the kit's cells that
# scripts/cell_models.py writes from the typical Liberty. Both released runs must stop with the
# six-in-flight message, and the patched netlist must pass.
ECO_FAIL_CASE ?= core_reset
ECO_FAIL_MESSAGE ?= only 4 records left with 6 credits held and 0 returned since, expected 6
ECO_FAIL_DIR = $(VARIANT_BUILD)/released_fail

define eco_fail_run
timeout $(BENCH_TIMEOUT) poppy sim --timescale 1ns/1ps --threads $(BENCH_THREADS) -f $(ECO_FAIL_DIR)/$(1).f \
  --top kohala_ob_tb $$arguments > $(ECO_FAIL_DIR)/$(1).log 2>&1; echo $$? > $(ECO_FAIL_DIR)/$(1).status
endef

eco-released-fail: $(BENCH_SOURCES) $(RELEASED_LAYOUT_DIR)/final/kohala_ob.v $(LAYOUT_DIR)/final/kohala_ob.v scripts/cell_models.py
	test -n "$(ECO)"
	rm -rf $(ECO_FAIL_DIR)
	mkdir -p $(ECO_FAIL_DIR)
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $(ECO_FAIL_DIR)/rtl_released.f
	printf '%s\n' $(BENCH_MODELS) $(BENCH_FILES) >> $(ECO_FAIL_DIR)/rtl_released.f
	for side in released patched; do \
	  netlist=$$(test $$side = released && echo $(RELEASED_LAYOUT_DIR) || echo $(LAYOUT_DIR))/final/kohala_ob.v; \
	  $(PYTHON) scripts/cell_models.py $$netlist $(addprefix --model ,$(BENCH_MODELS)) --out $(ECO_FAIL_DIR)/cells_$$side.v || exit 1; \
	  printf '%s\n' $(ECO_FAIL_DIR)/cells_$$side.v $$netlist $(BENCH_MODELS) $(BENCH_FILES) > $(ECO_FAIL_DIR)/gate_$$side.f; \
	done
	arguments="$$($(PYTHON) -c 'import json, sys; print(next(a for a in json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"] if a.split()[0] == "+test=" + sys.argv[1]))' $(ECO_FAIL_CASE))"; \
	  echo "runs: $$arguments"; \
	  $(call eco_fail_run,rtl_released) & $(call eco_fail_run,gate_released) & $(call eco_fail_run,gate_patched) & wait
	@failed=0; \
	for run in rtl_released gate_released gate_patched; do \
	  status=$$(cat $(ECO_FAIL_DIR)/$$run.status); echo "$$run: exit $$status, $$(grep -m1 -E '^BENCH (PASS|FAIL)' $(ECO_FAIL_DIR)/$$run.log)"; \
	  case $$run in \
	  *released) test $$status -eq 1 && grep -q '^BENCH FAIL step [0-9]*: $(ECO_FAIL_MESSAGE)$$' $(ECO_FAIL_DIR)/$$run.log || failed=1 ;; \
	  *) test $$status -eq 0 && grep -q '^BENCH PASS' $(ECO_FAIL_DIR)/$$run.log || failed=1 ;; \
	  esac; \
	done; \
	test $$failed -eq 0

.PHONY: bench bench-fault ring-trace ring-trace-fault eco-released-fail
