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
else
$(error GRADE is 900m or 1g, not $(GRADE))
endif
$(shell mkdir -p $(GRADE_BUILD))
SIGNOFF_NAME = kohala_ob$(GRADE_SUFFIX)
SIGNOFF_CONFIG = signoff/$(SIGNOFF_NAME).toml
SIGNOFF_OUT = build/signoff
SYNTH_DIR = $(GRADE_BUILD)/synth
SYNTH_SDC = constraints/func$(GRADE_SUFFIX).sdc
SDC_FILES = constraints/common.sdc constraints/ports.sdc $(SYNTH_SDC)
LAYOUT_GRADE = $(GRADE)
LAYOUT_DIR = $(GRADE_BUILD)/layout
LAYOUT_NETLIST = $(SYNTH_DIR)/kohala_ob.v
LAYOUT_SDC = constraints/flow$(GRADE_SUFFIX).sdc
LAYOUT_CONSTRAINTS = $(sort $(LAYOUT_SDC) $(SDC_FILES) constraints/shift.sdc)
HANDOFF_DIR = $(GRADE_BUILD)/handoff
SCAN_CHECK_DIR = $(GRADE_BUILD)/scan_check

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

check-slvt:
	$(PYTHON) scripts/check_slvt.py $(SYNTH_NETLIST)
	$(PYTHON) scripts/check_slvt.py $(PLACED_DEF)

# Every project check must refuse its bad case.
check-cases: reset-check-fault bench-fault
	$(MAKE) equivalence-fault EQ_NETLIST=$(PLACED_NETLIST)
	! $(PYTHON) scripts/check_withdrawn_shape.py tests/cases/withdrawn_shape.v
	! $(PYTHON) scripts/check_slvt.py tests/cases/slvt_heavy.def
	$(MAKE) scan-check-case SCAN_NETLISTS=$(PLACED_NETLIST)
	! $(PYTHON) scripts/check_macro_spacing.py --lef $(MACRO_LEF) --def $(PLACED_DEF) --violations tests/cases/macro_spacing_stray.txt
	! $(PYTHON) scripts/port_timing.py --modes func --corners slow --tsv /dev/null --out /dev/null tests/cases/port_timing_no_ring.tsv

# SIGN-OFF
signoff-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

signoff-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_DEF) --out build/signoff/early

signoff: layout
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record; status=$$?; \
	  $(MAKE) check-shapes reset-check scan-check check-macro-spacing && \
	  $(MAKE) check-slvt PLACED_DEF=$(FINAL_DEF) && exit $$status

# README PICTURE
# The committed picture is the routed layout's signal view, scaled down.
doc-picture: $(LAYOUT_DIR)/pictures/final.png
	convert $< -resize 640x -colors 64 PNG8:doc/layout.png

# CONTINUOUS INTEGRATION
ci: memories bench signoff-function layout-ci signoff-early
	$(MAKE) equivalence EQ_NETLIST=$(PLACED_NETLIST) EQ_NAME=placed
	$(MAKE) check-shapes check-slvt reset-check check-cases
	$(MAKE) scan-check SCAN_NETLISTS=$(PLACED_NETLIST)

.PHONY: doc-picture memories synth check-shapes check-macro-spacing check-slvt check-cases signoff-function signoff-early signoff ci
