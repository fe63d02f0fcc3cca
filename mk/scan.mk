# SCAN SHIFT CHECK
LAYOUT_DIR ?= build/layout
SCAN_CHECK_DIR ?= build/scan_check
SCAN_CHAIN_DIR ?= $(LAYOUT_DIR)/scan
SCAN_NETLISTS ?= $(LAYOUT_DIR)/final/kohala_ob.v
SCAN_THREADS ?= 4
CHECK_CONFIG ?= kohala_ob
SCAN_CHECK = $(PYTHON) scripts/scan_shift_check.py --config $(CHECK_CONFIG) --scan-dir $(SCAN_CHAIN_DIR) \
	--model tb/models/fakeram7_128x64.sv --threads $(SCAN_THREADS)

# Add the placed netlist with SCAN_NETLISTS="$(LAYOUT_DIR)/final/kohala_ob.v $(LAYOUT_DIR)/scan_stitch.v".
scan-check:
	$(SCAN_CHECK) $(addprefix --netlist ,$(SCAN_NETLISTS)) --out $(SCAN_CHECK_DIR)

# BAD CASE
# A copy of the first netlist with one flop of chain 8 bypassed must fail on that chain.
scan-check-case:
	@mkdir -p $(SCAN_CHECK_DIR)
	$(SCAN_CHECK) --netlist $(firstword $(SCAN_NETLISTS)) --corrupt link --out $(SCAN_CHECK_DIR)/case \
	  > $(SCAN_CHECK_DIR)/case.log 2>&1; status=$$?; cat $(SCAN_CHECK_DIR)/case.log; \
	  test $$status -eq 1 && grep -q '^SCAN FAIL corrupt_link chain 8: ' $(SCAN_CHECK_DIR)/case.log

.PHONY: scan-check scan-check-case
