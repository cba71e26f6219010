# release 1.2, the 1 GHz grade: release 1.1's function in a new layout with clk at 1,000 ps, in release
# 1.0's outline, pins and pin order, by the same scripts with the settings of flow/grade_1ghz.tcl

GRADE_BUILD := $(CURDIR)/$(BUILD)/1ghz
GRADE_FLOW := $(GRADE_BUILD)/flow
GRADE_SDC := $(CURDIR)/constraints/tsu_1ghz_func.sdc
GRADE_SETTINGS := $(CURDIR)/flow/grade_1ghz.tcl
# synthesis maps to lvt and slvt by the cells' own delays and leakage
GRADE_SYNTH_VTS := LVT SLVT
GRADE_RUN = FLOW_BUILD=$(GRADE_FLOW) SDC_FUNC=$(GRADE_SDC) NETLIST=$(GRADE_BUILD)/synth/tsu.v FLOW_SETTINGS=$(GRADE_SETTINGS)

.PHONY: grade-synth grade-floorplan grade-place grade-cts grade-route grade-route-setup grade-final grade-reading

# stamps of the grade's stages, by the content of their inputs
$(STAMPS)/grade_synth.sum: eco/rtl.patch rtl/files.f $(RTL) constraints/tsu_1ghz_func.sdc tools/synth.tcl tools/tools.mk tools/grade.mk
$(STAMPS)/grade_floorplan.sum: $(STAMPS)/grade_synth.sum flow/config.tcl flow/grade_1ghz.tcl flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/m7_reservation.tcl flow/pdn.tcl flow/scan_swap.tcl flow/checks.tcl tools/pnr_hooks.tcl
$(STAMPS)/grade_place.sum: $(STAMPS)/grade_floorplan.sum flow/place.tcl flow/scan_lib.tcl flow/scan_stitch.tcl
$(STAMPS)/grade_cts.sum: $(STAMPS)/grade_place.sum flow/cts.tcl flow/macro_clock.tcl flow/scan_restitch.tcl constraints/tsu_shift.sdc
$(STAMPS)/grade_route.sum: $(STAMPS)/grade_cts.sum flow/route.tcl
$(STAMPS)/grade_route_setup.sum: $(STAMPS)/grade_route.sum flow/setup_repair.tcl
$(STAMPS)/grade_final.sum: $(STAMPS)/grade_route_setup.sum flow/eco.tcl

# synthesis of the patched copy at 1,000 ps
grade-synth: $(GRADE_BUILD)/synth/tsu.v
$(GRADE_BUILD)/synth/tsu.v: $(STAMPS)/grade_synth.sum | $(ECO_SRC)/applied
	@mkdir -p $(GRADE_BUILD)/synth
	cd $(ECO_SRC) && SYNTH_VTS="$(GRADE_SYNTH_VTS)" $(GRADE_SYNTH_CMD) rtl/files.f $(GRADE_SDC) $(GRADE_BUILD)/synth > $(GRADE_BUILD)/synth/synth.log 2>&1 \
	  || (tail -30 $(GRADE_BUILD)/synth/synth.log; exit 1)
	@cat $(GRADE_BUILD)/synth/results.txt

# floorplan, placement, clock tree, routing and the routed repair, as release 1.0's stages
grade-floorplan: $(GRADE_FLOW)/floorplan.odb
$(GRADE_FLOW)/floorplan.odb: $(STAMPS)/grade_floorplan.sum $(GRADE_BUILD)/synth/tsu.v
	@mkdir -p $(GRADE_FLOW)
	$(GRADE_RUN) $(PNR_CMD) flow/floorplan.tcl > $(GRADE_FLOW)/floorplan.log 2>&1 || (tail -30 $(GRADE_FLOW)/floorplan.log; exit 1)
	@scripts/constraint_warnings.sh $(GRADE_FLOW)/floorplan.log
	@cat $(GRADE_FLOW)/floorplan.txt

grade-place: $(GRADE_FLOW)/place.odb
$(GRADE_FLOW)/place.odb: $(STAMPS)/grade_place.sum $(GRADE_FLOW)/floorplan.odb
	$(GRADE_RUN) $(PNR_CMD) flow/place.tcl > $(GRADE_FLOW)/place.log 2>&1 || (tail -30 $(GRADE_FLOW)/place.log; exit 1)
	@scripts/constraint_warnings.sh $(GRADE_FLOW)/place.log
	@cat $(GRADE_FLOW)/place_wns.rpt $(GRADE_FLOW)/place_tns.rpt

grade-cts: $(GRADE_FLOW)/cts.odb
$(GRADE_FLOW)/cts.odb: $(STAMPS)/grade_cts.sum $(GRADE_FLOW)/place.odb
	$(GRADE_RUN) FLOW_CORNERS="slow fast" $(PNR_CMD) flow/cts.tcl > $(GRADE_FLOW)/cts.log 2>&1 || (tail -30 $(GRADE_FLOW)/cts.log; exit 1)
	@scripts/constraint_warnings.sh $(GRADE_FLOW)/cts.log
	@cat $(GRADE_FLOW)/cts_wns.rpt $(GRADE_FLOW)/cts_hold.rpt

grade-route: $(GRADE_FLOW)/route.odb
$(GRADE_FLOW)/route.odb: $(STAMPS)/grade_route.sum $(GRADE_FLOW)/cts.odb
	$(GRADE_RUN) FLOW_CORNERS="slow fast" $(PNR_CMD) flow/route.tcl > $(GRADE_FLOW)/route.log 2>&1 || (tail -30 $(GRADE_FLOW)/route.log; exit 1)
	@cat $(GRADE_FLOW)/route_wns.rpt $(GRADE_FLOW)/route_hold.rpt

# port paths repaired against the slow corner's own budgets
grade-route-setup: $(GRADE_FLOW)/route_setup.odb
$(GRADE_FLOW)/route_setup.odb: $(STAMPS)/grade_route_setup.sum $(GRADE_FLOW)/route.odb
	$(GRADE_RUN) FLOW_CORNERS=slow $(PNR_CMD) flow/setup_repair.tcl > $(GRADE_FLOW)/route_setup.log 2>&1 || (tail -30 $(GRADE_FLOW)/route_setup.log; exit 1)
	@cat $(GRADE_FLOW)/route_setup_start_wns.rpt $(GRADE_FLOW)/route_setup_wns.rpt

grade-final: $(GRADE_FLOW)/final.gds
$(GRADE_FLOW)/final.odb: $(STAMPS)/grade_final.sum $(GRADE_FLOW)/route_setup.odb
	$(GRADE_RUN) FLOW_CORNERS="slow fast" $(PNR_CMD) flow/eco.tcl > $(GRADE_FLOW)/eco.log 2>&1 || (tail -30 $(GRADE_FLOW)/eco.log; exit 1)
	@cat $(GRADE_FLOW)/eco_wns.rpt $(GRADE_FLOW)/eco_hold.rpt

$(GRADE_FLOW)/final.gds: $(GRADE_FLOW)/final.odb tools/gds.tcl
	GDS_DB=$(GRADE_FLOW)/final.odb GDS_OUT=$@ $(GDS_CMD) > $(GRADE_FLOW)/gds.log 2>&1 || (tail -20 $(GRADE_FLOW)/gds.log; exit 1)

# release 1.1's routed layout timed at 1,000 ps before any change, one corner a session
GRADE_READING := $(GRADE_BUILD)/reading
grade-reading: $(ECO_VIEWS)/tsu.gds
	@mkdir -p $(GRADE_READING)
	@rm -f $(GRADE_READING)/*.paths
	for corner in slow fast; do \
	  FLOW_CORNERS=$$corner FLOW_BUILD=$(GRADE_READING) READING_DB=$(ECO_FLOW)/final.odb READING_SPEF=$(ECO_VIEWS)/tsu.spef SDC_FUNC=$(GRADE_SDC) \
	    READING_REPORT=$(GRADE_READING)/$$corner.txt $(PNR_CMD) scripts/period_reading.tcl > $(GRADE_READING)/$$corner.log 2>&1 \
	    || { tail -20 $(GRADE_READING)/$$corner.log; exit 1; }; \
	done
	LOOP_DB=$(ECO_FLOW)/final.odb LOOP_SPEF=$(ECO_VIEWS)/tsu.spef LOOP_REPORT=$(GRADE_READING)/loop.rpt SDC_FUNC=$(GRADE_SDC) FLOW_BUILD=$(GRADE_READING) \
	  $(PNR_CMD) scripts/loop_slack.tcl > $(GRADE_READING)/loop.log 2>&1 || (tail -20 $(GRADE_READING)/loop.log; exit 1)
	@grep -h "_worst_ps\|_tns_ps\|_failing_ends\|loop_slack_ps" $(GRADE_READING)/slow.txt $(GRADE_READING)/fast.txt $(GRADE_READING)/loop.rpt

# the project's make run again on the grade's build folder, with the grade's constraints and settings, and its
# synthesis and layout taken as they are (-o names the synthesis by relative path and the flow by absolute)
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(BUILD)/1ghz SDC_FUNC=$(GRADE_SDC) FLOW_SETTINGS=$(GRADE_SETTINGS) \
  -o $(BUILD)/1ghz/synth/tsu.v -o $(GRADE_FLOW)/final.odb -o $(GRADE_FLOW)/final.gds
GRADE_VIEWS := $(GRADE_BUILD)/views

.PHONY: grade-views grade-release-views grade-scripts grade-signoff grade-views-readback grade-function grade-early
# hand-off views of the grade, by release 1.0's views script; the sub-make holds the layout as old, so its
# old views are taken away first
grade-views: $(GRADE_VIEWS)/tsu.gds
$(GRADE_VIEWS)/tsu.gds: $(GRADE_FLOW)/final.gds flow/views.tcl flow/views_means.tcl constraints/tsu_1ghz_func.sdc constraints/tsu_shift.sdc constraints/tsu_capture.sdc
	rm -rf $(GRADE_VIEWS)
	$(GRADE_MAKE) views

# the abstract and the timing models of the grade for the top, in views/1.2/
GRADE_RELEASED := views/1.2
grade-release-views: $(GRADE_VIEWS)/tsu.gds
	@mkdir -p $(GRADE_RELEASED)
	@for file in $(RELEASED_VIEWS); do \
	  head -1 $(GRADE_VIEWS)/$$file | grep -q "generated by make views" || { echo "FAIL $$file has no generated first line"; exit 1; }; \
	  cp $(GRADE_VIEWS)/$$file $(GRADE_RELEASED)/$$file; \
	done
	@ls $(GRADE_RELEASED)

# the project's own checks on the grade's layout: scan shift, four-state reset on the netlist, the scoreboard
# loop at 1,000 ps, equivalence with the patched rtl, floorplan and scan, the slvt share and the lef's m7 bands
grade-scripts: $(GRADE_VIEWS)/tsu.gds
	$(GRADE_MAKE) -o $(BUILD)/1ghz/views/tsu.gds EQUIV_SCRIPT=$(ECO_SRC)/tools/equiv.sh FOUR_STATE_TB=$(ECO_SRC)/scripts/four_state/four_state_tb.sv \
	  SCAN_CAPTURE_RTL=$(ECO_SRC) scan-shift scan-shift-bad scan-capture scan-capture-bad four-state-netlist loop-slack-final scan-enable-bound scan-enable-bound-bad equiv-rtl equiv-final
	$(FLOORPLAN_CHECK) --config flow/config.tcl --def $(GRADE_FLOW)/final.def --floorplan $(GRADE_FLOW)/floorplan.txt
	python3 scripts/vt_share.py $(GRADE_FLOW)/final.def 0.32
	$(PYTHON_EXE) scripts/vt_units.py --def $(GRADE_FLOW)/final.def --lef-dir $(PLATFORM_DIR)/lef --out $(GRADE_FLOW)/vt_units.txt
	python3 scripts/lef_m7_open.py $(GRADE_VIEWS)/tsu.lef flow/config.tcl

# the sign-off of the grade; GRADE_SIGNOFF_FLAGS=--record writes its figures into runs/signoff.csv
GRADE_SIGNOFF_FLAGS ?=
grade-signoff: $(GRADE_VIEWS)/tsu.gds
	signoff run signoff/tsu_1ghz.toml -j $(SIGNOFF_THREADS) $(GRADE_SIGNOFF_FLAGS) --out $(BUILD)/signoff/tsu_1ghz || true
	$(MAKE) grade-scripts
	python3 scripts/verdict.py $(BUILD)/signoff/tsu_1ghz/report.json

# the clock tree at the port registers of the grade and of release 1.1 at the slow corner, and their leakage
# at both corners, one corner a session
GRADE_CLOCK_READING := $(GRADE_BUILD)/clock_reading
.PHONY: grade-clock-reading
grade-clock-reading: $(GRADE_VIEWS)/tsu.gds $(ECO_VIEWS)/tsu.gds
	@mkdir -p $(GRADE_CLOCK_READING)
	@rm -f $(GRADE_CLOCK_READING)/*.txt*
	for layout in grade:$(GRADE_VIEWS):$(GRADE_SDC) release11:$(ECO_VIEWS):$(CURDIR)/constraints/tsu_func.sdc; do \
	  name=$${layout%%:*}; rest=$${layout#*:}; views=$${rest%%:*}; sdc=$${rest#*:}; \
	  db=$$(dirname $$views)/flow/final.odb; \
	  FLOW_CORNERS=slow FLOW_BUILD=$(GRADE_CLOCK_READING) READING_DB=$$db READING_SPEF=$$views/tsu.spef SDC_FUNC=$$sdc \
	    READING_REPORT=$(GRADE_CLOCK_READING)/clock_$${name}.txt $(PNR_CMD) scripts/grade_clock_reading.tcl \
	    > $(GRADE_CLOCK_READING)/clock_$${name}.log 2>&1 || { tail -20 $(GRADE_CLOCK_READING)/clock_$${name}.log; exit 1; }; \
	  for corner in slow fast; do \
	    FLOW_CORNERS=$$corner FLOW_BUILD=$(GRADE_CLOCK_READING) READING_DB=$$db READING_SPEF=$$views/tsu.spef SDC_FUNC=$$sdc \
	      READING_REPORT=$(GRADE_CLOCK_READING)/leakage_$${name}_$$corner.txt $(PNR_CMD) scripts/grade_leakage_reading.tcl \
	      > $(GRADE_CLOCK_READING)/leakage_$${name}_$$corner.log 2>&1 || { tail -20 $(GRADE_CLOCK_READING)/leakage_$${name}_$$corner.log; exit 1; }; \
	  done; \
	done
	@grep -h "port_skew_ps\|^clk registers" $(GRADE_CLOCK_READING)/clock_*.txt
	@grep -H "^total\|^SLVT\|^LVT\|^macro" $(GRADE_CLOCK_READING)/leakage_*.txt

# the views of the grade read back as the top reads them, against the grade's sign-off
GRADE_READBACK_SIGNOFF ?= $(BUILD)/signoff/tsu_1ghz/report.json
grade-views-readback: $(GRADE_VIEWS)/tsu.gds
	$(GRADE_MAKE) -o $(BUILD)/1ghz/views/tsu.gds READBACK_SIGNOFF=$(abspath $(GRADE_READBACK_SIGNOFF)) views-readback

# the grade's lock, design and bench checks at 1,000 ps, and sign-off's early checks on its placed design, for continuous integration
grade-function: eco-source
	signoff run signoff/tsu_1ghz.toml --only lock,design,bench -j 4 --out $(BUILD)/signoff/grade_function

# sign-off's early checks on the placed design
grade-early: $(GRADE_FLOW)/place.odb
	signoff run signoff/tsu_1ghz.toml --early $(GRADE_FLOW)/place.def -j $(THREADS) --out $(BUILD)/signoff/grade_early

# the floorplan of the grade's layout, cells coloured by unit
.PHONY: grade-floorplan-picture
grade-floorplan-picture: $(GRADE_FLOW)/floorplan.png
$(GRADE_FLOW)/floorplan.png: $(GRADE_FLOW)/final.odb scripts/floorplan_picture.py scripts/check_floorplan.py
	$(PYTHON_EXE) scripts/floorplan_picture.py --def $(GRADE_FLOW)/final.def --lef-dir $(PLATFORM_DIR)/lef --rtl $(ECO_SRC)/rtl/tsu.sv \
	  --out $@ > $(GRADE_FLOW)/floorplan_picture.log 2>&1 || (cat $(GRADE_FLOW)/floorplan_picture.log; exit 1)
