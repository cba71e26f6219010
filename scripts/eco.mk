# release 1.1: the functional eco on release 1.0's routed database
# the patches in eco/ are applied to a copy of the sources, so rtl/ stays release 1.0

ECO_BUILD := $(CURDIR)/$(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch
ECO_COPIED := rtl tb model tests constraints tools design.json

.PHONY: eco-source
eco-source: $(ECO_SRC)/applied

$(STAMPS)/eco_source.sum: $(ECO_PATCHES) $(shell git ls-files $(ECO_COPIED) 2>/dev/null) scripts/eco.mk

# a patch that no longer applies exactly stops the build
$(ECO_SRC)/applied: $(STAMPS)/eco_source.sum
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch_file in $(ECO_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch_file > $(ECO_SRC)/$$(basename $$patch_file).log 2>&1 \
	    || { cat $(ECO_SRC)/$$(basename $$patch_file).log; echo "FAIL $$patch_file does not apply"; exit 1; }; \
	done
	@cd $(ECO_SRC) && python3 model/gen_cases.py > gen_cases.log
	@touch $@
	@echo "eco sources in $(ECO_SRC)"

# synthesis of the patched rtl with release 1.0's script
ECO_FLOW := $(ECO_BUILD)/flow
$(STAMPS)/eco_synth.sum: $(STAMPS)/eco_source.sum tools/synth.tcl tools/tools.mk tools/eco.mk

.PHONY: eco-synth eco-edits eco-layout eco-final
eco-synth: $(ECO_BUILD)/synth/tsu.v
$(ECO_BUILD)/synth/tsu.v: $(STAMPS)/eco_synth.sum $(ECO_SRC)/applied
	@mkdir -p $(ECO_BUILD)/synth
	cd $(ECO_SRC) && $(ECO_SYNTH_CMD) rtl/files.f constraints/tsu_func.sdc $(ECO_BUILD)/synth > $(ECO_BUILD)/synth/synth.log 2>&1 \
	  || (tail -30 $(ECO_BUILD)/synth/synth.log; exit 1)
	@cat $(ECO_BUILD)/synth/results.txt

# the edit list: the changed registers' cones, and the patch's size before any layout step
eco-edits: $(ECO_FLOW)/edits.tcl
# the committed [frozen] exceptions must name exactly the cells that the patch sweeps
$(STAMPS)/eco_edits.sum: $(STAMPS)/eco_synth.sum eco/registers.txt scripts/eco_cones.py scripts/eco_except.py signoff/tsu_eco_swept.toml
$(ECO_FLOW)/edits.tcl: $(STAMPS)/eco_edits.sum $(ECO_BUILD)/synth/tsu.v $(FLOW_BUILD)/final.odb
	@mkdir -p $(ECO_FLOW)
	python3 scripts/eco_cones.py --old $(BUILD)/synth/tsu.v --new $(ECO_BUILD)/synth/tsu.v --layout $(FLOW_BUILD)/final.v \
	  --lef "$(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef" "$(PLATFORM_DIR)/lef/fake*.lef" \
	  --registers eco/registers.txt --tcl $@.new --report $(ECO_FLOW)/size.txt --removed $(ECO_FLOW)/removed_estimate.txt
	python3 scripts/eco_except.py $(ECO_FLOW)/removed_estimate.txt $(ECO_FLOW)/tsu_eco_swept.toml
	@cmp -s $(ECO_FLOW)/tsu_eco_swept.toml signoff/tsu_eco_swept.toml \
	  || { echo "FAIL signoff/tsu_eco_swept.toml differs from the patch's sweep: make eco-except"; exit 1; }
	@mv $@.new $@

.PHONY: eco-except
eco-except:
	$(MAKE) $(ECO_FLOW)/edits.tcl || true
	cp $(ECO_FLOW)/tsu_eco_swept.toml signoff/tsu_eco_swept.toml

# the patch on the routed database of release 1.0, then its stream
$(STAMPS)/eco_layout.sum: $(STAMPS)/eco_edits.sum flow/eco_patch.tcl flow/config.tcl flow/setup.tcl flow/checks.tcl tools/pnr_hooks.tcl
eco-layout: $(ECO_FLOW)/final.odb
$(ECO_FLOW)/final.odb: $(STAMPS)/eco_layout.sum $(ECO_FLOW)/edits.tcl
	FLOW_BUILD=$(ECO_FLOW) ECO_START_DB=$(FLOW_BUILD)/final.odb ECO_EDITS=$(ECO_FLOW)/edits.tcl FLOW_CORNERS="slow fast" \
	  $(PNR_CMD) flow/eco_patch.tcl > $(ECO_FLOW)/eco_patch.log 2>&1 || (tail -30 $(ECO_FLOW)/eco_patch.log; exit 1)
	@grep "^eco:" $(ECO_FLOW)/eco_patch.log
	@LC_ALL=C sort $(ECO_FLOW)/eco_removed.txt | cmp -s - $(ECO_FLOW)/removed_estimate.txt \
	  || { echo "FAIL the layout swept other cells than the estimate"; exit 1; }
	@cat $(ECO_FLOW)/eco_wns.rpt $(ECO_FLOW)/eco_hold.rpt

eco-final: $(ECO_FLOW)/final.gds
$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.odb tools/gds.tcl
	GDS_DB=$(ECO_FLOW)/final.odb GDS_OUT=$@ $(GDS_CMD) > $(ECO_FLOW)/gds.log 2>&1 || (tail -20 $(ECO_FLOW)/gds.log; exit 1)
