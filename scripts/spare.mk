# release 1.3, the spare-cell base of the 1 GHz grade: release 1.1's function with the revision field on tie
# cells, laid out by the grade's scripts with spare cells, the revision ties and the level's clock step

SPARE_BUILD := $(CURDIR)/$(BUILD)/spare
SPARE_SRC := $(SPARE_BUILD)/src
SPARE_FLOW := $(SPARE_BUILD)/flow
SPARE_SETTINGS := $(CURDIR)/flow/spare_1ghz.tcl
SPARE_RUN = FLOW_BUILD=$(SPARE_FLOW) SDC_FUNC=$(GRADE_SDC) NETLIST=$(SPARE_BUILD)/synth/tsu.v FLOW_SETTINGS=$(SPARE_SETTINGS)
SPARE_STEPS := flow/spare_1ghz.tcl flow/spare_cells.tcl flow/grade_1ghz.tcl flow/spare_lib.tcl

.PHONY: spare-source spare-synth spare-floorplan spare-place spare-cts spare-route spare-route-setup spare-final

# release 1.1's patched copy, with the revision patch on top; a patch that no longer applies stops the build
spare-source: $(SPARE_SRC)/applied
$(STAMPS)/spare_source.sum: eco/revision.patch $(ECO_PATCHES) $(shell git ls-files $(ECO_COPIED) 2>/dev/null)
$(SPARE_SRC)/applied: $(STAMPS)/spare_source.sum $(ECO_SRC)/applied
	@rm -rf $(SPARE_SRC) && mkdir -p $(SPARE_SRC)
	@cp -r $(ECO_SRC)/. $(SPARE_SRC)/
	@rm -f $(SPARE_SRC)/applied $(SPARE_SRC)/*.log
	@patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(SPARE_SRC) < eco/revision.patch > $(SPARE_BUILD)/revision.patch.log 2>&1 \
	  || { cat $(SPARE_BUILD)/revision.patch.log; echo "FAIL eco/revision.patch does not apply"; exit 1; }
	@touch $@
	@echo "spare-base sources in $(SPARE_SRC)"

# stamps of the level's stages, by the content of their inputs
$(STAMPS)/spare_synth.sum: eco/rtl.patch eco/revision.patch rtl/files.f $(RTL) constraints/tsu_1ghz_func.sdc tools/synth.tcl tools/tools.mk tools/spare.mk
$(STAMPS)/spare_floorplan.sum: $(STAMPS)/spare_synth.sum $(SPARE_STEPS) flow/spares.tcl flow/config.tcl flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/m7_reservation.tcl flow/pdn.tcl flow/scan_swap.tcl flow/checks.tcl tools/pnr_hooks.tcl
$(STAMPS)/spare_place.sum: $(STAMPS)/spare_floorplan.sum flow/spare_revision.tcl flow/place.tcl flow/scan_lib.tcl flow/scan_stitch.tcl
$(STAMPS)/spare_cts.sum: $(STAMPS)/spare_place.sum flow/spare_clock.tcl flow/cts.tcl flow/macro_clock.tcl flow/scan_restitch.tcl constraints/tsu_shift.sdc
$(STAMPS)/spare_route.sum: $(STAMPS)/spare_cts.sum flow/route.tcl
$(STAMPS)/spare_route_setup.sum: $(STAMPS)/spare_route.sum flow/setup_repair.tcl
$(STAMPS)/spare_final.sum: $(STAMPS)/spare_route_setup.sum flow/eco.tcl

spare-synth: $(SPARE_BUILD)/synth/tsu.v
$(SPARE_BUILD)/synth/tsu.v: $(STAMPS)/spare_synth.sum | $(SPARE_SRC)/applied
	@mkdir -p $(SPARE_BUILD)/synth
	cd $(SPARE_SRC) && SYNTH_VTS="$(GRADE_SYNTH_VTS)" $(SPARE_SYNTH_CMD) rtl/files.f $(GRADE_SDC) $(SPARE_BUILD)/synth > $(SPARE_BUILD)/synth/synth.log 2>&1 \
	  || (tail -30 $(SPARE_BUILD)/synth/synth.log; exit 1)
	@cat $(SPARE_BUILD)/synth/results.txt

# floorplan with the spare clusters, placement with the revision ties, the clock tree with the level's step,
# routing, the slow-corner setup repair and the routed repair, as the grade's stages
spare-floorplan: $(SPARE_FLOW)/floorplan.odb
$(SPARE_FLOW)/floorplan.odb: $(STAMPS)/spare_floorplan.sum $(SPARE_BUILD)/synth/tsu.v
	@mkdir -p $(SPARE_FLOW)
	$(SPARE_RUN) $(PNR_CMD) flow/floorplan.tcl > $(SPARE_FLOW)/floorplan.log 2>&1 || (tail -30 $(SPARE_FLOW)/floorplan.log; exit 1)
	@scripts/constraint_warnings.sh $(SPARE_FLOW)/floorplan.log
	@grep "^spares:" $(SPARE_FLOW)/floorplan.log
	@cat $(SPARE_FLOW)/floorplan.txt

spare-place: $(SPARE_FLOW)/place.odb
$(SPARE_FLOW)/place.odb: $(STAMPS)/spare_place.sum $(SPARE_FLOW)/floorplan.odb
	$(SPARE_RUN) $(PNR_CMD) flow/place.tcl > $(SPARE_FLOW)/place.log 2>&1 || (tail -30 $(SPARE_FLOW)/place.log; exit 1)
	@scripts/constraint_warnings.sh $(SPARE_FLOW)/place.log
	@cat $(SPARE_FLOW)/place_wns.rpt $(SPARE_FLOW)/place_tns.rpt

spare-cts: $(SPARE_FLOW)/cts.odb
$(SPARE_FLOW)/cts.odb: $(STAMPS)/spare_cts.sum $(SPARE_FLOW)/place.odb
	$(SPARE_RUN) FLOW_CORNERS="slow fast" $(PNR_CMD) flow/cts.tcl > $(SPARE_FLOW)/cts.log 2>&1 || (tail -30 $(SPARE_FLOW)/cts.log; exit 1)
	@scripts/constraint_warnings.sh $(SPARE_FLOW)/cts.log
	@grep "^level clock:" $(SPARE_FLOW)/cts.log | tail -1
	@cat $(SPARE_FLOW)/cts_wns.rpt $(SPARE_FLOW)/cts_hold.rpt

spare-route: $(SPARE_FLOW)/route.odb
$(SPARE_FLOW)/route.odb: $(STAMPS)/spare_route.sum $(SPARE_FLOW)/cts.odb
	$(SPARE_RUN) FLOW_CORNERS="slow fast" $(PNR_CMD) flow/route.tcl > $(SPARE_FLOW)/route.log 2>&1 || (tail -30 $(SPARE_FLOW)/route.log; exit 1)
	@cat $(SPARE_FLOW)/route_wns.rpt $(SPARE_FLOW)/route_hold.rpt

spare-route-setup: $(SPARE_FLOW)/route_setup.odb
$(SPARE_FLOW)/route_setup.odb: $(STAMPS)/spare_route_setup.sum $(SPARE_FLOW)/route.odb
	$(SPARE_RUN) FLOW_CORNERS=slow $(PNR_CMD) flow/setup_repair.tcl > $(SPARE_FLOW)/route_setup.log 2>&1 || (tail -30 $(SPARE_FLOW)/route_setup.log; exit 1)
	@cat $(SPARE_FLOW)/route_setup_start_wns.rpt $(SPARE_FLOW)/route_setup_wns.rpt

spare-final: $(SPARE_FLOW)/final.gds
$(SPARE_FLOW)/final.odb: $(STAMPS)/spare_final.sum $(SPARE_FLOW)/route_setup.odb
	$(SPARE_RUN) FLOW_CORNERS="slow fast" $(PNR_CMD) flow/eco.tcl > $(SPARE_FLOW)/eco.log 2>&1 || (tail -30 $(SPARE_FLOW)/eco.log; exit 1)
	@cat $(SPARE_FLOW)/eco_wns.rpt $(SPARE_FLOW)/eco_hold.rpt

$(SPARE_FLOW)/final.gds: $(SPARE_FLOW)/final.odb tools/gds.tcl
	GDS_DB=$(SPARE_FLOW)/final.odb GDS_OUT=$@ $(GDS_CMD) > $(SPARE_FLOW)/gds.log 2>&1 || (tail -20 $(SPARE_FLOW)/gds.log; exit 1)

# the project's make run again on the level's build folder, with the grade's constraints and the level's
# settings, and its synthesis and layout taken as they are
SPARE_MAKE = $(MAKE) --no-print-directory BUILD=$(BUILD)/spare SDC_FUNC=$(GRADE_SDC) FLOW_SETTINGS=$(SPARE_SETTINGS) \
  -o $(BUILD)/spare/synth/tsu.v -o $(SPARE_FLOW)/final.odb -o $(SPARE_FLOW)/final.gds
SPARE_VIEWS := $(SPARE_BUILD)/views

.PHONY: spare-views spare-release-views spare-scripts spare-signoff spare-check spare-check-bad spare-function spare-early
spare-views: $(SPARE_VIEWS)/tsu.gds
$(SPARE_VIEWS)/tsu.gds: $(SPARE_FLOW)/final.gds flow/views.tcl flow/views_means.tcl constraints/tsu_1ghz_func.sdc constraints/tsu_shift.sdc constraints/tsu_capture.sdc
	rm -rf $(SPARE_VIEWS)
	$(SPARE_MAKE) views

# the abstract and the timing models of release 1.3 for the top, in views/1.3/
SPARE_RELEASED := views/1.3
spare-release-views: $(SPARE_VIEWS)/tsu.gds
	@mkdir -p $(SPARE_RELEASED)
	@for file in $(RELEASED_VIEWS); do \
	  head -1 $(SPARE_VIEWS)/$$file | grep -q "generated by make views" || { echo "FAIL $$file has no generated first line"; exit 1; }; \
	  cp $(SPARE_VIEWS)/$$file $(SPARE_RELEASED)/$$file; \
	done
	@ls $(SPARE_RELEASED)

# the spares and the revision ties on the final layout, against the plan's figures
# the plan's figures: the count of each kind, its reach in um, inputs on one tie, the revision and its reach
SPARE_PLAN := --counts INVx2=120,BUFx2=120,NAND2x1=120,NOR2x1=120,AOI21x1=60,OAI21x1=60,XOR2x1=60,AO22x1=60,SDFHx1=120,TIEHIx1=60,TIELOx1=240 \
  --reach 25 --tie-fanout 8 --revision 0x02 --revision-reach 3
SPARE_CHECK = python3 scripts/spare_check.py --lef-dir $(PLATFORM_DIR)/lef $(SPARE_PLAN)
SPARE_STARTS = --floorplan-def $(SPARE_FLOW)/floorplan.def --place-def $(SPARE_FLOW)/place.def
spare-check: $(SPARE_FLOW)/final.odb
	$(SPARE_CHECK) $(SPARE_STARTS) --def $(SPARE_FLOW)/final.def

# the same check on copies of the final DEF with one fault each (a spare moved, a spare output loaded, a
# kind miscounted, a spare input open, a revision tie flipped, a spare flop's clock on a tie, a tie reaching
# into another cluster, a kind out of reach): each must fail
spare-check-bad: $(SPARE_FLOW)/final.odb
	python3 scripts/spare_check_bad.py $(SPARE_FLOW)/final.def $(SPARE_BUILD)/spare_check_bad $(SPARE_CHECK) $(SPARE_STARTS)

# the project's own checks on the level's layout: the grade's, then the spares and the revision ties
spare-scripts: $(SPARE_VIEWS)/tsu.gds
	$(SPARE_MAKE) -o $(BUILD)/spare/views/tsu.gds EQUIV_SCRIPT=$(SPARE_SRC)/tools/equiv.sh FOUR_STATE_TB=$(SPARE_SRC)/scripts/four_state/four_state_tb.sv \
	  SCAN_CAPTURE_RTL=$(SPARE_SRC) scan-shift scan-shift-bad scan-capture scan-capture-bad four-state-netlist loop-slack-final scan-enable-bound scan-enable-bound-bad equiv-rtl equiv-final
	$(FLOORPLAN_CHECK) --config flow/config.tcl --def $(SPARE_FLOW)/final.def --floorplan $(SPARE_FLOW)/floorplan.txt
	python3 scripts/spare_floorplan_bad.py $(SPARE_FLOW)/final.def $(SPARE_BUILD)/floorplan_bad $(FLOORPLAN_CHECK) --config flow/config.tcl \
	  --floorplan $(SPARE_FLOW)/floorplan.txt
	python3 scripts/vt_share.py $(SPARE_FLOW)/final.def 0.32
	python3 scripts/lef_m7_open.py $(SPARE_VIEWS)/tsu.lef flow/config.tcl
	$(MAKE) spare-check spare-check-bad spare-vt-share-bad

# the sign-off of the level; SPARE_SIGNOFF_FLAGS=--record writes its figures into runs/signoff.csv
SPARE_SIGNOFF_FLAGS ?=
spare-signoff: $(SPARE_VIEWS)/tsu.gds
	signoff run signoff/tsu_1ghz_spare.toml -j $(SIGNOFF_THREADS) $(SPARE_SIGNOFF_FLAGS) --out $(BUILD)/signoff/tsu_1ghz_spare || true
	$(MAKE) spare-scripts
	python3 scripts/verdict.py $(BUILD)/signoff/tsu_1ghz_spare/report.json

# the level's lock, design and bench checks at 1,000 ps, and sign-off's early checks on its placed design
spare-function: spare-source
	signoff run signoff/tsu_1ghz_spare.toml --only lock,design,bench -j 4 --out $(BUILD)/signoff/spare_function

spare-early: $(SPARE_FLOW)/place.odb
	signoff run signoff/tsu_1ghz_spare.toml --early $(SPARE_FLOW)/place.def -j $(THREADS) --out $(BUILD)/signoff/spare_early

# the spare check and its faults on the placed design, for continuous integration
.PHONY: spare-check-placed spare-ci
spare-check-placed: $(SPARE_FLOW)/place.odb
	$(SPARE_CHECK) $(SPARE_STARTS) --def $(SPARE_FLOW)/place.def
	python3 scripts/spare_check_bad.py $(SPARE_FLOW)/place.def $(SPARE_BUILD)/spare_check_bad_placed $(SPARE_CHECK) $(SPARE_STARTS)

spare-ci: spare-function spare-early spare-check-placed

# the floorplan of the level's final layout, cells coloured by unit and the spares drawn enlarged
.PHONY: spare-floorplan-picture
spare-floorplan-picture: $(SPARE_FLOW)/floorplan.png
$(SPARE_FLOW)/floorplan.png: $(SPARE_FLOW)/final.odb scripts/floorplan_picture.py scripts/check_floorplan.py
	$(PYTHON_EXE) scripts/floorplan_picture.py --def $(SPARE_FLOW)/final.def --lef-dir $(PLATFORM_DIR)/lef --rtl $(SPARE_SRC)/rtl/tsu.sv \
	  --out $@ > $(SPARE_FLOW)/floorplan_picture.log 2>&1 || (cat $(SPARE_FLOW)/floorplan_picture.log; exit 1)

# the clock tree at the port registers and the leakage at both corners of the level's layout, one corner a
# session, as the grade's reading, and the sram clock lead of the level and of the grade at both corners
SPARE_CLOCK_READING := $(SPARE_BUILD)/clock_reading
.PHONY: spare-clock-reading
spare-clock-reading: $(SPARE_VIEWS)/tsu.gds $(GRADE_VIEWS)/tsu.gds
	@mkdir -p $(SPARE_CLOCK_READING)
	@rm -f $(SPARE_CLOCK_READING)/*.txt*
	FLOW_CORNERS=slow FLOW_BUILD=$(SPARE_CLOCK_READING) READING_DB=$(SPARE_FLOW)/final.odb READING_SPEF=$(SPARE_VIEWS)/tsu.spef SDC_FUNC=$(GRADE_SDC) \
	  READING_REPORT=$(SPARE_CLOCK_READING)/clock.txt $(PNR_CMD) scripts/grade_clock_reading.tcl > $(SPARE_CLOCK_READING)/clock.log 2>&1 \
	  || { tail -20 $(SPARE_CLOCK_READING)/clock.log; exit 1; }
	for corner in slow fast; do \
	  FLOW_CORNERS=$$corner FLOW_BUILD=$(SPARE_CLOCK_READING) READING_DB=$(SPARE_FLOW)/final.odb READING_SPEF=$(SPARE_VIEWS)/tsu.spef SDC_FUNC=$(GRADE_SDC) \
	    READING_REPORT=$(SPARE_CLOCK_READING)/leakage_$$corner.txt $(PNR_CMD) scripts/grade_leakage_reading.tcl \
	    > $(SPARE_CLOCK_READING)/leakage_$$corner.log 2>&1 || { tail -20 $(SPARE_CLOCK_READING)/leakage_$$corner.log; exit 1; }; \
	done
	for layout in spare:$(SPARE_BUILD) grade:$(GRADE_BUILD); do \
	  name=$${layout%%:*}; folder=$${layout#*:}; \
	  for corner in slow fast; do \
	    FLOW_CORNERS=$$corner FLOW_BUILD=$(SPARE_CLOCK_READING) READING_DB=$$folder/flow/final.odb READING_SPEF=$$folder/views/tsu.spef SDC_FUNC=$(GRADE_SDC) \
	      READING_REPORT=$(SPARE_CLOCK_READING)/sram_lead_$${name}_$$corner.txt $(PNR_CMD) scripts/sram_lead_reading.tcl \
	      > $(SPARE_CLOCK_READING)/sram_lead_$${name}_$$corner.log 2>&1 || { tail -20 $(SPARE_CLOCK_READING)/sram_lead_$${name}_$$corner.log; exit 1; }; \
	  done; \
	done
	@grep -h "port_skew_ps\|^clk registers" $(SPARE_CLOCK_READING)/clock.txt
	@grep -H "^total\|^SLVT\|^LVT\|^macro" $(SPARE_CLOCK_READING)/leakage_*.txt
	@grep -H "sram_lead_ps" $(SPARE_CLOCK_READING)/sram_lead_*.txt

# the views of the level read back as the top reads them, against the level's sign-off
.PHONY: spare-views-readback
SPARE_READBACK_SIGNOFF ?= $(BUILD)/signoff/tsu_1ghz_spare/report.json
spare-views-readback: $(SPARE_VIEWS)/tsu.gds
	$(SPARE_MAKE) -o $(BUILD)/spare/views/tsu.gds READBACK_SIGNOFF=$(abspath $(SPARE_READBACK_SIGNOFF)) views-readback

# the slvt share check refuses a copy of the final DEF with every lvt cell turned slvt
.PHONY: spare-vt-share-bad
spare-vt-share-bad: $(SPARE_FLOW)/final.odb
	@mkdir -p $(SPARE_BUILD)/vt_share_bad
	sed '/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_L /_ASAP7_75t_SL /' $(SPARE_FLOW)/final.def > $(SPARE_BUILD)/vt_share_bad/final.def
	@status=0; python3 scripts/vt_share.py $(SPARE_BUILD)/vt_share_bad/final.def 0.32 > $(SPARE_BUILD)/vt_share_bad/log.txt || status=$$?; \
	if [ $$status = 1 ] && grep -q "^FAIL vt_share" $(SPARE_BUILD)/vt_share_bad/log.txt; then echo "PASS vt_share refuses $$(grep '^FAIL' $(SPARE_BUILD)/vt_share_bad/log.txt)"; \
	else echo "FAIL vt_share gave exit $$status on the all-slvt copy"; exit 1; fi
	@rm -f $(SPARE_BUILD)/vt_share_bad/final.def

# a rehearsal of the next job on the routed base: revision bit 0 moved to its spare tie by metal alone, the
# stepping's DEF held to the base's cells, fill and supply wiring, and the four-state check on its netlist,
# which must read ID 0x54535503; then the comparison seen failing on the base's placed DEF; outside ci
STEPPING := $(SPARE_BUILD)/stepping
.PHONY: spare-stepping-rehearsal
spare-stepping-rehearsal: $(SPARE_FLOW)/final.odb
	@rm -rf $(STEPPING) && mkdir -p $(STEPPING)
	STEPPING_DB=$(SPARE_FLOW)/final.odb STEPPING_BIT=0 STEPPING_OUT=$(STEPPING) FLOW_BUILD=$(STEPPING) SDC_FUNC=$(GRADE_SDC) FLOW_SETTINGS=$(SPARE_SETTINGS) \
	  FLOW_CORNERS=slow $(PNR_CMD) flow/revision_stepping.tcl > $(STEPPING)/stepping.log 2>&1 || (tail -20 $(STEPPING)/stepping.log; exit 1)
	@grep "^stepping:" $(STEPPING)/stepping.log
	@test ! -s $(STEPPING)/stepping_drc.rpt || { echo "FAIL the router left violations"; exit 1; }
	python3 scripts/stepping_compare.py $(SPARE_FLOW)/final.def $(STEPPING)/stepping.def 2
	@if python3 scripts/stepping_compare.py $(SPARE_FLOW)/final.def $(SPARE_FLOW)/place.def 2 > $(STEPPING)/compare_bad.log; then \
	  echo "FAIL the comparison passed the placed DEF"; exit 1; else echo "PASS the comparison refuses the placed DEF: $$(grep -m1 FAIL $(STEPPING)/compare_bad.log)"; fi
	sed 's/5453_5502/5453_5503/' $(SPARE_SRC)/scripts/four_state/four_state_tb.sv > $(STEPPING)/four_state_tb.sv
	$(MAKE) --no-print-directory BUILD=$(BUILD)/spare/stepping FOUR_STATE_NETLIST=$(STEPPING)/stepping.v FOUR_STATE_TB=$(STEPPING)/four_state_tb.sv four-state-netlist
