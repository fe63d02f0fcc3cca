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

.PHONY: bench bench-fault
