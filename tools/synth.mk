SYNTH_DIR ?= build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/kohala_ob.v
SYNTH_SOURCES = $(SYNTH_DIR)/sources.f
SYNTH_DESIGN ?= design.json
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(SYNTH_DESIGN)"))["files"]))' 2>/dev/null)
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VT ?= RVT LVT
SYNTH_SDC ?= constraints/func.sdc
SYNTH_CLOCK_GATING ?=
SYNTH_LIBS = $(foreach flavour,$(SYNTH_VT),\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz)
MACRO_LIB = $(ASAP7_LIB_DIR)/fakeram7_128x64.lib
LEVELS_SWEEP = 16 24 32

# SYNTHESIS
$(SYNTH_SOURCES): $(SYNTH_DESIGN) $(RTL_FILES) scripts/design_files.py
	$(PYTHON) scripts/design_files.py --design $(SYNTH_DESIGN) --out $@

$(SYNTH_NETLIST): tools/synth.tcl $(SYNTH_SOURCES) $(MEMORY_LIST) $(SDC_FILES)
	rm -rf $@ $(SYNTH_DIR)/stages
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_SOURCES=$(SYNTH_SOURCES) MEMORY_LIST=$(MEMORY_LIST) LEVELS=$(LEVELS) \
	  SYNTH_VT="$(SYNTH_VT)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_CLOCK_GATING="$(SYNTH_CLOCK_GATING)" gatesyn tools/synth.tcl > $(SYNTH_DIR)/kohala_ob.log 2>&1 || { tail -40 $(SYNTH_DIR)/kohala_ob.log; exit 1; }
	grep -E '^Note: \[FLOW-04[0-2]\]|^(cells|registers|area|worst slack) ' $(SYNTH_DIR)/kohala_ob.log

$(SYNTH_DIR)/levels/%/kohala_ob.v: tools/synth.tcl $(SYNTH_SOURCES) $(MEMORY_LIST) $(SDC_FILES)
	mkdir -p $(@D)
	rm -rf $@ $(@D)/stages
	SYNTH_DIR=$(@D) SYNTH_SOURCES=$(SYNTH_SOURCES) MEMORY_LIST=$(MEMORY_LIST) LEVELS=$* \
	  gatesyn tools/synth.tcl > $(@D)/kohala_ob.log 2>&1 || { tail -40 $(@D)/kohala_ob.log; exit 1; }

# One level at a time, since each run takes 8 threads.
synth-levels:
	for levels in $(LEVELS_SWEEP); do $(MAKE) --no-print-directory $(SYNTH_DIR)/levels/$$levels/kohala_ob.v || exit 1; done
	for levels in $(LEVELS_SWEEP); do \
	  printf 'LEVELS %s: ' $$levels; grep -E '^Note: \[FLOW-040\]' $(SYNTH_DIR)/levels/$$levels/kohala_ob.log; done

# EQUIVALENCE
# The RTL is proved against the synthesized netlist with the synthesis stages as hints, and a layout netlist
# (EQ_NETLIST) against the synthesized one register by register, so the two proofs chain to the RTL.
# The checker refuses paths through the build link and inputs beside its job, so each job runs in the real
# folder with its inputs one level down. Scan outputs come off both sides, and scan_en is held at 0.
EQ_ROOT ?= $(realpath build)/eqcheck$(GRADE_SUFFIX)$(ECO_SUFFIX)
EQ_LIBS = [$(subst $(space),$(comma) ,$(foreach lib,$(SYNTH_LIBS) $(MACRO_LIB),'$(lib)'))]
EQ_REF_OPTIONS = $(if $(LEVELS),-G LEVELS=$(LEVELS))
EQ_NETLIST ?=
EQ_NAME ?= layout

define eq_common
verilog_design1_top: 'kohala_ob'
verilog_design2_top: 'kohala_ob'
liberty_files: $(EQ_LIBS)
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
threads: 4
budget_wall_s: 1200
report_json: report.json
log_file: eqcheck.log
endef
export eq_common

equivalence-rtl: $(SYNTH_NETLIST)
	rm -rf $(EQ_ROOT)/rtl
	mkdir -p $(EQ_ROOT)/rtl/in
	gatesyn ref --top kohala_ob $(foreach lib,$(SYNTH_LIBS) $(MACRO_LIB),--lib $(lib)) $(EQ_REF_OPTIONS) \
	  --remove-port scan_out --findings $(EQ_ROOT)/rtl/in/ref.findings -o $(EQ_ROOT)/rtl/in/ref.v -f $(SYNTH_SOURCES) \
	  > $(EQ_ROOT)/rtl/ref.log 2>&1 || { tail -20 $(EQ_ROOT)/rtl/ref.log; exit 1; }
	$(PYTHON) scripts/drop_ports.py $(SYNTH_NETLIST) $(EQ_ROOT)/rtl/in/net.v --top kohala_ob --port scan_out
	cp -r $(SYNTH_DIR)/stages $(EQ_ROOT)/rtl/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "hints: ['in/stages']"; \
	  echo "$$eq_common"; } > $(EQ_ROOT)/rtl/job.yaml
	cd $(EQ_ROOT)/rtl && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -1 run.log; \
	  echo "eqcheck: RTL against $(SYNTH_NETLIST), exit $$status"; exit $$status

equivalence-layout: $(SYNTH_NETLIST) $(EQ_NETLIST)
	test -n "$(EQ_NETLIST)"
	rm -rf $(EQ_ROOT)/$(EQ_NAME)
	mkdir -p $(EQ_ROOT)/$(EQ_NAME)/in
	$(PYTHON) scripts/drop_ports.py $(SYNTH_NETLIST) $(EQ_ROOT)/$(EQ_NAME)/in/synth.v --top kohala_ob --port scan_out
	$(PYTHON) scripts/drop_ports.py $(EQ_NETLIST) $(EQ_ROOT)/$(EQ_NAME)/in/net.v --top kohala_ob --port scan_out
	{ echo "input_paths:"; \
	  echo "  - ['in/synth.v']"; \
	  echo "  - ['in/net.v']"; \
	  echo "registers: paired"; \
	  echo "$$eq_common"; } > $(EQ_ROOT)/$(EQ_NAME)/job.yaml
	cd $(EQ_ROOT)/$(EQ_NAME) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -1 run.log; \
	  echo "eqcheck: $(SYNTH_NETLIST) against $(EQ_NETLIST), exit $$status"; exit $$status

equivalence: equivalence-rtl
	$(if $(EQ_NETLIST),$(MAKE) --no-print-directory equivalence-layout)

# The broken copy has one AND gate turned into an OR, and the layout proof must refuse it.
EQ_BROKEN = build/eqcheck_fault/broken.v

equivalence-fault: $(EQ_NETLIST)
	test -n "$(EQ_NETLIST)"
	mkdir -p $(dir $(EQ_BROKEN))
	awk '!done && sub(/ AND2x2_ASAP7_75t_R /, " OR2x2_ASAP7_75t_R ") { done = 1 } { print }' $(EQ_NETLIST) > $(EQ_BROKEN)
	! cmp -s $(EQ_NETLIST) $(EQ_BROKEN)
	! $(MAKE) --no-print-directory equivalence-layout EQ_NETLIST=$(EQ_BROKEN) EQ_NAME=broken
	grep -q 'NOT-EQUIVALENT (exit 1)' $(EQ_ROOT)/broken/run.log

# RTL COMPARISON
# The released and the patched RTL are compared through their synthesized netlists, which keep the
# RTL's register names: equivalence-rtl proves the patched netlist equal to the patched RTL, CI and
# the released sign-off prove the released one equal to the released RTL, and the two netlists are
# then compared register by register. That proof must fail, and scripts/eco_compare.py holds its
# list of differing points to ECO_DIFFERS. A proof of a reference against a reference is refused
# by the checker, and one of the patched reference against the released netlist, with registers
# matched freely, found no answer in 8 minutes.
ECO_DIFFERS ?= u_tob.credits[0]
ECO_COMPARE_DIR = $(EQ_ROOT)/compare
RELEASED_SYNTH_NETLIST = $(GRADE_BUILD)/synth/kohala_ob.v

eco-compare: $(SYNTH_NETLIST) $(RELEASED_SYNTH_NETLIST) scripts/eco_compare.py
	test -n "$(ECO)"
	$(MAKE) --no-print-directory equivalence-rtl
	rm -rf $(ECO_COMPARE_DIR)
	mkdir -p $(ECO_COMPARE_DIR)/in
	$(PYTHON) scripts/drop_ports.py $(RELEASED_SYNTH_NETLIST) $(ECO_COMPARE_DIR)/in/released.v --top kohala_ob --port scan_out
	$(PYTHON) scripts/drop_ports.py $(SYNTH_NETLIST) $(ECO_COMPARE_DIR)/in/patched.v --top kohala_ob --port scan_out
	{ echo "input_paths:"; \
	  echo "  - ['in/released.v']"; \
	  echo "  - ['in/patched.v']"; \
	  echo "registers: paired"; \
	  echo "$$eq_common"; } > $(ECO_COMPARE_DIR)/job.yaml
	cd $(ECO_COMPARE_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -1 run.log; \
	  echo "eqcheck: $(RELEASED_SYNTH_NETLIST) against $(SYNTH_NETLIST), exit $$status"
	$(PYTHON) scripts/eco_compare.py $(ECO_COMPARE_DIR)/report.json --differs '$(ECO_DIFFERS)' > $(ECO_COMPARE_DIR)/summary.txt; \
	  status=$$?; cat $(ECO_COMPARE_DIR)/summary.txt; exit $$status

# FOUR-STATE RESET
RESET_DIR ?= build/reset_check
RESET_SOURCES ?= $(SYNTH_SOURCES)
RESET_LOG ?= $(RESET_DIR)/reset_x.log
RESET_MODELS = tb/models/fakeram7_128x64.sv tb/models/ICGx1_ASAP7_75t_R.sv

reset-check: $(RESET_SOURCES) tools/reset_x_tb.sv $(RESET_MODELS)
	mkdir -p $(dir $(RESET_LOG))
	poppy sim --timescale 1ns/1ps --threads 4 -f $(RESET_SOURCES) $(RESET_MODELS) tools/reset_x_tb.sv --top reset_x_tb --seed 1 \
	  > $(RESET_LOG) 2>&1; status=$$?; tail -3 $(RESET_LOG); \
	  test $$status -eq 0 && grep -q ' 0 core and 0 ring cycles with an unknown control output' $(RESET_LOG)

# The broken copy leaves rpt_valid out of the core reset, and the run must then fail on it.
RESET_BROKEN = $(RESET_DIR)/broken

reset-check-fault: $(SYNTH_SOURCES)
	rm -rf $(RESET_BROKEN)
	mkdir -p $(RESET_BROKEN)
	sed 's/valid_q <= 1.b0;/valid_q <= valid_q;/' rtl/ob_report_queue.sv > $(RESET_BROKEN)/ob_report_queue.sv
	! cmp -s rtl/ob_report_queue.sv $(RESET_BROKEN)/ob_report_queue.sv
	sed 's#^.*/rtl/ob_report_queue.sv$$#$(abspath $(RESET_BROKEN))/ob_report_queue.sv#' $(SYNTH_SOURCES) > $(RESET_BROKEN)/sources.f
	grep -q '$(abspath $(RESET_BROKEN))/ob_report_queue.sv' $(RESET_BROKEN)/sources.f
	! $(MAKE) --no-print-directory reset-check RESET_SOURCES=$(RESET_BROKEN)/sources.f RESET_LOG=$(RESET_BROKEN)/reset_x.log
	grep -q 'unknown control outputs in [1-9]' $(RESET_BROKEN)/reset_x.log

.PHONY: eco-compare synth-levels equivalence-rtl equivalence-layout equivalence equivalence-fault reset-check reset-check-fault
