SHELL = /bin/bash
PYTHON ?= python3
export FLOW_HOME ?= /opt/orfs/flow

empty :=
space := $(empty) $(empty)
comma := ,

# A fresh checkout has no build link, and the equivalence run needs the real folder behind it.
$(shell mkdir -p build)

MEMORY_LIST = build/memories/memory_list.tsv
SIGNOFF_JOBS ?= 4

# SPEED GRADE
# One RTL, two grades: GRADE=900m (the default) and GRADE=1g, the 1.0 GHz grade in the same
# outline. Each has its own constraints, build folder and sign-off configuration.
GRADE ?= 900m
ifeq ($(GRADE),900m)
GRADE_BUILD = build
GRADE_SUFFIX =
SYNTH_VT = RVT LVT
else ifeq ($(GRADE),1g)
GRADE_BUILD = build/1g
GRADE_SUFFIX = _1g
SYNTH_VT = RVT LVT SLVT
else ifeq ($(GRADE),c)
GRADE_BUILD = build/c
GRADE_SUFFIX = _c
SYNTH_VT = RVT LVT
else ifeq ($(GRADE),c_lp)
GRADE_BUILD = build/c_lp
GRADE_SUFFIX = _c_lp
SYNTH_VT = RVT LVT
else
$(error GRADE is 900m, 1g, c or c_lp, not $(GRADE))
endif
$(shell mkdir -p $(GRADE_BUILD))

# RELEASE 1.2
# ECO=eco1 builds release 1.2 of the grade from release 1.1.1's final database. The patch in eco/
# goes onto a copy of the RTL, model, testbench and cases in the grade's ECO folder, the copy is
# synthesized for the comparison and the proofs, and one scripted stage changes the final database.
# Without ECO, make builds release 1.1.1.
ECO ?=
ifeq ($(ECO),)
ECO_SUFFIX =
VARIANT_BUILD = $(GRADE_BUILD)
else ifeq ($(ECO),eco1)
ECO_SUFFIX = _eco1
VARIANT_BUILD = $(GRADE_BUILD)/eco1
else
$(error ECO is empty or eco1, not $(ECO))
endif
$(shell mkdir -p $(VARIANT_BUILD))
RELEASED_LAYOUT_DIR = $(GRADE_BUILD)/layout
MUTANT_RTL = $(if $(ECO),$(ECO_SOURCE)/rtl,rtl)
MUTANT_DESIGN = $(if $(ECO),$(DESIGN_FILE),design.json)

# DERIVATIVE C
# GRADE=c is release 1.2's function at 900 MHz in the compact tile. It takes the 900 MHz grade's
# constraints, its release 1.2 copy of the sources and the netlist synthesized from that copy, and
# runs the whole layout flow with its own settings (flow/grade_c.tcl) into build/c.
# GRADE=c_lp is derivative C with the logic's power cut: the same sources and constraints, and the
# layout flow with derivative C's settings and then its own (flow/grade_c_lp.tcl) into build/c_lp.
DERIVATIVES = c c_lp
ifneq ($(filter $(DERIVATIVES),$(GRADE)),)
ifneq ($(ECO),)
$(error GRADE=$(GRADE) is release 1.2's function already and takes no ECO)
endif
SOURCE_ECO = eco1
SOURCE_BUILD = build/eco1
CONSTRAINT_SUFFIX =
else
SOURCE_ECO = $(ECO)
SOURCE_BUILD = $(VARIANT_BUILD)
CONSTRAINT_SUFFIX = $(GRADE_SUFFIX)
endif
$(shell mkdir -p $(SOURCE_BUILD))
ECO_SOURCE = $(SOURCE_BUILD)/source
SOURCE_SUFFIX = $(if $(SOURCE_ECO),_$(SOURCE_ECO))

SIGNOFF_NAME = kohala_ob$(GRADE_SUFFIX)$(ECO_SUFFIX)
SIGNOFF_CONFIG = signoff/$(SIGNOFF_NAME).toml
CHECK_CONFIG = $(SIGNOFF_NAME)
SIGNOFF_OUT = build/signoff
DESIGN_FILE = design$(CONSTRAINT_SUFFIX)$(SOURCE_SUFFIX).json
SYNTH_DESIGN = $(if $(SOURCE_ECO),$(DESIGN_FILE),design.json)
SYNTH_DIR = $(SOURCE_BUILD)/synth
# GRADE=c_lp has synthesis gate the clocks of registers with a common enable of 8 to 64 bits, and so
# has a netlist of its own.
ifeq ($(GRADE),c_lp)
SYNTH_DIR = $(GRADE_BUILD)/synth
SYNTH_CLOCK_GATING = 8 64
endif
SYNTH_SDC = constraints/func$(CONSTRAINT_SUFFIX).sdc
SDC_FILES = constraints/common.sdc constraints/ports.sdc $(SYNTH_SDC)
LAYOUT_GRADE = $(GRADE)
LAYOUT_DIR = $(VARIANT_BUILD)/layout
LAYOUT_NETLIST = $(if $(filter $(DERIVATIVES),$(GRADE)),$(SYNTH_DIR),$(GRADE_BUILD)/synth)/kohala_ob.v
LAYOUT_SDC = constraints/flow$(CONSTRAINT_SUFFIX).sdc
LAYOUT_CONSTRAINTS = $(sort $(LAYOUT_SDC) $(SDC_FILES) constraints/shift.sdc)
HANDOFF_DIR = $(VARIANT_BUILD)/handoff
SCAN_CHECK_DIR = $(VARIANT_BUILD)/scan_check
SCAN_CHAIN_DIR = $(RELEASED_LAYOUT_DIR)/scan
RESET_DIR = $(VARIANT_BUILD)/reset_check
BENCH_DESIGN = $(DESIGN_FILE)
BENCH_DIR = $(VARIANT_BUILD)/bench

include $(wildcard tools/*.mk)
include mk/scan.mk
include mk/mutants.mk

.DEFAULT_GOAL := ci

# LAYOUT HAND-OVER
# The scan-stitched placement is the last step that CI takes.
PLACED_DEF = $(LAYOUT_DIR)/scan_stitch.def
PLACED_NETLIST = $(LAYOUT_DIR)/scan_stitch.v
FINAL_DEF = $(LAYOUT_DIR)/final.def
LAYOUT_NETLISTS = $(wildcard $(LAYOUT_DIR)/*.v $(LAYOUT_DIR)/final/*.v)

# MEMORIES
memories: $(MEMORY_LIST)

$(MEMORY_LIST): scripts/memory_list.py
	$(PYTHON) scripts/memory_list.py --out $@

# ECO SOURCES
# The patch goes onto a copy of the released sources, and the patched generator writes every case
# again from the patched model. Cases that the change leaves alone come out as committed.
ECO_PATCH = eco/$(SOURCE_ECO).patch
ECO_APPLIED = $(ECO_SOURCE)/applied
ECO_INPUTS = $(ECO_PATCH) tests/gen_cases.py tests/test_model.py $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py tests/cases/*.hex)

$(ECO_APPLIED): $(ECO_INPUTS)
	test -n "$(SOURCE_ECO)"
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests/cases
	cp -r rtl tb model $(ECO_SOURCE)/
	cp tests/gen_cases.py tests/test_model.py $(ECO_SOURCE)/tests/
	cp tests/cases/*.hex $(ECO_SOURCE)/tests/cases/
	patch -s -p1 -d $(ECO_SOURCE) -i $(CURDIR)/$(ECO_PATCH)
	$(PYTHON) $(ECO_SOURCE)/tests/gen_cases.py --out $(ECO_SOURCE)/tests/cases > $(ECO_SOURCE)/gen_cases.log
	touch $@

eco-source: $(ECO_APPLIED)

ifneq ($(SOURCE_ECO),)
$(filter $(ECO_SOURCE)/%,$(RTL_FILES) $(BENCH_FILES)): $(ECO_APPLIED) ;
endif

ifneq ($(ECO),)

# The released database comes from the grade's own flow, run without ECO.
$(RELEASED_LAYOUT_DIR)/final.odb: FORCE
	$(MAKE) --no-print-directory layout-final ECO=

$(RELEASED_LAYOUT_DIR)/final/kohala_ob.v $(RELEASED_LAYOUT_DIR)/final.def: $(RELEASED_LAYOUT_DIR)/final.odb ;
endif

# SYNTHESIS
synth: $(SYNTH_NETLIST)

# PROJECT CHECKS
check-shapes:
	$(PYTHON) scripts/check_withdrawn_shape.py $(SYNTH_NETLIST) $(LAYOUT_NETLISTS)

# The sign-off DRC's M4 spacing markers must all lie in gaps that the macro's own LEF draws.
MACRO_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef
DRC_MARKERS = $(SIGNOFF_OUT)/$(SIGNOFF_NAME)/drc/violations.txt

check-macro-spacing:
	$(PYTHON) scripts/check_macro_spacing.py --lef $(MACRO_LEF) --def $(FINAL_DEF) --violations $(DRC_MARKERS)

# DRC REVIEW
# Each sign-off run's DRC check draws a sample of the die's windows, and --seed draws others. The
# review runs that check once for each seed, each into a folder of its own, holds every marker to
# the macro-gap stand-in and counts the windows that the draws covered together. It runs outside
# make signoff and CI.
DRC_SEEDS ?= 1 2 3 4
DRC_REVIEW_DIR = $(VARIANT_BUILD)/drc_review

drc-review: layout
	mkdir -p $(DRC_REVIEW_DIR)
	for seed in $(DRC_SEEDS); do \
	  signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only drc --seed $$seed --out $(DRC_REVIEW_DIR)/seed$$seed \
	    > $(DRC_REVIEW_DIR)/seed$$seed.log 2>&1; \
	  grep -E '^(PASS|OPEN) +drc ' $(DRC_REVIEW_DIR)/seed$$seed.log || { tail -5 $(DRC_REVIEW_DIR)/seed$$seed.log; exit 1; }; \
	  $(MAKE) --no-print-directory check-macro-spacing DRC_MARKERS=$(DRC_REVIEW_DIR)/seed$$seed/drc/violations.txt || exit 1; \
	done
	$(PYTHON) scripts/drc_windows.py --def $(FINAL_DEF) $(foreach seed,$(DRC_SEEDS),$(DRC_REVIEW_DIR)/seed$(seed)/drc) \
	  | tee $(DRC_REVIEW_DIR)/windows.txt

check-slvt:
	$(PYTHON) scripts/check_slvt.py $(SYNTH_NETLIST)
	$(PYTHON) scripts/check_slvt.py $(PLACED_DEF)

# The hand-off abstract of either grade must keep release 1.0's outline, signal pins and supply
# pins, because the chip top places both grades in the same slot.
RELEASE_LEF = handoff/release-1.0/kohala_ob.lef

# A release 1.2 abstract must also equal release 1.1.1's of its grade, as make handoff builds it
# without ECO in the same checkout.
# Derivative C's abstract must differ from release 1.2's only in the outline and the pin positions.
RELEASE_12_LEF = build/eco1/handoff/kohala_ob.lef
# The power-recovery configuration's abstract must equal release 1.3's, derivative C's as make
# handoff GRADE=c builds it in the same checkout.
RELEASE_13_LEF = build/c/handoff/kohala_ob.lef

lef-compare:
ifeq ($(GRADE),c)
	$(PYTHON) scripts/compare_lef.py --new-outline $(RELEASE_12_LEF) $(HANDOFF_DIR)/kohala_ob.lef
else ifeq ($(GRADE),c_lp)
	$(PYTHON) scripts/compare_lef.py $(RELEASE_13_LEF) $(HANDOFF_DIR)/kohala_ob.lef
else
	$(PYTHON) scripts/compare_lef.py $(RELEASE_LEF) $(HANDOFF_DIR)/kohala_ob.lef
	$(if $(ECO),$(PYTHON) scripts/compare_lef.py $(GRADE_BUILD)/handoff/kohala_ob.lef $(HANDOFF_DIR)/kohala_ob.lef)
endif

# Every project check must refuse its bad case. The model read-back's tables were copied from
# make handoff-readback on the 900 MHz grade's layout of run r10, and its bad case moves one
# hold figure by 3 ps.
MODEL_COMPARE_CASE = tests/cases/model_compare
# The comparison's report was cut from make eco-compare ECO=eco1 on the 900 MHz grade in run r17,
# and its bad case expects another register to differ.
ECO_COMPARE_CASE = tests/cases/eco_compare

check-cases: reset-check-fault bench-fault ring-trace-fault
	$(MAKE) equivalence-fault EQ_NETLIST=$(PLACED_NETLIST)
	$(MAKE) bench-digests-fault ECO=eco1
	! $(PYTHON) scripts/check_withdrawn_shape.py tests/cases/withdrawn_shape.v
	! $(PYTHON) scripts/check_slvt.py tests/cases/slvt_heavy.def
	mkdir -p build/drc_no_cuts
	! $(PYTHON) scripts/drc_windows.py --def $(PLACED_DEF) build/drc_no_cuts
	$(MAKE) scan-check-case SCAN_NETLISTS=$(PLACED_NETLIST)
	! $(PYTHON) scripts/check_floorplan.py $(PLACED_DEF) --config kohala_ob_c > $(VARIANT_BUILD)/floorplan_case.txt
	grep 'FAIL outline: core width' $(VARIANT_BUILD)/floorplan_case.txt
	! $(PYTHON) scripts/check_macro_spacing.py --lef $(MACRO_LEF) --def $(PLACED_DEF) --violations tests/cases/macro_spacing_stray.txt
	! $(PYTHON) scripts/power_breakdown.py $(POWER_CASE) --config signoff/kohala_ob_c_lp.toml --def $(PLACED_DEF) \
	  2> $(VARIANT_BUILD)/power_breakdown_case.txt
	grep 'power/instances.tsv adds up to 0.400 mW' $(VARIANT_BUILD)/power_breakdown_case.txt
	! $(PYTHON) scripts/port_timing.py --modes func --corners slow --tsv /dev/null --out /dev/null tests/cases/port_timing_no_ring.tsv
	$(PYTHON) scripts/worst_paths.py $(WORST_PATHS_FIXTURE) > /dev/null
	rm -rf $(WORST_PATHS_CASE) && cp -r $(WORST_PATHS_FIXTURE) $(WORST_PATHS_CASE)
	sed -i '/ slack (/d' $(WORST_PATHS_CASE)/timing/func/SS/setup.rpt
	! cmp -s $(WORST_PATHS_FIXTURE)/timing/func/SS/setup.rpt $(WORST_PATHS_CASE)/timing/func/SS/setup.rpt
	! $(PYTHON) scripts/worst_paths.py $(WORST_PATHS_CASE) 2> $(WORST_PATHS_CASE)/error.txt
	grep 'has no slack line' $(WORST_PATHS_CASE)/error.txt
	$(PYTHON) scripts/compare_lef.py $(RELEASE_LEF) $(RELEASE_LEF)
	awk '$$1 == "PIN" { pin = $$2 } pin == "ord_data[0]" && $$1 == "RECT" { $$2 = sprintf("%.3f", $$2 + 0.144); $$4 = sprintf("%.3f", $$4 + 0.144) } 1' \
	  $(RELEASE_LEF) > build/lef_moved_pin.lef
	! $(PYTHON) scripts/compare_lef.py $(RELEASE_LEF) build/lef_moved_pin.lef
	awk '$$1 == "PIN" { pin = $$2 } pin == "rpt_data[0]" && $$1 == "RECT" { $$2 = sprintf("%.3f", $$2 + 2.0); $$4 = sprintf("%.3f", $$4 + 2.0) } 1' \
	  $(RELEASE_LEF) > build/lef_pin_order.lef
	! $(PYTHON) scripts/compare_lef.py --new-outline $(RELEASE_LEF) build/lef_pin_order.lef
	$(PYTHON) scripts/handoff_model_compare.py $(MODEL_COMPARE_CASE)/block_slow.tsv $(MODEL_COMPARE_CASE)/model_slow.tsv > /dev/null
	$(PYTHON) scripts/eco_compare.py $(ECO_COMPARE_CASE)/report.json --differs 'u_tob.credits[0]' > /dev/null
	! $(PYTHON) scripts/eco_compare.py $(ECO_COMPARE_CASE)/report.json --differs 'u_tob.credits[1]'
	awk -F'\t' 'BEGIN { OFS = "\t" } $$3 == "orders" && $$4 == "hold" { $$5 = sprintf("%.2f", $$5 + 3) } 1' \
	  $(MODEL_COMPARE_CASE)/model_slow.tsv > build/model_shifted_slow.tsv
	! $(PYTHON) scripts/handoff_model_compare.py $(MODEL_COMPARE_CASE)/block_slow.tsv build/model_shifted_slow.tsv

# POWER BREAKDOWN
# A power run of the sign-off command, broken down by kind of cell, register group, placement region,
# clock tree and hold buffers (scripts/power_breakdown.py). POWER_RUN is the run's folder and
# POWER_DEF the DEF that it judged; the bad case is a run whose cells miss one of its figures.
POWER_RUN ?= $(SIGNOFF_OUT)/$(SIGNOFF_NAME)
POWER_DEF ?= $(FINAL_DEF)
POWER_CASE = tests/cases/power_breakdown

power-breakdown:
	$(PYTHON) scripts/power_breakdown.py $(POWER_RUN) --config $(SIGNOFF_CONFIG) --def $(POWER_DEF) \
	  --out $(POWER_RUN)/power_breakdown.txt --tsv $(POWER_RUN)/power_breakdown.tsv > /dev/null
	cat $(POWER_RUN)/power_breakdown.txt

# BENCH DIGESTS
# The build copy's testbench, models and cases must stay release 1.2's whatever patch made the copy:
# handoff/release-1.2/bench.sha256 holds their digests, taken in the build copy of a clean checkout
# of release 1.2 (tag v1.2, make eco-source ECO=eco1) by bench-digests-write. The bad case applies
# tests/cases/bench_touch.patch, which changes one line of the testbench, to a copy.
BENCH_DIGESTS = handoff/release-1.2/bench.sha256
BENCH_COPY ?= $(ECO_SOURCE)
BENCH_TOUCHED = build/bench_touched

bench-digests: $(ECO_APPLIED)
	test -d $(BENCH_COPY)/tb && test -d $(BENCH_COPY)/tests/cases
	cd $(BENCH_COPY) && sha256sum --check --strict --quiet $(CURDIR)/$(BENCH_DIGESTS)
	cd $(BENCH_COPY) && find tb tests -type f | sort | diff - <(awk '{ print $$2 }' $(CURDIR)/$(BENCH_DIGESTS))
	@echo "bench digests: $$(wc -l < $(BENCH_DIGESTS)) files of $(BENCH_COPY) are release 1.2's"

bench-digests-write: $(ECO_APPLIED)
	cd $(ECO_SOURCE) && find tb tests -type f | sort | xargs sha256sum > $(CURDIR)/$(BENCH_DIGESTS)

bench-digests-fault: $(ECO_APPLIED)
	rm -rf $(BENCH_TOUCHED)
	mkdir -p $(BENCH_TOUCHED)
	cp -r $(ECO_SOURCE)/tb $(ECO_SOURCE)/tests $(BENCH_TOUCHED)/
	patch -s -p1 -d $(BENCH_TOUCHED) -i $(CURDIR)/tests/cases/bench_touch.patch
	! $(MAKE) --no-print-directory bench-digests BENCH_COPY=$(BENCH_TOUCHED) > $(BENCH_TOUCHED).log 2>&1
	grep -q 'kohala_ob_tb.sv: FAILED' $(BENCH_TOUCHED).log

# SIGN-OFF
signoff-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function$(GRADE_SUFFIX)

# The lock, the design file and the testbench of one configuration, for CI. An ECO configuration
# needs its patched copy first.
signoff-bench: $(if $(ECO),$(ECO_APPLIED))
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/bench$(GRADE_SUFFIX)$(ECO_SUFFIX)

signoff-lock:
	signoff run $(SIGNOFF_CONFIG) --only lock --out $(SIGNOFF_OUT)/lock$(GRADE_SUFFIX)

signoff-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early$(GRADE_SUFFIX)

# One configuration, chosen by GRADE and ECO. An ECO configuration also repeats the comparison of
# the released and the patched RTL.
signoff-config: layout
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record; status=$$?; \
	  $(MAKE) check-shapes reset-check scan-check check-macro-spacing && \
	  $(MAKE) check-slvt PLACED_DEF=$(FINAL_DEF) && \
	  $(if $(ECO),$(MAKE) eco-compare eco-cases &&) \
	  $(if $(filter c_lp,$(GRADE)),$(MAKE) bench-digests &&) exit $$status

# Every configuration: each grade's release 1.1.1 and then its release 1.2, the two grades side by
# side, derivative C and then its power-recovery configuration after the 900 MHz grade's two (on
# that grade's release 1.2 sources), and then the check that the frozen flow still gives the
# released final DEFs.
signoff:
	$(MAKE) -j2 signoff-chain-900m signoff-grade-1g
	$(MAKE) released-check

signoff-chain-900m:
	$(MAKE) --no-print-directory signoff-grade-900m; grade=$$?; \
	  $(MAKE) --no-print-directory signoff-config GRADE=c; tile=$$?; \
	  $(MAKE) --no-print-directory signoff-config GRADE=c_lp; power=$$?; \
	  test $$grade -eq 0 && test $$tile -eq 0 && test $$power -eq 0

signoff-grade-%:
	$(MAKE) --no-print-directory signoff-config GRADE=$* ECO=; released=$$?; \
	  $(MAKE) --no-print-directory signoff-config GRADE=$* ECO=eco1; changed=$$?; \
	  test $$released -eq 0 && test $$changed -eq 0

# ECO BAD CASES
# The edit must refuse a target netlist that agrees with the released one, and the splice a scratch
# DEF whose changed nets carry no wiring.
eco-cases: $(LAYOUT_DIR)/final.odb
	test -n "$(ECO)"
	! $(PYTHON) scripts/eco_edit.py --released $(RELEASED_LAYOUT_DIR)/final/kohala_ob.v --target $(RELEASED_SYNTH_NETLIST) \
	  --registers '$(ECO_REGISTERS)' --lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM --masters $(ECO_MASTERS) \
	  --out $(ECO_EDIT_DIR)/case_edit.tsv --report $(ECO_EDIT_DIR)/case_report.txt 2> $(ECO_EDIT_DIR)/case_edit.log
	grep -q 'agree on every changed register' $(ECO_EDIT_DIR)/case_edit.log
	! $(PYTHON) scripts/eco_splice.py --patched $(ECO_EDIT_DIR)/patched.def --rerouted $(ECO_EDIT_DIR)/patched.def \
	  --nets $(ECO_EDIT_DIR)/changed_nets.txt --out $(ECO_EDIT_DIR)/case_spliced.def 2> $(ECO_EDIT_DIR)/case_splice.log
	grep -q 'has no wiring in the rerouted DEF' $(ECO_EDIT_DIR)/case_splice.log

# RELEASED LAYOUTS
# The digests of both grades' release 1.1.1 final DEFs come from run r16, which built that release
# from a clean checkout. Those of release 1.2 (both grades) and release 1.3 (derivative C) were taken
# from a rebuild of run r21 whose digests begin as runs r18 and r20 recorded them. The bad case holds
# release 1.1.1's digests against the release 1.2 DEFs, which must differ.
RELEASED_DIGESTS = handoff/release-1.1.1/final_def.sha256 handoff/release-1.2/final_def.sha256 \
	handoff/release-1.3/final_def.sha256

released-check:
	cat $(RELEASED_DIGESTS) | sha256sum --check
	test -f build/eco1/layout/final.def && test -f build/1g/eco1/layout/final.def
	sed 's#/layout/final.def$$#/eco1/layout/final.def#' $(firstword $(RELEASED_DIGESTS)) > build/released_digests_case.sha256
	! sha256sum --check --status build/released_digests_case.sha256

# RUN RECORD
# The worst paths come from the last full sign-off of the grade. The fixture is cut from a sign-off
# folder by worst-paths-fixture (run r10's in the committed copy), and its bad case in check-cases
# is the fixture without the slack lines of its setup report.
WORST_PATHS_RUN = $(SIGNOFF_OUT)/$(SIGNOFF_NAME)
WORST_PATHS_FIXTURE = tests/cases/worst_paths
WORST_PATHS_CASE = $(VARIANT_BUILD)/worst_paths_case

worst-paths-fixture:
	rm -rf $(WORST_PATHS_FIXTURE)/timing
	for corner in SS FF; do \
	  side=$$(test $$corner = SS && echo max || echo min); \
	  mkdir -p $(WORST_PATHS_FIXTURE)/timing/func/$$corner; \
	  { awk -F'\t' -v side=$$side '$$1 == "slack" && $$2 == side' $(WORST_PATHS_RUN)/timing/func/$$corner/sta.tsv | sort -t$$'\t' -k5,5g | head -8; \
	    awk -F'\t' '$$1 == "worst" || $$1 == "end"' $(WORST_PATHS_RUN)/timing/func/$$corner/sta.tsv; } \
	    > $(WORST_PATHS_FIXTURE)/timing/func/$$corner/sta.tsv; \
	done
	start=$$(awk -F'\t' '$$1 == "slack" && $$2 == "max"' $(WORST_PATHS_FIXTURE)/timing/func/SS/sta.tsv | head -1 | cut -f7 | sed 's#/[A-Z]*$$##'); \
	  awk -v start="Startpoint: $$start" 'index($$0, start) == 1 { keep = 1 } keep { print } keep && / slack \(/ { exit }' \
	  $(WORST_PATHS_RUN)/timing/func/SS/setup.rpt > $(WORST_PATHS_FIXTURE)/timing/func/SS/setup.rpt
	$(PYTHON) scripts/worst_paths.py $(WORST_PATHS_FIXTURE) > /dev/null

worst-paths:
	rm -f $(VARIANT_BUILD)/worst_paths.txt
	$(PYTHON) scripts/worst_paths.py $(WORST_PATHS_RUN) > $(VARIANT_BUILD)/worst_paths.tmp
	mv $(VARIANT_BUILD)/worst_paths.tmp $(VARIANT_BUILD)/worst_paths.txt
	cat $(VARIANT_BUILD)/worst_paths.txt

# README PICTURE
# The committed picture is the routed layout's signal view, scaled down.
doc-picture: $(LAYOUT_DIR)/pictures/final.png
	convert $< -resize 640x -colors 64 PNG8:doc/layout$(GRADE_SUFFIX).png

# The congestion map beside it: each signal layer's use of its own tracks at the clock tree's
# global route, scaled down.
doc-congestion: $(LAYOUT_DIR)/pictures/congestion.png
	convert $< -resize 640x -colors 64 PNG8:doc/congestion$(GRADE_SUFFIX).png

# CONTINUOUS INTEGRATION
# Two halves run side by side once the memory list and release 1.2's patched copy are made. The first
# checks the function and the released grades: the testbench, coverage and mutants on the RTL, the ring
# step traces of core_reset and ring_update at 1.0 ns as well as at 1.111 ns, each configuration's lock,
# release 1.2's lock, design and testbench checks on the patched copy, the bench digests, and the
# 900 MHz grade's release 1.1.1 placement with its equivalence, scan and project checks (make
# released-check holds that grade's final layouts by digest). The second synthesizes and places the
# newest layout, the power-recovery configuration (c_lp), proves its netlist equal to the patched RTL
# and its placement equal to the netlist, shifts its scan chains and runs the early sign-off on it,
# which takes about eight minutes. Each half runs its own steps one at a time.
ci: memories
	$(MAKE) eco-source ECO=eco1
	$(MAKE) -j2 --output-sync=recurse ci-released ci-newest

ci-released:
	$(MAKE) -j1 bench ring-trace signoff-function layout-ci
	$(MAKE) -j1 signoff-lock GRADE=1g
	$(MAKE) -j1 signoff-lock GRADE=c
	$(MAKE) -j1 signoff-lock GRADE=c_lp
	$(MAKE) -j1 signoff-bench ECO=eco1
	$(MAKE) -j1 signoff-bench ECO=eco1 GRADE=1g
	$(MAKE) -j1 bench-digests ECO=eco1
	$(MAKE) -j1 equivalence EQ_NETLIST=$(PLACED_NETLIST) EQ_NAME=placed
	$(MAKE) -j1 check-shapes check-slvt reset-check check-cases
	$(MAKE) -j1 scan-check SCAN_NETLISTS=$(PLACED_NETLIST)

ci-newest:
	$(MAKE) -j1 layout-ci GRADE=c_lp
	$(MAKE) -j1 equivalence GRADE=c_lp EQ_NETLIST=build/c_lp/layout/scan_stitch.v EQ_NAME=placed
	$(MAKE) -j1 scan-check GRADE=c_lp SCAN_NETLISTS=build/c_lp/layout/scan_stitch.v
	$(MAKE) -j1 signoff-early GRADE=c_lp

.PHONY: doc-picture doc-congestion memories eco-source synth power-breakdown bench-digests bench-digests-write bench-digests-fault check-shapes check-macro-spacing check-slvt lef-compare drc-review check-cases signoff-function signoff-bench signoff-lock signoff-early signoff-config signoff signoff-chain-900m eco-cases released-check worst-paths worst-paths-fixture ci ci-released ci-newest
