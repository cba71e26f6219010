# release 1.5: leakage recovery of release 1.1 by threshold swap on its routed database; function, places
# and every metal mask stay release 1.1's

LP_BUILD := $(CURDIR)/$(BUILD)/lp
LP_FLOW := $(LP_BUILD)/flow
LP_LIST := $(LP_FLOW)/swap_list.txt
LP_CHECK = python3 scripts/vt_swap_check.py --start-def $(ECO_FLOW)/final.def --lef-dir $(PLATFORM_DIR)/lef --rtl-dir rtl

.PHONY: lp-list lp-list-bad lp-layout lp-final lp-views lp-release-views lp-scripts lp-signoff lp-layers lp-leakage lp-picture lp-views-readback

# the dry run: the list chosen at the slow corner in func, flops taken back for hold at the fast corner in
# both modes, the list checked at the slow corner in both modes, then its leakage at SS and at TT
$(STAMPS)/lp_list.sum: $(STAMPS)/eco_layout.sum flow/vt_swap_list.tcl flow/vt_extract.tcl flow/vt_cuts.tcl tools/lp.mk flow/config.tcl flow/setup.tcl constraints/tsu_func.sdc constraints/tsu_shift.sdc scripts/vt_leakage_reading.tcl scripts/vt_swap_check.py
lp-list: $(LP_LIST)
$(LP_LIST): $(STAMPS)/lp_list.sum $(ECO_FLOW)/final.odb
	@rm -f $@ && mkdir -p $(LP_FLOW)
	EXTRACT_DEF=$(ECO_FLOW)/final.def EXTRACT_SPEF=$(LP_FLOW)/base.spef $(VT_EXTRACT_CMD) > $(LP_FLOW)/base_extract.log 2>&1 \
	  || (tail -20 $(LP_FLOW)/base_extract.log; exit 1)
	@for run in select:func:slow hold:func:fast hold:shift:fast check:func:slow check:shift:slow; do \
	  step=$${run%%:*}; rest=$${run#*:}; mode=$${rest%%:*}; corner=$${rest#*:}; \
	  VT_STEP=$$step VT_MODE=$$mode VT_SDC=$(CURDIR)/constraints/tsu_$$mode.sdc VT_BASE_DB=$(ECO_FLOW)/final.odb VT_SPEF=$(LP_FLOW)/base.spef VT_LIST=$@.work \
	    FLOW_BUILD=$(LP_FLOW) FLOW_CORNERS=$$corner $(PNR_CMD) flow/vt_swap_list.tcl > $(LP_FLOW)/dry_$${step}_$$mode.log 2>&1 \
	    || { tail -20 $(LP_FLOW)/dry_$${step}_$$mode.log; exit 1; }; \
	  grep "^vt swap: .*\(batch [0-9]* from\|in all\|candidates\|hold in\|check in\)" $(LP_FLOW)/dry_$${step}_$$mode.log | tail -3; \
	done
	@for tag in SS TT; do \
	  READING_TAG=$$tag READING_DB=$(ECO_FLOW)/final.odb READING_LIST=$@.work READING_OUT=$(LP_FLOW)/estimate_$$tag.txt \
	    $(PNR_CMD) scripts/vt_leakage_reading.tcl > $(LP_FLOW)/estimate_$$tag.log 2>&1 || { tail -20 $(LP_FLOW)/estimate_$$tag.log; exit 1; }; \
	  grep "^leakage reading" $(LP_FLOW)/estimate_$$tag.log; \
	done
	$(LP_CHECK) --list $@.work
	@mv $@.work $@

# the check refuses a list that swaps a clock buffer, a synchronizer's first stage, the inverter between the
# core reset synchronizer's stages or a port's last register
lp-list-bad: $(LP_LIST)
	@mkdir -p $(LP_BUILD)/list_bad
	@status=0; \
	for name in clkbuf_leaf_1_pclk u_apb_bridge.u_core_reset_sync.meta\$$_SDFF_PP0_ _074297_ u_apb_bridge.apb_pready\$$_SDFFE_PP0P_; do \
	  master=$$(awk -v n="$$name" '$$1 == "-" && $$2 == n {print $$3; exit}' $(ECO_FLOW)/final.def); \
	  test -n "$$master" || { echo "FAIL no $$name in release 1.1's layout"; exit 1; }; \
	  { cat $(LP_LIST); echo "$$name $$master $${master%_L}_R 0"; } > $(LP_BUILD)/list_bad/list.txt; \
	  if $(LP_CHECK) --list $(LP_BUILD)/list_bad/list.txt > $(LP_BUILD)/list_bad/check.log 2>&1; then \
	    echo "FAIL the check passed a list that swaps $$name"; status=1; \
	  elif grep -q "$$name ($$master) is in a kept class" $(LP_BUILD)/list_bad/check.log; then \
	    echo "PASS the check refuses $$name: $$(grep -m1 'kept class' $(LP_BUILD)/list_bad/check.log | sed 's/^ *//')"; \
	  else echo "FAIL the check stopped on the list with $$name for another cause"; cat $(LP_BUILD)/list_bad/check.log; status=1; fi; \
	done; exit $$status

# the list on release 1.1's routed database, the layout timed one corner and one mode a session, then its stream
$(STAMPS)/lp_layout.sum: $(STAMPS)/lp_list.sum flow/vt_swap.tcl flow/vt_timing.tcl flow/checks.tcl
lp-layout: $(LP_FLOW)/final.odb
$(LP_FLOW)/final.odb: $(STAMPS)/lp_layout.sum $(LP_LIST)
	VT_BASE_DB=$(ECO_FLOW)/final.odb VT_LIST=$(LP_LIST) FLOW_BUILD=$(LP_FLOW) $(PNR_CMD) flow/vt_swap.tcl > $(LP_FLOW)/swap.log 2>&1 \
	  || (tail -30 $(LP_FLOW)/swap.log; exit 1)
	@grep "^vt swap:" $(LP_FLOW)/swap.log
	EXTRACT_DEF=$(LP_FLOW)/final.def EXTRACT_SPEF=$(LP_FLOW)/final.spef $(VT_EXTRACT_CMD) > $(LP_FLOW)/final_extract.log 2>&1 \
	  || (tail -20 $(LP_FLOW)/final_extract.log; exit 1)
	@for run in func:slow func:fast shift:slow shift:fast; do \
	  mode=$${run%%:*}; corner=$${run#*:}; \
	  TIMING_DB=$(LP_FLOW)/final.odb TIMING_SPEF=$(LP_FLOW)/final.spef TIMING_SDC=$(CURDIR)/constraints/tsu_$$mode.sdc TIMING_TAG=timing_$${mode}_$$corner \
	    FLOW_BUILD=$(LP_FLOW) FLOW_CORNERS=$$corner $(PNR_CMD) flow/vt_timing.tcl > $(LP_FLOW)/timing_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(LP_FLOW)/timing_$${mode}_$$corner.log; exit 1; }; \
	  grep "^vt timing:" $(LP_FLOW)/timing_$${mode}_$$corner.log; \
	done
	@cp $(ECO_FLOW)/scan_chains_cts.txt $(ECO_FLOW)/floorplan.txt $(LP_FLOW)/
	@rm -rf $(LP_BUILD)/synth && cp -r $(ECO_BUILD)/synth $(LP_BUILD)/synth
	$(LP_CHECK) --list $(LP_LIST) --final-def $(LP_FLOW)/final.def

lp-final: $(LP_FLOW)/final.gds
$(LP_FLOW)/final.gds: $(LP_FLOW)/final.odb tools/gds.tcl
	GDS_DB=$(LP_FLOW)/final.odb GDS_OUT=$@ $(GDS_CMD) > $(LP_FLOW)/gds.log 2>&1 || (tail -20 $(LP_FLOW)/gds.log; exit 1)

# the project's make run again on the level's build folder, with release 1.1's synthesis as its netlist and
# the stage's extraction as the views' parasitics, so that the views time the block as sign-off does
LP_MAKE = VIEWS_SPEF=$(LP_FLOW)/final.spef $(MAKE) --no-print-directory BUILD=$(BUILD)/lp -o $(BUILD)/lp/synth/tsu.v -o $(LP_FLOW)/final.odb -o $(LP_FLOW)/final.gds
LP_VIEWS := $(LP_BUILD)/views

lp-views: $(LP_VIEWS)/tsu.gds
$(LP_VIEWS)/tsu.gds: $(LP_FLOW)/final.gds $(LP_FLOW)/final.odb flow/views.tcl flow/views_means.tcl constraints/tsu_func.sdc constraints/tsu_shift.sdc constraints/tsu_capture.sdc
	rm -rf $(LP_VIEWS)
	$(LP_MAKE) views

# the abstract and the timing models of release 1.5, in views/1.5/; the abstract must be release 1.1's but
# for the obstructions of the threshold implants, which follow the cells' flavours
LP_RELEASED := views/1.5
LP_IMPLANTS := LVTN,LVTP,RVTN,RVTP,SLVTN,SLVTP
lp-release-views: $(LP_VIEWS)/tsu.gds
	python3 scripts/lef_compare.py $(ECO_RELEASED)/tsu.lef $(LP_VIEWS)/tsu.lef --skip-obs $(LP_IMPLANTS)
	@if python3 scripts/lef_compare.py $(ECO_RELEASED)/tsu.lef $(LP_VIEWS)/tsu.lef --skip-obs $(subst $(comma)RVTP,,$(LP_IMPLANTS)) > $(LP_BUILD)/lef_bad.log 2>&1; then \
	  echo "FAIL the abstract comparison passed with the RVTP obstructions compared"; exit 1; \
	else echo "PASS the abstract comparison sees the RVTP obstructions change: $$(grep -m1 FAIL $(LP_BUILD)/lef_bad.log)"; fi
	@mkdir -p $(LP_RELEASED)
	@for file in $(RELEASED_VIEWS); do \
	  head -1 $(LP_VIEWS)/$$file | grep -q "generated by make views" || { echo "FAIL $$file has no generated first line"; exit 1; }; \
	  cp $(LP_VIEWS)/$$file $(LP_RELEASED)/$$file; \
	done
	@ls $(LP_RELEASED)

# every metal and via layer and every layer of the devices but the threshold implants, compared as
# merged shapes with release 1.1's stream; then the comparison seen failing on a copy with one wire moved
LP_METAL_LAYERS := V0=18/0,M1=19/0,V1=21/0,M2=20/0,V2=25/0,M3=30/0,V3=35/0,M4=40/0,V4=45/0,M5=50/0,V5=55/0,M6=60/0,V6=65/0,M7=70/0,V7=75/0,M8=80/0,V8=85/0,M9=90/0
LP_DEVICE_LAYERS := nwell=1/0,fin=2/0,gate=7/0,gcut=10/0,active=11/0,nselect=12/0,pselect=13/0,lig=16/0,lisd=17/0,sdt=88/0,boundary=100/0
lp-layers: $(LP_FLOW)/final.gds
	$(PYTHON_EXE) scripts/gds_layers_compare.py $(ECO_FLOW)/final.gds $(LP_FLOW)/final.gds --layers $(LP_METAL_LAYERS),$(LP_DEVICE_LAYERS)
	@mkdir -p $(LP_BUILD)/layers_bad
	$(PYTHON_EXE) scripts/gds_move_shape.py $(LP_FLOW)/final.gds $(LP_BUILD)/layers_bad/moved.gds --layer 30/0 --dx 0.036
	@if $(PYTHON_EXE) scripts/gds_layers_compare.py $(ECO_FLOW)/final.gds $(LP_BUILD)/layers_bad/moved.gds --layers M3=30/0 \
	  > $(LP_BUILD)/layers_bad/compare.log; then echo "FAIL the comparison passed a copy with one M3 wire moved"; exit 1; \
	else echo "PASS the comparison sees the moved wire: $$(grep -m1 '^FAIL' $(LP_BUILD)/layers_bad/compare.log)"; fi
	@rm -f $(LP_BUILD)/layers_bad/moved.gds

# the project's own checks on the level: release 1.1's, the routed netlist proved equal to release 1.1's,
# the swap list against the layout, the vt mix, and the stream's layers
lp-scripts: $(LP_VIEWS)/tsu.gds
	$(LP_MAKE) -o $(BUILD)/lp/views/tsu.gds EQUIV_SCRIPT=$(ECO_SRC)/tools/equiv.sh FOUR_STATE_TB=$(ECO_SRC)/scripts/four_state/four_state_tb.sv \
	  SCAN_CAPTURE_RTL=$(ECO_SRC) scan-shift scan-shift-bad scan-capture scan-capture-bad four-state-netlist loop-slack-final scan-enable-bound scan-enable-bound-bad equiv-rtl equiv-final
	$(EQUIV_NETLISTS) $(ECO_FLOW)/final.v $(LP_FLOW)/final.v $(BUILD)/lp/equiv/routed
	$(FLOORPLAN_CHECK) --config flow/config.tcl --def $(LP_FLOW)/final.def --floorplan $(LP_FLOW)/floorplan.txt
	python3 scripts/vt_share.py $(LP_FLOW)/final.def 0.32
	python3 scripts/lef_m7_open.py $(LP_VIEWS)/tsu.lef flow/config.tcl
	$(LP_CHECK) --list $(LP_LIST) --final-def $(LP_FLOW)/final.def
	$(MAKE) lp-list-bad lp-layers lp-guard

# the sign-off of release 1.5; LP_SIGNOFF_FLAGS=--record writes its figures into runs/signoff.csv
LP_SIGNOFF_FLAGS ?=
lp-signoff: $(LP_VIEWS)/tsu.gds
	signoff run signoff/tsu_lp.toml -j $(SIGNOFF_THREADS) $(LP_SIGNOFF_FLAGS) --out $(BUILD)/signoff/tsu_lp || true
	$(MAKE) lp-scripts
	python3 scripts/verdict.py $(BUILD)/signoff/tsu_lp/report.json

# leakage at SS of release 1.1 and of the level, read as the grade's reading reads it, with the level's
# leakage by unit and class before and after the swap
LP_READING := $(LP_BUILD)/leakage
lp-leakage: $(LP_VIEWS)/tsu.gds $(ECO_VIEWS)/tsu.gds
	@mkdir -p $(LP_READING)
	@for layout in release11:$(ECO_BUILD) release15:$(LP_BUILD); do \
	  name=$${layout%%:*}; build=$${layout#*:}; \
	  FLOW_CORNERS=slow FLOW_BUILD=$(LP_READING) READING_DB=$$build/flow/final.odb READING_SPEF=$$build/views/tsu.spef SDC_FUNC=$(CURDIR)/constraints/tsu_func.sdc \
	    READING_REPORT=$(LP_READING)/leakage_$$name.txt $(PNR_CMD) scripts/grade_leakage_reading.tcl \
	    > $(LP_READING)/leakage_$$name.log 2>&1 || { tail -20 $(LP_READING)/leakage_$$name.log; exit 1; }; \
	done
	@grep -H "^standard cells\|^total\|^LVT\|^RVT\|^macro" $(LP_READING)/leakage_*.txt
	python3 scripts/vt_leakage_units.py --before-def $(ECO_FLOW)/final.def --after-def $(LP_FLOW)/final.def --lef-dir $(PLATFORM_DIR)/lef \
	  --before $(LP_READING)/leakage_release11.txt.instances --after $(LP_READING)/leakage_release15.txt.instances \
	  --classes $(LP_FLOW)/vt_classes.txt --out $(LP_READING)/units.txt

# the core with its cells coloured by threshold flavour
lp-picture: $(LP_FLOW)/vt.png
$(LP_FLOW)/vt.png: $(LP_FLOW)/final.odb scripts/vt_picture.py scripts/floorplan_picture.py
	$(PYTHON_EXE) scripts/vt_picture.py --def $(LP_FLOW)/final.def --lef-dir $(PLATFORM_DIR)/lef --out $@

# the views of release 1.5 read back as the top reads them, against the level's sign-off
LP_READBACK_SIGNOFF ?= $(BUILD)/signoff/tsu_lp/report.json
lp-views-readback: $(LP_VIEWS)/tsu.gds
	$(LP_MAKE) -o $(BUILD)/lp/views/tsu.gds READBACK_SIGNOFF=$(abspath $(LP_READBACK_SIGNOFF)) views-readback

# the swap list against both layouts, as they are built, with no stage run again
.PHONY: lp-check
lp-check:
	$(LP_CHECK) --list $(LP_LIST) --final-def $(LP_FLOW)/final.def

# the port arcs of release 1.5's timing models at SS and FF against release 1.1's as released, and against
# models of release 1.1's layout written as release 1.5's are, with sign-off's parasitics, which tell the
# swap's own share
LP_REFERENCE := $(LP_BUILD)/reference
.PHONY: lp-arcs
lp-arcs: $(LP_LIST)
	@rm -rf $(LP_REFERENCE) && mkdir -p $(LP_REFERENCE)/flow
	@cp $(ECO_FLOW)/final.odb $(LP_REFERENCE)/flow/
	@for run in slow:func fast:func; do \
	  corner=$${run%%:*}; mode=$${run#*:}; \
	  FLOW_CORNERS=$$corner VIEWS_MODE=$$mode VIEWS_SPEF=$(LP_FLOW)/base.spef FLOW_BUILD=$(LP_REFERENCE)/flow VIEWS_DIR=$(LP_REFERENCE)/views \
	    VIEWS_TIMER_CMD="$(VIEWS_TIMER_CMD)" $(PNR_CMD) flow/views.tcl > $(LP_REFERENCE)/$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(LP_REFERENCE)/$${mode}_$$corner.log; exit 1; }; \
	done
	@rm -f $(LP_REFERENCE)/flow/final.odb
	@for corner in ss ff; do \
	  echo "$$corner, against release 1.1's models:"; python3 scripts/lib_arc_compare.py $(ECO_RELEASED)/tsu_func_$$corner.lib $(LP_RELEASED)/tsu_func_$$corner.lib || exit 1; \
	  echo "$$corner, against release 1.1's layout with sign-off's parasitics:"; \
	  python3 scripts/lib_arc_compare.py $(LP_REFERENCE)/views/tsu_func_$$corner.lib $(LP_RELEASED)/tsu_func_$$corner.lib || exit 1; \
	done

# the level's lock and design checks, for continuous integration; its bench is release 1.1's, which
# eco-bench runs
.PHONY: lp-function
lp-function: eco-source
	signoff run signoff/tsu_lp.toml --only lock,design -j 4 --out $(BUILD)/signoff/lp_function

# sign-off's early checks on the level's synthesized netlist (release 1.1's), every mode at every corner,
# for continuous integration
.PHONY: lp-early
lp-early: $(ECO_BUILD)/synth/tsu.v
	signoff run signoff/tsu_lp.toml --early $(ECO_BUILD)/synth/tsu.v -j $(THREADS) --out $(BUILD)/signoff/lp_early

# the guard bands against sign-off: each endpoint's slack in the layout tool's timer, with the swap's
# parasitics, against sign-off's, at SS in func for setup and at FF in both modes for hold; then the check
# seen failing on a copy of the flow's table that reads 5 ps more than the timer did
LP_GUARD := $(LP_BUILD)/guard
# $(call guard_check,swapped flow folder,guard folder,sign-off folder)
define guard_check
	@mkdir -p $(2)
	@for run in func:slow:SS:max shift:fast:FF:min func:fast:FF:min; do \
	  mode=$${run%%:*}; rest=$${run#*:}; corner=$${rest%%:*}; rest=$${rest#*:}; tag=$${rest%%:*}; delay=$${rest#*:}; \
	  GUARD_DB=$(1)/final.odb GUARD_SPEF=$(1)/final.spef GUARD_SDC=$(CURDIR)/constraints/tsu_$$mode.sdc \
	    GUARD_OUT=$(2)/$${mode}_$$tag.tsv FLOW_BUILD=$(2) FLOW_CORNERS=$$corner $(PNR_CMD) scripts/vt_guard_reading.tcl \
	    > $(2)/$${mode}_$$tag.log 2>&1 || { tail -20 $(2)/$${mode}_$$tag.log; exit 1; }; \
	  python3 scripts/vt_guard_check.py --flow $(2)/$${mode}_$$tag.tsv --signoff $(3)/timing/$$mode/$$tag/sta.tsv \
	    --delay $$delay --within 100 --allowed 3 || exit 1; \
	done
	@awk -F'\t' -v OFS='\t' '{$$3 = $$3 + 5; print}' $(2)/func_SS.tsv > $(2)/func_SS_bad.tsv
	@if python3 scripts/vt_guard_check.py --flow $(2)/func_SS_bad.tsv --signoff $(3)/timing/func/SS/sta.tsv \
	  --delay max --within 100 --allowed 3 > $(2)/bad.log 2>&1; then echo "FAIL the guard check passed a table 5 ps above the timer"; exit 1; \
	else echo "PASS the guard check refuses a table 5 ps above the timer: $$(grep -m1 FAIL $(2)/bad.log)"; fi
endef
.PHONY: lp-guard
lp-guard: $(LP_FLOW)/final.odb
	$(call guard_check,$(LP_FLOW),$(LP_GUARD),$(BUILD)/signoff/tsu_lp)
