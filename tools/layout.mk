# The hand-off rules read this file ahead of the Makefile's own include, so it guards itself.
ifndef layout_mk_read
layout_mk_read := 1

# SETTINGS
LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= build/synth/kohala_ob.v
LAYOUT_GRADE ?= 900m
LAYOUT_SDC ?= constraints/flow.sdc
LAYOUT_THREADS ?= 8
LAYOUT_CORNERS ?= slow fast
MEMORY_LIST ?= build/memories/memory_list.tsv
PYTHON_EXE ?= python3

# Skew limit of the tree builder, in ps. Port registers may lie 5% of the clk period
# (56 ps) from the mean arrival, and the tree takes 30 ps of that to leave routing the rest.
LAYOUT_CTS_ARGS ?= -max_skew 30

LAYOUT_PNR = laypnr -no_splash -threads $(LAYOUT_THREADS) -exit
LAYOUT_PICTURE = QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(LAYOUT_DIR))/runtime openroad -no_splash -exit
LAYOUT_ENV = LAYOUT_GRADE=$(LAYOUT_GRADE) RESULTS_DIR=$(abspath $(LAYOUT_DIR)) \
	REPORTS_DIR=$(abspath $(LAYOUT_DIR))/reports \
	SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
	SDC_FILE=$(abspath $(LAYOUT_SDC)) \
	CTS_ARGS="$(LAYOUT_CTS_ARGS)"

LAYOUT_STAMPS = $(LAYOUT_DIR)/stamps
layout_stamp = $(addprefix $(LAYOUT_STAMPS)/,$(addsuffix .sha,$(1)))

# CONTENT STAMPS
# Stages depend on stamps of their inputs, so that one runs again only when a script, a
# setting, the netlist, the constraints or an earlier checkpoint has changed in content.
# The recipe always runs but rewrites the stamp only when the hash changes, and make
# looks at the stamp's time again after the recipe.
$(LAYOUT_STAMPS)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# STAGES
# Each stage reads the checkpoint of the one before it and writes its own. The arguments
# are the stage, its script and its inputs besides the script, the settings and the
# constraints, which every stage reads.
LAYOUT_CONSTRAINTS ?= $(sort $(LAYOUT_SDC) $(wildcard constraints/*.sdc))
# A derived configuration's settings follow those that it derives from: grade_c.tcl, then grade_c_lp.tcl.
layout_grade_parts = $(subst _, ,$(LAYOUT_GRADE))
LAYOUT_SETTINGS = flow/settings.tcl $(wildcard $(foreach count,$(shell seq $(words $(layout_grade_parts))),\
	flow/grade_$(subst $(space),_,$(wordlist 1,$(count),$(layout_grade_parts))).tcl))

define layout_stage
$(LAYOUT_DIR)/$(1).odb: $(call layout_stamp,flow/$(2).tcl $(LAYOUT_SETTINGS) $(LAYOUT_CONSTRAINTS) $(3))
	@mkdir -p $(LAYOUT_DIR)/logs
	@start=$$$$(date +%s); \
	$(LAYOUT_ENV) $(LAYOUT_PNR) -log $(LAYOUT_DIR)/logs/$(1).log flow/$(2).tcl > /dev/null || \
	  { tail -20 $(LAYOUT_DIR)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" | tee -a $(LAYOUT_DIR)/logs/times.txt

.PHONY: layout-$(1)
layout-$(1): $(LAYOUT_DIR)/$(1).odb
endef

ifeq ($(ECO),)
$(eval $(call layout_stage,floorplan,floorplan,$(LAYOUT_NETLIST) $(MEMORY_LIST) flow/kohala_ob.pins))
$(eval $(call layout_stage,pdn,pdn,$(LAYOUT_DIR)/floorplan.odb))
$(eval $(call layout_stage,scan_swap,scan_swap,$(LAYOUT_DIR)/pdn.odb))
$(eval $(call layout_stage,place,place,$(LAYOUT_DIR)/scan_swap.odb))
$(eval $(call layout_stage,scan_stitch,scan_stitch,$(LAYOUT_DIR)/place.odb))
$(eval $(call layout_stage,detail_place,detail_place,$(LAYOUT_DIR)/scan_stitch.odb))
$(eval $(call layout_stage,cts,cts,$(LAYOUT_DIR)/detail_place.odb))
$(eval $(call layout_stage,route,route,$(LAYOUT_DIR)/cts.odb))
$(eval $(call layout_stage,eco,eco,$(LAYOUT_DIR)/route.odb))
$(eval $(call layout_stage,final,finish,$(LAYOUT_DIR)/eco.odb))
else
# FUNCTIONAL ECO
# The grade's released final database is changed in place of the stages above. The edit comes from
# the released netlist and the one synthesized from the patched RTL, the patch stage makes it and
# fills the gaps, the changed nets alone are routed in a scratch copy, and their wiring is spliced
# into the patched DEF. The new cell may take the masters that the layout's repair may use.
ECO_EDIT_DIR = $(LAYOUT_DIR)/eco
ECO_MASTERS ?= INVx1_ASAP7_75t_R,NAND2x1_ASAP7_75t_R,NOR2x1_ASAP7_75t_R,AND2x2_ASAP7_75t_R,OR2x2_ASAP7_75t_R
ECO_REGISTERS ?= u_tob.credits[
ECO_ENV = $(LAYOUT_ENV) ECO_DIR=$(abspath $(ECO_EDIT_DIR)) ECO_START=$(abspath $(RELEASED_LAYOUT_DIR))/final.odb \
	ECO_EDIT=$(abspath $(ECO_EDIT_DIR))/edit.tsv

$(ECO_EDIT_DIR)/edit.tsv: $(call layout_stamp,scripts/eco_edit.py $(RELEASED_LAYOUT_DIR)/final/kohala_ob.v $(SYNTH_DIR)/kohala_ob.v)
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/eco_edit.py --released $(RELEASED_LAYOUT_DIR)/final/kohala_ob.v --target $(SYNTH_DIR)/kohala_ob.v \
	  --registers '$(ECO_REGISTERS)' --lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM --masters $(ECO_MASTERS) \
	  --prefix $(ECO)_credit_limit --out $@.new --report $(ECO_EDIT_DIR)/edit_report.txt
	mv $@.new $@

$(ECO_EDIT_DIR)/patched.def: $(call layout_stamp,flow/functional_eco.tcl $(LAYOUT_SETTINGS) $(LAYOUT_CONSTRAINTS) \
	$(RELEASED_LAYOUT_DIR)/final.odb $(ECO_EDIT_DIR)/edit.tsv)
	@mkdir -p $(LAYOUT_DIR)/logs
	$(ECO_ENV) $(LAYOUT_PNR) -log $(LAYOUT_DIR)/logs/eco_patch.log flow/functional_eco.tcl > /dev/null || \
	  { tail -20 $(LAYOUT_DIR)/logs/eco_patch.log; exit 1; }
	grep '^ECO:' $(LAYOUT_DIR)/logs/eco_patch.log

$(ECO_EDIT_DIR)/rerouted.def: $(call layout_stamp,flow/functional_eco_route.tcl $(LAYOUT_SETTINGS) $(ECO_EDIT_DIR)/patched.def)
	$(ECO_ENV) $(LAYOUT_PNR) -log $(LAYOUT_DIR)/logs/eco_route.log flow/functional_eco_route.tcl > /dev/null || \
	  { tail -20 $(LAYOUT_DIR)/logs/eco_route.log; exit 1; }
	grep -E '^ECO:|Number of violations' $(LAYOUT_DIR)/logs/eco_route.log | tail -2

$(ECO_EDIT_DIR)/spliced.def: $(call layout_stamp,scripts/eco_splice.py $(ECO_EDIT_DIR)/patched.def $(ECO_EDIT_DIR)/rerouted.def)
	$(PYTHON_EXE) scripts/eco_splice.py --patched $(ECO_EDIT_DIR)/patched.def --rerouted $(ECO_EDIT_DIR)/rerouted.def \
	  --nets $(ECO_EDIT_DIR)/changed_nets.txt --out $@

$(LAYOUT_DIR)/final.odb: $(call layout_stamp,flow/functional_eco_finish.tcl $(LAYOUT_SETTINGS) $(LAYOUT_CONSTRAINTS) $(ECO_EDIT_DIR)/spliced.def)
	$(ECO_ENV) $(LAYOUT_PNR) -log $(LAYOUT_DIR)/logs/final.log flow/functional_eco_finish.tcl > /dev/null || \
	  { tail -20 $(LAYOUT_DIR)/logs/final.log; exit 1; }

.PHONY: layout-final
layout-final: $(LAYOUT_DIR)/final.odb

# The picture around the new cells, with the marks that the finish stage lists
$(LAYOUT_DIR)/pictures/eco_marked.png: $(LAYOUT_DIR)/final.odb flow/eco_picture.tcl scripts/mark_picture.py
	@mkdir -p $(LAYOUT_DIR)/runtime
	chmod 700 $(LAYOUT_DIR)/runtime
	$(ECO_ENV) $(LAYOUT_PICTURE) flow/eco_picture.tcl > $(LAYOUT_DIR)/logs/picture_eco.log
	$(PYTHON_EXE) scripts/mark_picture.py $(LAYOUT_DIR)/pictures/eco.png $(ECO_EDIT_DIR)/marks.tsv \
	  $(LAYOUT_DIR)/pictures/eco_area.tsv --out $@

.PHONY: layout-picture-eco
layout-picture-eco: $(LAYOUT_DIR)/pictures/eco_marked.png
endif

# TIMING MODELS
# One session a corner.
LAYOUT_MODELS = $(foreach corner,$(LAYOUT_CORNERS),$(LAYOUT_DIR)/final/kohala_ob.$(corner).lib)
$(LAYOUT_DIR)/final/kohala_ob.%.lib: $(call layout_stamp,flow/timing_model.tcl $(LAYOUT_SETTINGS) $(LAYOUT_CONSTRAINTS) $(LAYOUT_DIR)/final.odb)
	$(LAYOUT_ENV) MODEL_CORNER=$* $(LAYOUT_PNR) -log $(LAYOUT_DIR)/logs/model_$*.log flow/timing_model.tcl > /dev/null

# PORT TIMING
# One session a mode and corner, each with the mode's own constraints, and then one table.
PORT_TIMING_MODES = func shift
PORT_TIMING_TABLES = $(foreach mode,$(PORT_TIMING_MODES),$(foreach corner,$(LAYOUT_CORNERS),\
	$(LAYOUT_DIR)/reports/port_timing_$(mode)_$(corner).tsv))

$(PORT_TIMING_TABLES): $(LAYOUT_DIR)/reports/port_timing_%.tsv: $(call layout_stamp,flow/port_timing.tcl $(LAYOUT_SETTINGS) $(LAYOUT_CONSTRAINTS) $(LAYOUT_DIR)/final.odb)
	$(LAYOUT_ENV) LAYOUT_THREADS=$(LAYOUT_THREADS) PORT_TIMING_MODE=$(firstword $(subst _, ,$*)) \
	  PORT_TIMING_CORNER=$(lastword $(subst _, ,$*)) $(LAYOUT_PNR) -log $(LAYOUT_DIR)/logs/port_timing_$*.log \
	  flow/port_timing.tcl > /dev/null || { tail -20 $(LAYOUT_DIR)/logs/port_timing_$*.log; exit 1; }

$(LAYOUT_DIR)/reports/port_timing.txt: $(call layout_stamp,scripts/port_timing.py $(PORT_TIMING_TABLES))
	$(PYTHON_EXE) scripts/port_timing.py --modes $(PORT_TIMING_MODES) --corners $(LAYOUT_CORNERS) \
	  --tsv $(LAYOUT_DIR)/reports/port_timing.tsv --out $@ $(PORT_TIMING_TABLES)

# STAGE VIEWS
# The placed and final stages also write their DEF and netlist.
$(LAYOUT_DIR)/scan_stitch.def $(LAYOUT_DIR)/scan_stitch.v: $(LAYOUT_DIR)/scan_stitch.odb ;
$(LAYOUT_DIR)/final.def: $(LAYOUT_DIR)/final.odb ;

# GDS
$(LAYOUT_DIR)/final.gds: $(call layout_stamp,scripts/merge_gds.py $(LAYOUT_DIR)/final.odb)
	$(PYTHON_EXE) scripts/merge_gds.py --def $(LAYOUT_DIR)/final.def --out $@

# PICTURES
layout-picture-%: $(LAYOUT_DIR)/%.odb
	@mkdir -p $(LAYOUT_DIR)/runtime
	$(LAYOUT_ENV) PICTURE_STAGE=$* $(LAYOUT_PICTURE) flow/picture.tcl > $(LAYOUT_DIR)/logs/picture_$*.log

# CONGESTION MAP
# The route stage's first global route, run again on the clock tree's placement, writes its guides,
# and the map of each gcell's track use is drawn from them.
CONGESTION_REGIONS ?=
$(LAYOUT_DIR)/pictures/congestion.png: $(call layout_stamp,flow/congestion_map.tcl $(LAYOUT_SETTINGS) $(LAYOUT_CONSTRAINTS) \
	$(LAYOUT_DIR)/cts.odb scripts/congestion_map.py)
	@mkdir -p $(@D)
	$(LAYOUT_ENV) $(LAYOUT_PNR) -log $(LAYOUT_DIR)/logs/congestion_map.log flow/congestion_map.tcl > /dev/null || \
	  { tail -20 $(LAYOUT_DIR)/logs/congestion_map.log; exit 1; }
	$(PYTHON_EXE) scripts/congestion_map.py $(LAYOUT_DIR)/reports/global_route.guide $(LAYOUT_DIR)/cts.def \
	  $(CONGESTION_REGIONS) --out $@ > $(LAYOUT_DIR)/reports/congestion_map.txt || \
	  { cat $(LAYOUT_DIR)/reports/congestion_map.txt; rm -f $@; exit 1; }
	cat $(LAYOUT_DIR)/reports/congestion_map.txt

.PHONY: layout-congestion-map
layout-congestion-map: $(LAYOUT_DIR)/pictures/congestion.png

# CHECKS
# Each configuration's floorplan and scan targets come from flow/check_targets.tsv.
CHECK_CONFIG ?= kohala_ob
layout-check-placed: $(LAYOUT_DIR)/scan_stitch.def
	$(PYTHON_EXE) scripts/check_floorplan.py $(LAYOUT_DIR)/scan_stitch.def --config $(CHECK_CONFIG)

layout-check-final: $(LAYOUT_DIR)/final.def
	$(PYTHON_EXE) scripts/check_floorplan.py $(LAYOUT_DIR)/final.def --config $(CHECK_CONFIG) --routed \
	  $(if $(ECO),--chains $(RELEASED_LAYOUT_DIR)/scan/chains.txt)

# Clock arrivals at the port registers, one session a corner.
layout-clock-report-%: $(LAYOUT_DIR)/%.odb
	for corner in $(LAYOUT_CORNERS); do \
	  $(LAYOUT_ENV) CLOCK_REPORT_STAGE=$* CLOCK_REPORT_CORNER=$$corner $(LAYOUT_PNR) \
	    -log $(LAYOUT_DIR)/logs/clock_report_$*_$$corner.log scripts/clock_report.tcl > /dev/null || exit 1; \
	done
	$(PYTHON_EXE) scripts/clock_report.py $(foreach corner,$(LAYOUT_CORNERS),$(LAYOUT_DIR)/reports/clock_arrivals_$*_$(corner).tsv)

layout-pins:
	$(PYTHON_EXE) scripts/make_pin_list.py --top rtl/kohala_ob.sv -o flow/kohala_ob.pins

# GROUPS
.PHONY: layout layout-ci layout-models layout-gds layout-port-timing layout-check-placed layout-check-final layout-pins
layout-ci: $(LAYOUT_DIR)/scan_stitch.odb layout-check-placed
layout-models: $(LAYOUT_MODELS)
layout-gds: $(LAYOUT_DIR)/final.gds
layout-port-timing: $(LAYOUT_DIR)/reports/port_timing.txt
layout: layout-final layout-models layout-gds layout-port-timing layout-check-final layout-clock-report-final layout-picture-final \
	$(if $(ECO),layout-picture-eco)

endif
