# release 1.4, the 1 GHz grade's first metal-only stepping: release 1.3's sources with the error flag and
# revision 0x03, made by spare cells and ties on release 1.3's routed database

MECO_BUILD := $(CURDIR)/$(BUILD)/meco
MECO_SRC := $(MECO_BUILD)/src
MECO_FLOW := $(MECO_BUILD)/flow
MECO_PATCHES := eco/meco.patch eco/meco_model.patch eco/meco_bench.patch eco/meco_four_state.patch

.PHONY: meco-source meco-synth

# release 1.3's sources with the stepping's patches on top; a patch that no longer applies stops the build
meco-source: $(MECO_SRC)/applied
$(STAMPS)/meco_source.sum: $(MECO_PATCHES) eco/revision.patch $(ECO_PATCHES) $(shell git ls-files $(ECO_COPIED) 2>/dev/null)
$(MECO_SRC)/applied: $(STAMPS)/meco_source.sum $(SPARE_SRC)/applied
	@rm -rf $(MECO_SRC) && mkdir -p $(MECO_SRC)
	@cp -r $(SPARE_SRC)/. $(MECO_SRC)/
	@rm -f $(MECO_SRC)/applied $(MECO_SRC)/*.log
	@for patch_file in $(MECO_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(MECO_SRC) < $$patch_file > $(MECO_SRC)/$$(basename $$patch_file).log 2>&1 \
	    || { cat $(MECO_SRC)/$$(basename $$patch_file).log; echo "FAIL $$patch_file does not apply"; exit 1; }; \
	done
	@cd $(MECO_SRC) && python3 model/gen_cases.py > gen_cases.log
	@touch $@
	@echo "stepping sources in $(MECO_SRC)"

# the patched copy synthesized by release 1.0's script with the grade's thresholds; this netlist is the
# stepping's reference, and the layout is the base's database with the edit list
$(STAMPS)/meco_synth.sum: eco/meco.patch eco/rtl.patch eco/revision.patch rtl/files.f $(RTL) constraints/tsu_1ghz_func.sdc tools/synth.tcl tools/tools.mk tools/meco.mk
meco-synth: $(MECO_BUILD)/synth/tsu.v
$(MECO_BUILD)/synth/tsu.v: $(STAMPS)/meco_synth.sum | $(MECO_SRC)/applied
	@mkdir -p $(MECO_BUILD)/synth
	cd $(MECO_SRC) && SYNTH_VTS="$(GRADE_SYNTH_VTS)" $(MECO_SYNTH_CMD) rtl/files.f $(GRADE_SDC) $(MECO_BUILD)/synth > $(MECO_BUILD)/synth/synth.log 2>&1 \
	  || (tail -30 $(MECO_BUILD)/synth/synth.log; exit 1)
	@cat $(MECO_BUILD)/synth/results.txt

# the dry run of the edit list: the spare pins it takes, the named nets' functions, every register input of
# the edited base against the patched synthesis, and the nets whose pins change
MECO_EDITS := flow/meco_edits.tcl
MECO_DRY_RUN = python3 scripts/meco_edits.py --base $(SPARE_FLOW)/final.v --synth $(MECO_BUILD)/synth/tsu.v \
  --base-def $(SPARE_FLOW)/final.def --lef "$(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef" "$(PLATFORM_DIR)/lef/fake*.lef" \
  --lib-dir $(PLATFORM_DIR)/lib/NLDM --register spare_2_0_flop_0 u_config.error_q

.PHONY: meco-edits meco-edits-bad meco-layout meco-final
meco-edits: $(MECO_FLOW)/edits.txt
$(STAMPS)/meco_edits.sum: $(STAMPS)/meco_synth.sum $(MECO_EDITS) scripts/meco_edits.py scripts/eco_cones.py
$(MECO_FLOW)/edits.txt: $(STAMPS)/meco_edits.sum $(MECO_BUILD)/synth/tsu.v $(SPARE_FLOW)/final.odb
	@mkdir -p $(MECO_FLOW)
	$(MECO_DRY_RUN) --edits $(MECO_EDITS) --nets-out $(MECO_FLOW)/changed_nets.txt --report $@.new
	@mv $@.new $@

# the dry run refuses an edit list with the status select and the error input of the flag's gates swapped
meco-edits-bad: $(MECO_FLOW)/edits.txt
	@mkdir -p $(MECO_BUILD)/edits_bad
	sed -e 's/{spare_2_0_mux_0 A1 net _046400_}/{spare_2_0_mux_0 A1 net _040281_}/' $(MECO_EDITS) > $(MECO_BUILD)/edits_bad/edits.tcl
	@cmp -s $(MECO_EDITS) $(MECO_BUILD)/edits_bad/edits.tcl && { echo "FAIL the bad copy equals the edit list"; exit 1; } || true
	@if $(MECO_DRY_RUN) --edits $(MECO_BUILD)/edits_bad/edits.tcl --nets-out $(MECO_BUILD)/edits_bad/nets.txt \
	  --report $(MECO_BUILD)/edits_bad/report.txt > $(MECO_BUILD)/edits_bad/log.txt 2>&1; then \
	  echo "FAIL the dry run passed the bad edit list"; exit 1; \
	elif grep -q "^FAIL meco_edits: .*differ from the synthesis" $(MECO_BUILD)/edits_bad/log.txt; then \
	  echo "PASS the dry run refuses the bad edit list: $$(grep -m1 '^FAIL' $(MECO_BUILD)/edits_bad/log.txt | cut -c1-160)"; \
	else echo "FAIL the dry run stopped on the bad edit list for another cause"; cat $(MECO_BUILD)/edits_bad/log.txt; exit 1; fi

# the edit list on the base's routed database, then its stream
$(STAMPS)/meco_layout.sum: $(STAMPS)/meco_edits.sum $(STAMPS)/spare_final.sum flow/meco.tcl flow/config.tcl flow/setup.tcl $(SPARE_SETTINGS)
meco-layout: $(MECO_FLOW)/final.odb
$(MECO_FLOW)/final.odb: $(STAMPS)/meco_layout.sum $(MECO_FLOW)/edits.txt
	MECO_BASE_DB=$(SPARE_FLOW)/final.odb MECO_BASE_CHAINS=$(SPARE_FLOW)/scan_chains_cts.txt MECO_EDITS=$(CURDIR)/$(MECO_EDITS) \
	  FLOW_BUILD=$(MECO_FLOW) SDC_FUNC=$(GRADE_SDC) FLOW_SETTINGS=$(SPARE_SETTINGS) FLOW_CORNERS="slow fast" \
	  $(PNR_CMD) flow/meco.tcl > $(MECO_FLOW)/meco.log 2>&1 || (tail -30 $(MECO_FLOW)/meco.log; exit 1)
	@grep "^meco:" $(MECO_FLOW)/meco.log
	@test ! -s $(MECO_FLOW)/meco_drc.rpt || { echo "FAIL the router left violations"; exit 1; }
	@cp $(SPARE_FLOW)/floorplan.txt $(MECO_FLOW)/
	@cat $(MECO_FLOW)/meco_wns.rpt $(MECO_FLOW)/meco_hold.rpt

meco-final: $(MECO_FLOW)/final.gds
$(MECO_FLOW)/final.gds: $(MECO_FLOW)/final.odb tools/gds.tcl
	GDS_DB=$(MECO_FLOW)/final.odb GDS_OUT=$@ $(GDS_CMD) > $(MECO_FLOW)/gds.log 2>&1 || (tail -20 $(MECO_FLOW)/gds.log; exit 1)

# the project's make run again on the stepping's build folder, with the grade's constraints and the base's
# settings, and its synthesis and layout taken as they are
MECO_MAKE = $(MAKE) --no-print-directory BUILD=$(BUILD)/meco SDC_FUNC=$(GRADE_SDC) FLOW_SETTINGS=$(SPARE_SETTINGS) \
  -o $(BUILD)/meco/synth/tsu.v -o $(MECO_FLOW)/final.odb -o $(MECO_FLOW)/final.gds
MECO_VIEWS := $(MECO_BUILD)/views

.PHONY: meco-views meco-release-views
meco-views: $(MECO_VIEWS)/tsu.gds
$(MECO_VIEWS)/tsu.gds: $(MECO_FLOW)/final.gds flow/views.tcl flow/views_means.tcl constraints/tsu_1ghz_func.sdc constraints/tsu_shift.sdc constraints/tsu_capture.sdc
	rm -rf $(MECO_VIEWS)
	$(MECO_MAKE) views

# the abstract and the timing models of release 1.4 for the top, in views/1.4/
MECO_RELEASED := views/1.4
meco-release-views: $(MECO_VIEWS)/tsu.gds
	@mkdir -p $(MECO_RELEASED)
	@for file in $(RELEASED_VIEWS); do \
	  head -1 $(MECO_VIEWS)/$$file | grep -q "generated by make views" || { echo "FAIL $$file has no generated first line"; exit 1; }; \
	  cp $(MECO_VIEWS)/$$file $(MECO_RELEASED)/$$file; \
	done
	@ls $(MECO_RELEASED)

# the spare check on the stepping: the used spares on the edit list's nets, every other spare as the base
# holds it, the revision 0x03, and the reach that the unused spares leave
MECO_SPARE_CHECK = python3 scripts/spare_check.py --lef-dir $(PLATFORM_DIR)/lef $(subst --revision 0x02,--revision 0x03,$(SPARE_PLAN)) \
  $(SPARE_STARTS) --edits $(MECO_EDITS) --base-def $(SPARE_FLOW)/final.def

.PHONY: meco-check meco-check-bad meco-compare meco-scripts meco-signoff meco-function
meco-check: $(MECO_FLOW)/final.odb
	$(MECO_SPARE_CHECK) --def $(MECO_FLOW)/final.def

# the base's faults and the stepping's own (a used pin on another net, the revision loads back on the old
# tie, an unused spare on a net of the design) on copies of the stepping's DEF: each must fail
meco-check-bad: $(MECO_FLOW)/final.odb
	python3 scripts/spare_check_bad.py $(MECO_FLOW)/final.def $(MECO_BUILD)/spare_check_bad $(MECO_SPARE_CHECK)
	@rm -f $(MECO_BUILD)/spare_check_bad/*.def

# the stepping against the base: cells, fill, supply and clock nets unchanged, and the nets routed again
# all from the dry run's list, within the goal; then the comparison seen failing on the base's placed DEF
meco-compare: $(MECO_FLOW)/final.odb
	python3 scripts/stepping_compare.py $(SPARE_FLOW)/final.def $(MECO_FLOW)/final.def 26 $(MECO_FLOW)/changed_nets.txt
	@if python3 scripts/stepping_compare.py $(SPARE_FLOW)/final.def $(SPARE_FLOW)/place.def 26 $(MECO_FLOW)/changed_nets.txt \
	  > $(MECO_BUILD)/compare_bad.log; then echo "FAIL the comparison passed the placed DEF"; exit 1; \
	else echo "PASS the comparison refuses the placed DEF: $$(grep -m1 FAIL $(MECO_BUILD)/compare_bad.log | cut -c1-120)"; fi

# the project's own checks on the stepping: the grade's, then the edit list's, the spares' and the base's
meco-scripts: $(MECO_VIEWS)/tsu.gds
	EQUIV_RENAME='spare_2_0_flop_0=u_config.error_q$$_SDFFE_PP0P_' $(MECO_MAKE) -o $(BUILD)/meco/views/tsu.gds EQUIV_SCRIPT=$(MECO_SRC)/tools/equiv.sh FOUR_STATE_TB=$(MECO_SRC)/scripts/four_state/four_state_tb.sv \
	  SCAN_CAPTURE_RTL=$(MECO_SRC) scan-shift scan-shift-bad scan-capture scan-capture-bad four-state-netlist loop-slack-final scan-enable-bound scan-enable-bound-bad equiv-rtl equiv-final
	$(FLOORPLAN_CHECK) --config flow/config.tcl --def $(MECO_FLOW)/final.def --floorplan $(MECO_FLOW)/floorplan.txt
	python3 scripts/vt_share.py $(MECO_FLOW)/final.def 0.32
	python3 scripts/lef_m7_open.py $(MECO_VIEWS)/tsu.lef flow/config.tcl
	$(MAKE) meco-edits-bad meco-compare meco-check meco-check-bad meco-layers

# the sign-off of the stepping; MECO_SIGNOFF_FLAGS=--record writes its figures into runs/signoff.csv
MECO_SIGNOFF_FLAGS ?=
meco-signoff: $(MECO_VIEWS)/tsu.gds
	signoff run signoff/tsu_1ghz_meco.toml -j $(SIGNOFF_THREADS) $(MECO_SIGNOFF_FLAGS) --out $(BUILD)/signoff/tsu_1ghz_meco || true
	$(MAKE) meco-scripts
	python3 scripts/verdict.py $(BUILD)/signoff/tsu_1ghz_meco/report.json

# the stepping's lock, design and bench checks on the patched copy, for continuous integration
meco-function: meco-source
	signoff run signoff/tsu_1ghz_meco.toml --only lock,design,bench -j 4 --out $(BUILD)/signoff/meco_function

# sign-off's early checks on the stepping's synthesized netlist, every mode at every corner, for continuous
# integration
.PHONY: meco-early
meco-early: $(MECO_BUILD)/synth/tsu.v
	signoff run signoff/tsu_1ghz_meco.toml --early $(MECO_BUILD)/synth/tsu.v -j $(THREADS) --out $(BUILD)/signoff/meco_early

# the layers that the plan keeps, compared as merged shapes of the GDS; it stands in for sign-off's [frozen]
# layer check, which counts every new V1 via as a change of M1 even where its landing lies inside a pin
MECO_DEVICE_LAYERS := nwell=1/0,fin=2/0,gate=7/0,gcut=10/0,active=11/0,nselect=12/0,pselect=13/0,sdt=88/0,slvt=97/0,lvt=98/0
MECO_KEPT_LAYERS := $(MECO_DEVICE_LAYERS),lig=16/0,lisd=17/0,V0=18/0,M1=19/0,V7=75/0,M8=80/0,V8=85/0,M9=90/0,boundary=100/0
.PHONY: meco-layers
meco-layers: $(MECO_FLOW)/final.gds
	$(PYTHON_EXE) scripts/gds_layers_compare.py $(SPARE_FLOW)/final.gds $(MECO_FLOW)/final.gds --layers $(MECO_KEPT_LAYERS)
	@if $(PYTHON_EXE) scripts/gds_layers_compare.py $(SPARE_FLOW)/final.gds $(MECO_FLOW)/final.gds --layers M2=20/0 > $(MECO_BUILD)/layers_bad.log; then \
	  echo "FAIL the comparison passed M2, which the stepping changes"; exit 1; \
	else echo "PASS the comparison sees M2 change: $$(grep -m1 '^FAIL' $(MECO_BUILD)/layers_bad.log)"; fi

# the stepping's picture: the spares in use and the wires of the nets routed again, over the cells around them
comma := ,
MECO_USED := spare_2_0_flop_0,spare_2_0_mux_0,spare_2_0_nand2_0,spare_2_0_nor2_0,spare_2_0_nor2_1,spare_2_0_oai21_0,spare_2_0_tiehi_0,spare_revision_0_hi
.PHONY: meco-picture
meco-picture: $(MECO_FLOW)/meco.png
$(MECO_FLOW)/meco.png: $(MECO_FLOW)/final.odb scripts/meco_picture.py scripts/floorplan_picture.py
	$(PYTHON_EXE) scripts/meco_picture.py --def $(MECO_FLOW)/final.def --lef-dir $(PLATFORM_DIR)/lef --nets $(MECO_FLOW)/changed_nets.txt \
	  --spares $(MECO_USED) --out $@

# the worst setup and hold path through each used spare at SS, with the routed parasitics, for the record
.PHONY: meco-delays
meco-delays: $(MECO_VIEWS)/tsu.gds
	@mkdir -p $(MECO_BUILD)/delays
	FLOW_BUILD=$(MECO_BUILD)/delays FLOW_CORNERS=slow FLOW_SETTINGS=$(SPARE_SETTINGS) SDC_FUNC=$(GRADE_SDC) DELAYS_DB=$(MECO_FLOW)/final.odb \
	  DELAYS_SPEF=$(MECO_VIEWS)/tsu.spef DELAYS_REPORT=$(MECO_BUILD)/delays/ss.rpt DELAYS_SPARES="$(subst $(comma), ,$(MECO_USED))" \
	  $(PNR_CMD) scripts/meco_delays.tcl > $(MECO_BUILD)/delays/ss.log 2>&1 || (tail -20 $(MECO_BUILD)/delays/ss.log; exit 1)
	@grep -E "slack|spare_.*/(Y|QN)" $(MECO_BUILD)/delays/ss.rpt

# the views of the stepping read back as the top reads them, against the stepping's sign-off
.PHONY: meco-views-readback
MECO_READBACK_SIGNOFF ?= $(BUILD)/signoff/tsu_1ghz_meco/report.json
meco-views-readback: $(MECO_VIEWS)/tsu.gds
	$(MECO_MAKE) -o $(BUILD)/meco/views/tsu.gds READBACK_SIGNOFF=$(abspath $(MECO_READBACK_SIGNOFF)) views-readback
