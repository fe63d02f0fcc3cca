# MUTANT RECORD
# Each patch in tests/cases/mutants is applied to a copy of the RTL. A mutant listed with a run
# must fail that run in Verilator, built as the sign-off builds the bench, while the unpatched RTL
# passes it. A mutant listed with a proof is one that no port can show, and the proof must pass
# on the unpatched RTL. A mutant listed as lockstep must match the unpatched RTL at every output
# in every bench run. A mutant listed as open only has its patch checked.
MUTANT_DIR ?= $(VARIANT_BUILD)/mutants
# Runs and lockstep runs take the grade's clk period: 1.111 ns, or 1.0 ns with GRADE=1g.
MUTANT_PERIOD_NS ?= $(if $(filter 1g,$(GRADE)),1.0,1.111)
MUTANT_CASES = tests/cases/mutants
MUTANT_TIMEOUT ?= 60
MUTANT_BUILD_JOBS ?= 4
MUTANT_MODELS = $(sort $(wildcard tb/models/*.sv))
# The RTL and design file under test: the released ones, or the patched copy with ECO set
MUTANT_RTL ?= rtl
MUTANT_DESIGN ?= design.json

define bench_build
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module kohala_ob_tb \
  --build-jobs $(MUTANT_BUILD_JOBS) --Mdir $(1)/obj -o bench -f $(1)/sources.f > $(1)/build.log 2>&1 && \
test -x $(1)/obj/bench
endef

define mutant_bench
mkdir -p $(1) && \
$(PYTHON) -c 'import json, sys; d = json.load(open("$(MUTANT_DESIGN)")); print("\n".join([sys.argv[1] + f[len("$(MUTANT_RTL)"):] if f.startswith("$(MUTANT_RTL)/") else f for f in d["files"]] + "$(MUTANT_MODELS)".split() + d["bench"]["files"]))' $(2) > $(1)/sources.f && \
$(call bench_build,$(1))
endef

mutant-check:
	rm -rf $(MUTANT_DIR)
	test -s $(MUTANT_CASES)/list.txt
	$(call mutant_bench,$(MUTANT_DIR)/design,$(MUTANT_RTL)) || { tail -20 $(MUTANT_DIR)/design/build.log; exit 1; }
	@failed=0; \
	while read -r number kind arguments; do \
	  folder=$(MUTANT_DIR)/$$number-$$kind; \
	  mkdir -p $$folder; cp -r $(MUTANT_RTL) $$folder/rtl; \
	  if ! (cd $$folder && patch -s -p1 < $(CURDIR)/$(MUTANT_CASES)/$$number.patch); then \
	    echo "ERROR $$number: patch does not apply"; failed=1; continue; fi; \
	  if diff -rq $(MUTANT_RTL) $$folder/rtl > /dev/null; then echo "ERROR $$number: patch changes nothing"; failed=1; continue; fi; \
	  case $$kind in \
	  run) \
	    if ! ( $(call mutant_bench,$$folder,$$folder/rtl) ); then \
	      echo "ERROR $$number: bench does not build ($$folder/build.log)"; failed=1; continue; fi; \
	    timeout $(MUTANT_TIMEOUT) $(MUTANT_DIR)/design/obj/bench $$arguments +period_ns=$(MUTANT_PERIOD_NS) > $$folder/design.log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $$folder/design.log || grep -q '^BENCH FAIL' $$folder/design.log; then \
	      echo "ERROR $$number: unpatched RTL fails $$arguments (exit $$status, $$folder/design.log)"; failed=1; continue; fi; \
	    timeout $(MUTANT_TIMEOUT) $$folder/obj/bench $$arguments +period_ns=$(MUTANT_PERIOD_NS) > $$folder/mutant.log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 0 ] && grep -q '^BENCH FAIL' $$folder/mutant.log; then \
	      echo "caught $$number by $$arguments: $$(grep -m1 '^BENCH FAIL' $$folder/mutant.log)"; \
	    else \
	      echo "ERROR $$number: survives $$arguments (exit $$status, $$folder/mutant.log)"; failed=1; fi ;; \
	  proof) \
	    if $(MAKE) --no-print-directory proof-$$arguments PROOF_DIR=$$folder/proof PROOF_RTL=$(MUTANT_RTL) > $$folder/proof.log 2>&1; then \
	      echo "proved $$number: $$(tail -1 $$folder/proof.log)"; \
	    else echo "ERROR $$number: proof $$arguments fails ($$folder/proof.log)"; failed=1; fi ;; \
	  lockstep) \
	    if $(MAKE) --no-print-directory mutant-lockstep MUTANT=$$number LOCKSTEP_DIR=$$folder/lockstep \
	        < /dev/null > $$folder/lockstep.log 2>&1; then \
	      grep -m1 '^matched' $$folder/lockstep.log; \
	    else echo "ERROR $$number: lockstep fails ($$folder/lockstep.log)"; failed=1; fi ;; \
	  open) echo "open $$number: patch applies, no run, proof or lockstep answers it" ;; \
	  *) echo "ERROR $$number: unknown kind $$kind"; failed=1 ;; \
	  esac; \
	done < $(MUTANT_CASES)/list.txt; \
	test $$failed -eq 0

# LOCKSTEP
# The bench instantiates a kohala_ob wrapper that holds the unpatched RTL, with its top renamed,
# and the patched RTL, with every module and package renamed. The wrapper forwards the unpatched
# outputs and fails the run at the first output bit that differs at a clk or ring_clk edge.
# MUTANT picks one patch, otherwise every mutant listed as lockstep is run.
MUTANT ?=
LOCKSTEP_DIR ?= $(MUTANT_DIR)/lockstep/$(MUTANT)
LOCKSTEP_TIMEOUT ?= 120

mutant-lockstep:
ifeq ($(MUTANT),)
	test -s $(MUTANT_CASES)/list.txt
	@numbers=$$(awk '$$2 == "lockstep" { print $$1 }' $(MUTANT_CASES)/list.txt); \
	test -n "$$numbers" || { echo "ERROR no mutant is listed as lockstep"; exit 1; }; \
	failed=0; \
	for number in $$numbers; do \
	  $(MAKE) --no-print-directory mutant-lockstep MUTANT=$$number || failed=1; \
	done; \
	test $$failed -eq 0
else
	rm -rf $(LOCKSTEP_DIR)
	mkdir -p $(LOCKSTEP_DIR)/patched
	$(PYTHON) tests/lockstep/rename_modules.py $(MUTANT_RTL) $(LOCKSTEP_DIR)/reference reference_ kohala_ob

	cp -r $(MUTANT_RTL) $(LOCKSTEP_DIR)/patched/rtl
	cd $(LOCKSTEP_DIR)/patched && patch -s -p1 < $(CURDIR)/$(MUTANT_CASES)/$(MUTANT).patch
	! diff -rq $(MUTANT_RTL) $(LOCKSTEP_DIR)/patched/rtl > /dev/null
	$(PYTHON) tests/lockstep/rename_modules.py $(LOCKSTEP_DIR)/patched/rtl $(LOCKSTEP_DIR)/mutant mutant_

	$(PYTHON) -c 'import json, sys; d = json.load(open("$(MUTANT_DESIGN)")); rtl = [f[len("$(MUTANT_RTL)/"):] for f in d["files"]]; \
	  print("\n".join([sys.argv[1] + "/reference/" + f for f in rtl] + [sys.argv[1] + "/mutant/" + f for f in rtl] \
	    + "$(MUTANT_MODELS) tests/lockstep/kohala_ob_lockstep.sv".split() + d["bench"]["files"]))' \
	  $(LOCKSTEP_DIR) > $(LOCKSTEP_DIR)/sources.f
	$(call bench_build,$(LOCKSTEP_DIR)) || { tail -20 $(LOCKSTEP_DIR)/build.log; exit 1; }

	$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(MUTANT_DESIGN)"))["bench"]["plusargs"]))' > $(LOCKSTEP_DIR)/runs.txt
	@runs=0; matched=0; \
	while read -r arguments; do \
	  runs=$$((runs + 1)); log=$(LOCKSTEP_DIR)/run$$runs.log; \
	  timeout $(LOCKSTEP_TIMEOUT) $(LOCKSTEP_DIR)/obj/bench $$arguments +period_ns=$(MUTANT_PERIOD_NS) < /dev/null > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log \
	      && grep -q '^LOCKSTEP compared [1-9]' $$log; then \
	    matched=$$((matched + 1)); \
	  else \
	    echo "ERROR $(MUTANT): $$arguments (exit $$status, $$log) $$(grep -m1 '^BENCH FAIL' $$log)"; fi; \
	done < $(LOCKSTEP_DIR)/runs.txt; \
	if [ $$runs -eq 0 ] || [ $$matched -ne $$runs ]; then \
	  echo "ERROR $(MUTANT): matched in $$matched of $$runs runs"; exit 1; fi; \
	echo "matched $(MUTANT) in $$runs runs"
endif

# PROOFS
# The level-insert proof shows by k-induction that an order never inserts a level behind an
# empty one. The banks return free values, test_mode is 0, and each clock gate is taken as the
# load enable of the flops behind it.
PROOF_DIR ?= build/proof
PROOF_RTL ?= rtl

proof-level-insert:
	rm -rf $(PROOF_DIR)
	mkdir -p $(PROOF_DIR)/rtl
	$(PYTHON) tests/formal/prepare.py --rtl $(PROOF_RTL) --checks tests/formal/level_insert_checks.sv \
	  --out $(PROOF_DIR)/prepared
	cp $(PROOF_RTL)/ob_pkg.sv $(PROOF_DIR)/rtl/
	cp tests/formal/level_insert.sby tests/formal/ob_bank_free.sv tests/formal/ob_clock_gate_open.sv $(PROOF_DIR)/
	cd $(PROOF_DIR) && timeout 600 sby -f level_insert.sby > sby.log 2>&1; status=$$?; \
	  grep 'summary' sby.log | tail -3; test $$status -eq 0 && grep -q 'DONE (PASS' sby.log

# The mutant-105 proof compares one step of engine 1 in the design with one step of the mutant,
# whose pending flush keeps its value through a core reset. Under the relation of
# tests/formal/mutant_105_step.svh, one SAT call shows that the outputs and macro accesses agree and
# that the next states are related again, so the two engines agree in every cycle. Each bank's
# macros are black boxes, test_mode is 0, each clock gate is the load enable of its flops, and
# undefined values are read once as 0 and once as 1.
PROOF_PATCH ?= $(MUTANT_CASES)/105.patch
PROOF_STEP = read_slang --top ob_match -G LEVELS=16 -G INDEX=1 --single-unit $(CURDIR)/$(PROOF_RTL)/ob_pkg.sv \
  $(CURDIR)/tests/formal/ob_clock_gate_open.sv $(CURDIR)/tests/formal/ob_sram_box.sv \
  prepared/ob_bank.sv prepared/ob_level_array.sv prepared/ob_match.sv; \
  hierarchy -top ob_match; proc; flatten; opt_clean; async2sync; dffunmap; \
  expose -evert-dff t:$$dff; expose -evert t:ob_sram_128x64; opt_clean
PROOF_SAT = read_verilog -sv design/step.v mutant/step.v; hierarchy; proc; setundef -$$value; \
  read_verilog -sv miter.sv; hierarchy -top miter; proc; flatten; opt -fast; sat -verify -prove ok 1 -timeout 1500 miter

proof-mutant-105:
	rm -rf $(PROOF_DIR)
	mkdir -p $(PROOF_DIR)/design $(PROOF_DIR)/mutant
	cp -r $(PROOF_RTL) $(PROOF_DIR)/mutant/rtl
	cd $(PROOF_DIR)/mutant && patch -s -p1 < $(CURDIR)/$(PROOF_PATCH)
	! diff -q $(PROOF_RTL)/ob_match.sv $(PROOF_DIR)/mutant/rtl/ob_match.sv > /dev/null
	$(PYTHON) tests/formal/prepare.py --rtl $(PROOF_RTL) --bank --out $(PROOF_DIR)/design/prepared
	$(PYTHON) tests/formal/prepare.py --rtl $(PROOF_DIR)/mutant/rtl --bank --out $(PROOF_DIR)/mutant/prepared
	for copy in design mutant; do \
	  (cd $(PROOF_DIR)/$$copy && yosys -q -l step.log -p '$(PROOF_STEP); rename ob_match step_'$$copy'; write_verilog -noattr step.v') \
	    || exit 1; \
	done
	cp tests/formal/mutant_105_step.svh $(PROOF_DIR)/
	$(PYTHON) tests/formal/step_miter.py --left $(PROOF_DIR)/design/step.v step_design \
	  --right $(PROOF_DIR)/mutant/step.v step_mutant --own f_book flush_pending --tie "test_mode=1'b0" \
	  --extra h1 h2 --include mutant_105_step.svh > $(PROOF_DIR)/miter.sv
	cd $(PROOF_DIR) && for value in zero one; do \
	  timeout 1800 yosys -q -l sat_$$value.log -p "$(PROOF_SAT)" > /dev/null 2>&1 & \
	done; wait
	for value in zero one; do \
	  grep -q 'no model found: SUCCESS' $(PROOF_DIR)/sat_$$value.log || \
	    { echo "ERROR undefined values as $$value: no proof ($(PROOF_DIR)/sat_$$value.log)"; exit 1; }; \
	  echo "undefined values as $$value: $$(grep -m1 'no model found' $(PROOF_DIR)/sat_$$value.log)"; \
	done

# The same proof on a mutant that raises engine 1's pending flush at every reset must find a
# counterexample.
proof-mutant-105-fault:
	! $(MAKE) --no-print-directory proof-mutant-105 PROOF_PATCH=tests/formal/mutant_105_bad.patch \
	  PROOF_DIR=$(PROOF_DIR)-fault > /dev/null 2>&1
	grep -q 'model found: FAIL' $(PROOF_DIR)-fault/sat_zero.log
	grep -q 'model found: FAIL' $(PROOF_DIR)-fault/sat_one.log
	@echo "proof-mutant-105 finds a counterexample on tests/formal/mutant_105_bad.patch"

.PHONY: mutant-check mutant-lockstep proof-level-insert proof-mutant-105 proof-mutant-105-fault
