# read-back of the hand-off views in fresh sessions, as the top reads them; outside ci

READBACK := $(BUILD)/views_readback
uppercase = $(subst func,FUNC,$(subst shift,SHIFT,$(subst capture,CAPTURE,$(1))))
READBACK_SIGNOFF ?= $(firstword $(wildcard $(BUILD)/signoff/tsu/report.json) $(BUILD)/signoff/slack/report.json)
READBACK_RUN = VIEWS_DIR=$(CURDIR)/$(VIEWS) READBACK_DIR=$(CURDIR)/$(READBACK) $(READBACK_CMD)
READBACK_TIMING := $(foreach mode,func shift capture,$(foreach corner,ss ff,$(READBACK)/netlist_$(mode)_$(corner).txt $(READBACK)/project_$(mode)_$(corner).txt))
READBACK_FILES := $(READBACK)/lef.txt $(READBACK)/gds.txt $(READBACK)/model_ss.txt $(READBACK)/model_ff.txt $(READBACK_TIMING)

.PHONY: views-readback
views-readback: $(READBACK_FILES)
	python3 scripts/views_readback/compare.py --readback $(READBACK) --signoff $(READBACK_SIGNOFF)

$(READBACK)/lef.txt: $(VIEWS)/tsu.gds scripts/views_readback/lef.tcl
	@mkdir -p $(READBACK)
	$(READBACK_RUN) scripts/views_readback/lef.tcl > $(READBACK)/lef.log 2>&1 || (tail -20 $(READBACK)/lef.log; exit 1)

$(READBACK)/gds.txt: $(VIEWS)/tsu.gds scripts/views_readback/gds.py
	@mkdir -p $(READBACK)
	python3 scripts/views_readback/gds.py $(VIEWS) $(READBACK) > $(READBACK)/gds.log 2>&1 || (cat $(READBACK)/gds.log; exit 1)

$(READBACK)/model_%.txt: $(VIEWS)/tsu.gds scripts/views_readback/model.tcl
	@mkdir -p $(READBACK)
	READBACK_CORNER=$* $(READBACK_RUN) scripts/views_readback/model.tcl > $(READBACK)/model_$*.log 2>&1 || (tail -20 $(READBACK)/model_$*.log; exit 1)

# the project's constraints on the same netlist and parasitics tell the constraints' share of a difference from the parasitics'
$(READBACK)/netlist_%.txt $(READBACK)/project_%.txt: $(VIEWS)/tsu.gds scripts/views_readback/netlist.tcl
	@mkdir -p $(READBACK)
	READBACK_MODE=$(word 1,$(subst _, ,$*)) READBACK_CORNER=$(word 2,$(subst _, ,$*)) $(READBACK_RUN) scripts/views_readback/netlist.tcl \
	  > $(READBACK)/netlist_$*.log 2>&1 || (tail -20 $(READBACK)/netlist_$*.log; exit 1)
	READBACK_MODE=$(word 1,$(subst _, ,$*)) READBACK_CORNER=$(word 2,$(subst _, ,$*)) READBACK_SDC=$(SDC_$(call uppercase,$(word 1,$(subst _, ,$*)))) \
	  $(READBACK_RUN) scripts/views_readback/netlist.tcl > $(READBACK)/project_$*.log 2>&1 || (tail -20 $(READBACK)/project_$*.log; exit 1)
