include tools/layout.mk

# HAND-OFF
# The views that the chip top receives, copied from the routed layout or written from its
# database, with a manifest of the commit and run.
HANDOFF_DIR ?= build/handoff
HANDOFF_MODES = func shift
RUN ?= unnamed

HANDOFF_COPIES = $(HANDOFF_DIR)/kohala_ob.gds $(HANDOFF_DIR)/kohala_ob.v $(HANDOFF_DIR)/kohala_ob.lef \
	$(foreach corner,$(LAYOUT_CORNERS),$(HANDOFF_DIR)/kohala_ob.$(corner).lib $(HANDOFF_DIR)/kohala_ob.$(corner).spef) \
	$(HANDOFF_DIR)/kohala_ob.pins $(HANDOFF_DIR)/memory_list.tsv
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(LAYOUT_CORNERS),$(HANDOFF_DIR)/kohala_ob.$(mode).$(corner).sdc))
HANDOFF_NETLIST = $(HANDOFF_DIR)/kohala_ob.lvs.v
HANDOFF_FILES = $(HANDOFF_COPIES) $(HANDOFF_SDCS) $(HANDOFF_NETLIST)

# COPIES
# The final stage writes its netlist beside final.odb, and the models come after it.
define handoff_copy
$(HANDOFF_DIR)/$(1): $(2) $(3)
	@mkdir -p $$(@D)
	cp $(2) $$@
endef

$(eval $(call handoff_copy,kohala_ob.gds,$(LAYOUT_DIR)/final.gds))
$(eval $(call handoff_copy,kohala_ob.v,$(LAYOUT_DIR)/final/kohala_ob.v,$(LAYOUT_DIR)/final.odb))
$(foreach corner,$(LAYOUT_CORNERS),\
  $(eval $(call handoff_copy,kohala_ob.$(corner).lib,$(LAYOUT_DIR)/final/kohala_ob.$(corner).lib)))
$(eval $(call handoff_copy,kohala_ob.pins,flow/kohala_ob.pins))
$(eval $(call handoff_copy,memory_list.tsv,$(MEMORY_LIST)))

# ABSTRACT
# The final stage's abstract blocks every layer over the whole outline. The hand-off copy
# opens the supply layer but for the VDD and VSS pins, so that the chip top can join them.
$(HANDOFF_DIR)/kohala_ob.lef: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def scripts/handoff_lef.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/handoff_lef.py --lef $(LAYOUT_DIR)/final/kohala_ob.lef --def $(LAYOUT_DIR)/final.def --out $@

# PARASITICS
# The scan stitch names its chain ends scan_out[N]_chain, which the SPEF writer leaves
# unescaped. A reader of the netlist would drop those nets' parasitics, so the hand-off
# copy escapes them.
$(foreach corner,$(LAYOUT_CORNERS),$(HANDOFF_DIR)/kohala_ob.$(corner).spef): \
$(HANDOFF_DIR)/kohala_ob.%.spef: $(LAYOUT_DIR)/final.odb scripts/handoff_spef.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/handoff_spef.py $(LAYOUT_DIR)/final/kohala_ob.$*.spef $@

# CONSTRAINTS
# One session a mode and corner, since the port delays carry that corner's clock arrival.
$(HANDOFF_SDCS): $(HANDOFF_DIR)/kohala_ob.%.sdc: $(call layout_stamp,flow/handoff_sdc.tcl $(LAYOUT_SETTINGS) $(LAYOUT_CONSTRAINTS) $(LAYOUT_DIR)/final.odb)
	@mkdir -p $(@D)
	$(LAYOUT_ENV) LAYOUT_THREADS=$(LAYOUT_THREADS) HANDOFF_MODE=$(basename $*) HANDOFF_CORNER=$(subst .,,$(suffix $*)) \
	  HANDOFF_SDC=$(abspath $@) $(LAYOUT_PNR) -log $(LAYOUT_DIR)/logs/handoff_sdc_$*.log flow/handoff_sdc.tcl > /dev/null || \
	  { tail -20 $(LAYOUT_DIR)/logs/handoff_sdc_$*.log; exit 1; }

# LVS NETLIST
$(HANDOFF_NETLIST): $(call layout_stamp,scripts/handoff_netlist.tcl $(LAYOUT_SETTINGS) $(LAYOUT_DIR)/final.odb)
	@mkdir -p $(@D)
	$(LAYOUT_ENV) LAYOUT_THREADS=$(LAYOUT_THREADS) HANDOFF_NETLIST=$(abspath $@) \
	  $(LAYOUT_PNR) -log $(LAYOUT_DIR)/logs/handoff_netlist.log scripts/handoff_netlist.tcl > /dev/null || \
	  { tail -20 $(LAYOUT_DIR)/logs/handoff_netlist.log; exit 1; }

# MANIFEST
# Written on every call, so that it names the commit and run of this call.
handoff: layout $(HANDOFF_FILES)
	$(PYTHON_EXE) scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --run "$(RUN)" $(notdir $(HANDOFF_FILES))

.PHONY: handoff

# READ-BACK
# The views read as the chip top reads them: the abstract in a scratch floorplan, the models
# beside the block's own timing, and each SDC with the hand-off netlist and parasitics alone.
# It runs once for the record, outside CI.
READBACK_DIR ?= $(LAYOUT_DIR)/readback
READBACK_ENV = $(LAYOUT_ENV) LAYOUT_THREADS=$(LAYOUT_THREADS) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
	READBACK_DIR=$(abspath $(READBACK_DIR))

handoff-readback: handoff
	rm -rf $(READBACK_DIR)
	mkdir -p $(READBACK_DIR)/empty
	$(READBACK_ENV) $(LAYOUT_PNR) -log $(READBACK_DIR)/lef.log flow/readback_lef.tcl > /dev/null || \
	  { tail -20 $(READBACK_DIR)/lef.log; exit 1; }
	for corner in $(LAYOUT_CORNERS); do for view in block model; do \
	  $(READBACK_ENV) READBACK_VIEW=$$view READBACK_CORNER=$$corner $(LAYOUT_PNR) \
	    -log $(READBACK_DIR)/model_$${view}_$$corner.log flow/readback_model.tcl > /dev/null || \
	    { tail -20 $(READBACK_DIR)/model_$${view}_$$corner.log; exit 1; }; \
	done; \
	$(PYTHON_EXE) scripts/handoff_model_compare.py $(READBACK_DIR)/model_block_$$corner.tsv \
	  $(READBACK_DIR)/model_model_$$corner.tsv > $(READBACK_DIR)/model_compare_$$corner.txt || \
	  { cat $(READBACK_DIR)/model_compare_$$corner.txt; exit 1; }; \
	done
	for mode in $(HANDOFF_MODES); do for corner in $(LAYOUT_CORNERS); do \
	  $(READBACK_ENV) RESULTS_DIR=$(abspath $(READBACK_DIR))/empty MEMORY_LIST=$(abspath $(HANDOFF_DIR))/memory_list.tsv \
	    READBACK_MODE=$$mode READBACK_CORNER=$$corner $(LAYOUT_PNR) \
	    -log $(READBACK_DIR)/sdc_$${mode}_$$corner.log flow/readback_sdc.tcl > /dev/null || \
	    { tail -20 $(READBACK_DIR)/sdc_$${mode}_$$corner.log; exit 1; }; \
	  $(PYTHON_EXE) scripts/handoff_timing_compare.py $(LAYOUT_DIR)/reports/port_timing_$${mode}_$$corner.tsv \
	    $(READBACK_DIR)/handoff_timing_$${mode}_$$corner.tsv > $(READBACK_DIR)/compare_$${mode}_$$corner.txt || exit 1; \
	done; done
	head -n 3 $(READBACK_DIR)/compare_*.txt
	cat $(READBACK_DIR)/model_compare_*.txt

.PHONY: handoff-readback
