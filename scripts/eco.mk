# release 1.1: the functional eco on release 1.0's routed database
# the patches in eco/ are applied to a copy of the sources, so rtl/ stays release 1.0

ECO_BUILD := $(CURDIR)/$(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch
ECO_COPIED := rtl tb model tests constraints tools scripts/four_state design.json

.PHONY: eco-source
eco-source: $(ECO_SRC)/applied

$(STAMPS)/eco_source.sum: $(ECO_PATCHES) $(shell git ls-files $(ECO_COPIED) 2>/dev/null)

# a patch that no longer applies exactly stops the build
$(ECO_SRC)/applied: $(STAMPS)/eco_source.sum
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r --parents $(ECO_COPIED) $(ECO_SRC)/
	@for patch_file in $(ECO_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch_file > $(ECO_SRC)/$$(basename $$patch_file).log 2>&1 \
	    || { cat $(ECO_SRC)/$$(basename $$patch_file).log; echo "FAIL $$patch_file does not apply"; exit 1; }; \
	done
	@cd $(ECO_SRC) && python3 model/gen_cases.py > gen_cases.log
	@touch $@
	@echo "eco sources in $(ECO_SRC)"

# synthesis of the patched rtl with release 1.0's script
ECO_FLOW := $(ECO_BUILD)/flow
# only the rtl patch and what release 1.0's synthesis reads move the eco's synthesis
$(STAMPS)/eco_synth.sum: eco/rtl.patch rtl/files.f $(RTL) constraints/tsu_func.sdc tools/synth.tcl tools/tools.mk tools/eco.mk

.PHONY: eco-synth eco-edits eco-layout eco-final
eco-synth: $(ECO_BUILD)/synth/tsu.v
$(ECO_BUILD)/synth/tsu.v: $(STAMPS)/eco_synth.sum | $(ECO_SRC)/applied
	@mkdir -p $(ECO_BUILD)/synth
	cd $(ECO_SRC) && $(ECO_SYNTH_CMD) rtl/files.f constraints/tsu_func.sdc $(ECO_BUILD)/synth > $(ECO_BUILD)/synth/synth.log 2>&1 \
	  || (tail -30 $(ECO_BUILD)/synth/synth.log; exit 1)
	@cat $(ECO_BUILD)/synth/results.txt

# sign-off's early checks on the level's synthesized netlist, every mode at every corner, for continuous
# integration, which does not lay out the level
.PHONY: eco-early
eco-early: $(ECO_BUILD)/synth/tsu.v
	signoff run signoff/tsu_eco.toml --early $(ECO_BUILD)/synth/tsu.v -j $(THREADS) --out $(BUILD)/signoff/eco_early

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
	@cp $(FLOW_BUILD)/scan_chains_cts.txt $(FLOW_BUILD)/floorplan.txt $(ECO_FLOW)/
	@LC_ALL=C sort $(ECO_FLOW)/eco_removed.txt | cmp -s - $(ECO_FLOW)/removed_estimate.txt \
	  || { echo "FAIL the layout swept other cells than the estimate"; exit 1; }
	@cat $(ECO_FLOW)/eco_wns.rpt $(ECO_FLOW)/eco_hold.rpt

eco-final: $(ECO_FLOW)/final.gds
$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.odb tools/gds.tcl
	GDS_DB=$(ECO_FLOW)/final.odb GDS_OUT=$@ $(GDS_CMD) > $(ECO_FLOW)/gds.log 2>&1 || (tail -20 $(ECO_FLOW)/gds.log; exit 1)

# the project's make run again on the eco's build folder, whose synthesis and layout it takes as they are
# (-o takes each target as the sub-make names it: the synthesis and views by relative path, the flow by absolute)
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(BUILD)/eco -o $(BUILD)/eco/synth/tsu.v -o $(ECO_FLOW)/final.odb -o $(ECO_FLOW)/final.gds
ECO_VIEWS := $(ECO_BUILD)/views

# hand-off views of release 1.1, by release 1.0's views script
.PHONY: eco-views eco-release-views eco-scripts eco-signoff
eco-views: $(ECO_VIEWS)/tsu.gds
# the sub-make holds the layout as old, so its views must be taken away to be written anew
$(ECO_VIEWS)/tsu.gds: $(ECO_FLOW)/final.gds flow/views.tcl flow/views_means.tcl constraints/tsu_func.sdc constraints/tsu_shift.sdc constraints/tsu_capture.sdc
	rm -rf $(ECO_VIEWS)
	$(ECO_MAKE) views

# the abstract and the timing models of release 1.1 for the top, in views/1.1/
ECO_RELEASED := views/1.1
eco-release-views: $(ECO_VIEWS)/tsu.gds
	@mkdir -p $(ECO_RELEASED)
	@for file in $(RELEASED_VIEWS); do \
	  head -1 $(ECO_VIEWS)/$$file | grep -q "generated by make views" || { echo "FAIL $$file has no generated first line"; exit 1; }; \
	  cp $(ECO_VIEWS)/$$file $(ECO_RELEASED)/$$file; \
	done
	@ls $(ECO_RELEASED)

# the project's own checks on the eco layout: scan shift, four-state reset on the netlist, the scoreboard
# loop, equivalence with the patched rtl, floorplan and scan, the slvt share and the lef's m7 bands
eco-scripts: $(ECO_VIEWS)/tsu.gds
	$(ECO_MAKE) -o $(BUILD)/eco/views/tsu.gds EQUIV_SCRIPT=$(ECO_SRC)/tools/equiv.sh FOUR_STATE_TB=$(ECO_SRC)/scripts/four_state/four_state_tb.sv \
	  SCAN_CAPTURE_RTL=$(ECO_SRC) scan-shift scan-shift-bad scan-capture scan-capture-bad four-state-netlist loop-slack-final scan-enable-bound scan-enable-bound-bad equiv-rtl equiv-final
	$(FLOORPLAN_CHECK) --config flow/config.tcl --def $(ECO_FLOW)/final.def --floorplan $(ECO_FLOW)/floorplan.txt
	python3 scripts/vt_share.py $(ECO_FLOW)/final.def 0.32
	python3 scripts/lef_m7_open.py $(ECO_VIEWS)/tsu.lef flow/config.tcl

# the sign-off of release 1.1; ECO_SIGNOFF_FLAGS=--record writes its figures into runs/signoff.csv
ECO_SIGNOFF_FLAGS ?=
eco-signoff: $(ECO_VIEWS)/tsu.gds
	signoff run signoff/tsu_eco.toml -j $(SIGNOFF_THREADS) $(ECO_SIGNOFF_FLAGS) --out $(BUILD)/signoff/tsu_eco || true
	$(MAKE) eco-scripts
	python3 scripts/verdict.py $(BUILD)/signoff/tsu_eco/report.json

# the views of release 1.1 read back as the top reads them, against the eco's sign-off
.PHONY: eco-views-readback
ECO_READBACK_SIGNOFF ?= $(BUILD)/signoff/tsu_eco/report.json
eco-views-readback: $(ECO_VIEWS)/tsu.gds
	$(ECO_MAKE) -o $(BUILD)/eco/views/tsu.gds READBACK_SIGNOFF=$(abspath $(ECO_READBACK_SIGNOFF)) views-readback
