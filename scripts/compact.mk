# release 1.6, the compact derivative of the 900 MHz block: release 1.1's function with the revision ties,
# laid out anew in a smaller outline with the spare clusters, port buffers at the pins and a threshold swap

COMPACT_BUILD := $(CURDIR)/$(BUILD)/compact
# the layout in low threshold, and the level's layout after the swap
COMPACT_BASE := $(COMPACT_BUILD)/base
COMPACT_FLOW := $(COMPACT_BUILD)/flow
COMPACT_SETTINGS := $(CURDIR)/flow/compact.tcl
COMPACT_RUN = FLOW_BUILD=$(COMPACT_BASE) NETLIST=$(COMPACT_BUILD)/synth/tsu.v FLOW_SETTINGS=$(COMPACT_SETTINGS)
COMPACT_STEPS := flow/compact.tcl flow/spare_cells.tcl flow/spare_lib.tcl

.PHONY: compact-synth compact-floorplan compact-place compact-cts compact-route compact-base

# stamps of the level's stages, by the content of their inputs
$(STAMPS)/compact_synth.sum: eco/rtl.patch eco/revision.patch rtl/files.f $(RTL) constraints/tsu_func.sdc tools/synth.tcl tools/tools.mk tools/compact.mk
$(STAMPS)/compact_floorplan.sum: $(STAMPS)/compact_synth.sum $(COMPACT_STEPS) flow/spares.tcl flow/config.tcl flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/m7_reservation.tcl flow/pdn.tcl flow/scan_swap.tcl flow/checks.tcl tools/pnr_hooks.tcl
$(STAMPS)/compact_place.sum: $(STAMPS)/compact_floorplan.sum flow/spare_revision.tcl flow/port_buffers.tcl flow/place.tcl flow/scan_lib.tcl flow/scan_stitch.tcl
$(STAMPS)/compact_cts.sum: $(STAMPS)/compact_place.sum flow/cts.tcl flow/macro_clock.tcl flow/scan_restitch.tcl constraints/tsu_shift.sdc
$(STAMPS)/compact_route.sum: $(STAMPS)/compact_cts.sum flow/route.tcl
$(STAMPS)/compact_base.sum: $(STAMPS)/compact_route.sum flow/eco.tcl

# release 1.1's sources with the revision patch, as the spare-cell base takes them, at release 1.0's clock
compact-synth: $(COMPACT_BUILD)/synth/tsu.v
$(COMPACT_BUILD)/synth/tsu.v: $(STAMPS)/compact_synth.sum | $(SPARE_SRC)/applied
	@mkdir -p $(COMPACT_BUILD)/synth
	cd $(SPARE_SRC) && $(COMPACT_SYNTH_CMD) rtl/files.f $(CURDIR)/constraints/tsu_func.sdc $(COMPACT_BUILD)/synth > $(COMPACT_BUILD)/synth/synth.log 2>&1 \
	  || (tail -30 $(COMPACT_BUILD)/synth/synth.log; exit 1)
	@cat $(COMPACT_BUILD)/synth/results.txt

compact-floorplan: $(COMPACT_BASE)/floorplan.odb
$(COMPACT_BASE)/floorplan.odb: $(STAMPS)/compact_floorplan.sum $(COMPACT_BUILD)/synth/tsu.v
	@mkdir -p $(COMPACT_BASE)
	$(COMPACT_RUN) $(PNR_CMD) flow/floorplan.tcl > $(COMPACT_BASE)/floorplan.log 2>&1 || (tail -30 $(COMPACT_BASE)/floorplan.log; exit 1)
	@scripts/constraint_warnings.sh $(COMPACT_BASE)/floorplan.log
	@grep "^spares:" $(COMPACT_BASE)/floorplan.log
	@cat $(COMPACT_BASE)/floorplan.txt

compact-place: $(COMPACT_BASE)/place.odb
$(COMPACT_BASE)/place.odb: $(STAMPS)/compact_place.sum $(COMPACT_BASE)/floorplan.odb
	$(COMPACT_RUN) $(PNR_CMD) flow/place.tcl > $(COMPACT_BASE)/place.log 2>&1 || (tail -30 $(COMPACT_BASE)/place.log; exit 1)
	@scripts/constraint_warnings.sh $(COMPACT_BASE)/place.log
	@grep "^port buffers:" $(COMPACT_BASE)/place.log
	@cat $(COMPACT_BASE)/place_wns.rpt $(COMPACT_BASE)/place_tns.rpt

compact-cts: $(COMPACT_BASE)/cts.odb
$(COMPACT_BASE)/cts.odb: $(STAMPS)/compact_cts.sum $(COMPACT_BASE)/place.odb
	$(COMPACT_RUN) FLOW_CORNERS="slow fast" $(PNR_CMD) flow/cts.tcl > $(COMPACT_BASE)/cts.log 2>&1 || (tail -30 $(COMPACT_BASE)/cts.log; exit 1)
	@scripts/constraint_warnings.sh $(COMPACT_BASE)/cts.log
	@cat $(COMPACT_BASE)/cts_wns.rpt $(COMPACT_BASE)/cts_hold.rpt

compact-route: $(COMPACT_BASE)/route.odb
$(COMPACT_BASE)/route.odb: $(STAMPS)/compact_route.sum $(COMPACT_BASE)/cts.odb
	$(COMPACT_RUN) FLOW_CORNERS="slow fast" $(PNR_CMD) flow/route.tcl > $(COMPACT_BASE)/route.log 2>&1 || (tail -30 $(COMPACT_BASE)/route.log; exit 1)
	@cat $(COMPACT_BASE)/route_wns.rpt $(COMPACT_BASE)/route_hold.rpt

compact-base: $(COMPACT_BASE)/final.odb
$(COMPACT_BASE)/final.odb: $(STAMPS)/compact_base.sum $(COMPACT_BASE)/route.odb
	$(COMPACT_RUN) FLOW_CORNERS="slow fast" $(PNR_CMD) flow/eco.tcl > $(COMPACT_BASE)/eco.log 2>&1 || (tail -30 $(COMPACT_BASE)/eco.log; exit 1)
	@cat $(COMPACT_BASE)/eco_wns.rpt $(COMPACT_BASE)/eco_hold.rpt

# the threshold swap of release 1.5 on the base: its dry run, one corner and one mode a session, and the
# leakage of the list at SS and TT
COMPACT_LIST := $(COMPACT_FLOW)/swap_list.txt
COMPACT_SWAP_CHECK = python3 scripts/vt_swap_check.py --start-def $(COMPACT_BASE)/final.def --lef-dir $(PLATFORM_DIR)/lef --rtl-dir rtl
$(STAMPS)/compact_list.sum: $(STAMPS)/compact_base.sum flow/vt_swap_list.tcl flow/vt_extract.tcl flow/vt_cuts.tcl tools/lp.mk constraints/tsu_func.sdc constraints/tsu_shift.sdc scripts/vt_leakage_reading.tcl scripts/vt_swap_check.py
$(STAMPS)/compact_layout.sum: $(STAMPS)/compact_list.sum flow/vt_swap.tcl flow/vt_timing.tcl

.PHONY: compact-list compact-layout compact-final
compact-list: $(COMPACT_LIST)
$(COMPACT_LIST): $(STAMPS)/compact_list.sum $(COMPACT_BASE)/final.odb
	@rm -f $@ && mkdir -p $(COMPACT_FLOW)
	EXTRACT_DEF=$(COMPACT_BASE)/final.def EXTRACT_SPEF=$(COMPACT_FLOW)/base.spef $(VT_EXTRACT_CMD) > $(COMPACT_FLOW)/base_extract.log 2>&1 \
	  || (tail -20 $(COMPACT_FLOW)/base_extract.log; exit 1)
	@for run in select:func:slow hold:func:fast hold:shift:fast check:func:slow check:shift:slow; do \
	  step=$${run%%:*}; rest=$${run#*:}; mode=$${rest%%:*}; corner=$${rest#*:}; \
	  VT_STEP=$$step VT_MODE=$$mode VT_SDC=$(CURDIR)/constraints/tsu_$$mode.sdc VT_BASE_DB=$(COMPACT_BASE)/final.odb VT_SPEF=$(COMPACT_FLOW)/base.spef \
	    VT_LIST=$@.work FLOW_SETTINGS=$(COMPACT_SETTINGS) FLOW_BUILD=$(COMPACT_FLOW) FLOW_CORNERS=$$corner $(PNR_CMD) flow/vt_swap_list.tcl \
	    > $(COMPACT_FLOW)/dry_$${step}_$$mode.log 2>&1 || { tail -20 $(COMPACT_FLOW)/dry_$${step}_$$mode.log; exit 1; }; \
	  grep "^vt swap: .*\(batch [0-9]* from\|in all\|candidates\|hold in\|check in\)" $(COMPACT_FLOW)/dry_$${step}_$$mode.log | tail -3; \
	done
	@for tag in SS TT; do \
	  READING_TAG=$$tag READING_DB=$(COMPACT_BASE)/final.odb READING_LIST=$@.work READING_OUT=$(COMPACT_FLOW)/estimate_$$tag.txt \
	    $(PNR_CMD) scripts/vt_leakage_reading.tcl > $(COMPACT_FLOW)/estimate_$$tag.log 2>&1 || { tail -20 $(COMPACT_FLOW)/estimate_$$tag.log; exit 1; }; \
	  grep "^leakage reading" $(COMPACT_FLOW)/estimate_$$tag.log; \
	done
	$(COMPACT_SWAP_CHECK) --list $@.work
	@mv $@.work $@

# the list on the base, the layout timed one corner and one mode a session, then its stream
compact-layout: $(COMPACT_FLOW)/final.odb
$(COMPACT_FLOW)/final.odb: $(STAMPS)/compact_layout.sum $(COMPACT_LIST)
	VT_BASE_DB=$(COMPACT_BASE)/final.odb VT_LIST=$(COMPACT_LIST) FLOW_SETTINGS=$(COMPACT_SETTINGS) FLOW_BUILD=$(COMPACT_FLOW) $(PNR_CMD) flow/vt_swap.tcl \
	  > $(COMPACT_FLOW)/swap.log 2>&1 || (tail -30 $(COMPACT_FLOW)/swap.log; exit 1)
	@grep "^vt swap:" $(COMPACT_FLOW)/swap.log
	EXTRACT_DEF=$(COMPACT_FLOW)/final.def EXTRACT_SPEF=$(COMPACT_FLOW)/final.spef $(VT_EXTRACT_CMD) > $(COMPACT_FLOW)/final_extract.log 2>&1 \
	  || (tail -20 $(COMPACT_FLOW)/final_extract.log; exit 1)
	@for run in func:slow func:fast shift:slow shift:fast; do \
	  mode=$${run%%:*}; corner=$${run#*:}; \
	  TIMING_DB=$(COMPACT_FLOW)/final.odb TIMING_SPEF=$(COMPACT_FLOW)/final.spef TIMING_SDC=$(CURDIR)/constraints/tsu_$$mode.sdc TIMING_TAG=timing_$${mode}_$$corner \
	    FLOW_SETTINGS=$(COMPACT_SETTINGS) FLOW_BUILD=$(COMPACT_FLOW) FLOW_CORNERS=$$corner $(PNR_CMD) flow/vt_timing.tcl > $(COMPACT_FLOW)/timing_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(COMPACT_FLOW)/timing_$${mode}_$$corner.log; exit 1; }; \
	  grep "^vt timing:" $(COMPACT_FLOW)/timing_$${mode}_$$corner.log; \
	done
	@cp $(COMPACT_BASE)/scan_chains_cts.txt $(COMPACT_BASE)/floorplan.txt $(COMPACT_FLOW)/
	$(COMPACT_SWAP_CHECK) --list $(COMPACT_LIST) --final-def $(COMPACT_FLOW)/final.def

compact-final: $(COMPACT_FLOW)/final.gds
$(COMPACT_FLOW)/final.gds: $(COMPACT_FLOW)/final.odb tools/gds.tcl
	GDS_DB=$(COMPACT_FLOW)/final.odb GDS_OUT=$@ $(GDS_CMD) > $(COMPACT_FLOW)/gds.log 2>&1 || (tail -20 $(COMPACT_FLOW)/gds.log; exit 1)

# the project's make run again on the level's build folder, with its settings and the stage's extraction as
# the views' parasitics, and its synthesis and layout taken as they are
COMPACT_MAKE = VIEWS_SPEF=$(COMPACT_FLOW)/final.spef $(MAKE) --no-print-directory BUILD=$(BUILD)/compact FLOW_SETTINGS=$(COMPACT_SETTINGS) \
  -o $(BUILD)/compact/synth/tsu.v -o $(COMPACT_FLOW)/final.odb -o $(COMPACT_FLOW)/final.gds
COMPACT_VIEWS := $(COMPACT_BUILD)/views

.PHONY: compact-views compact-release-views compact-scripts compact-signoff compact-function compact-views-readback
compact-views: $(COMPACT_VIEWS)/tsu.gds
$(COMPACT_VIEWS)/tsu.gds: $(COMPACT_FLOW)/final.gds $(COMPACT_FLOW)/final.odb flow/views.tcl flow/views_means.tcl constraints/tsu_func.sdc constraints/tsu_shift.sdc constraints/tsu_capture.sdc
	rm -rf $(COMPACT_VIEWS)
	$(COMPACT_MAKE) views

# the abstract and the timing models of release 1.6 for the top, in views/1.6/
COMPACT_RELEASED := views/1.6
compact-release-views: $(COMPACT_VIEWS)/tsu.gds
	@mkdir -p $(COMPACT_RELEASED)
	@for file in $(RELEASED_VIEWS); do \
	  head -1 $(COMPACT_VIEWS)/$$file | grep -q "generated by make views" || { echo "FAIL $$file has no generated first line"; exit 1; }; \
	  cp $(COMPACT_VIEWS)/$$file $(COMPACT_RELEASED)/$$file; \
	done
	@ls $(COMPACT_RELEASED)

# every signal port on one cell within 10 um of its pin, on the layout as it is built; then the check seen
# failing on a copy of the final DEF with the buffer of ret_ready moved 20 um from its pin
PORT_WIRE_CHECK = python3 scripts/port_wire_check.py --reach 10
.PHONY: compact-port-wire compact-port-wire-bad
compact-port-wire:
	$(PORT_WIRE_CHECK) --def $(COMPACT_FLOW)/final.def

compact-port-wire-bad: $(COMPACT_FLOW)/final.odb
	@mkdir -p $(COMPACT_BUILD)/port_wire_bad
	python3 scripts/def_move_cell.py $(COMPACT_FLOW)/final.def $(COMPACT_BUILD)/port_wire_bad/final.def --port ret_ready --dx 20
	@if $(PORT_WIRE_CHECK) --def $(COMPACT_BUILD)/port_wire_bad/final.def > $(COMPACT_BUILD)/port_wire_bad/log.txt; then \
	  echo "FAIL the check passed the copy with the buffer of ret_ready moved"; exit 1; \
	elif grep -q "port ret_ready: cell .* at 2[0-9.]* um" $(COMPACT_BUILD)/port_wire_bad/log.txt; then \
	  echo "PASS the check refuses the moved buffer: $$(grep -m1 'port ret_ready' $(COMPACT_BUILD)/port_wire_bad/log.txt | sed 's/^ *//')"; \
	else echo "FAIL the check stopped on the moved copy for another cause"; cat $(COMPACT_BUILD)/port_wire_bad/log.txt; exit 1; fi
	@rm -f $(COMPACT_BUILD)/port_wire_bad/final.def

# the spares and revision ties against the spare-cell base's plan, on the level's layouts
COMPACT_SPARE_STARTS = --floorplan-def $(COMPACT_BASE)/floorplan.def --place-def $(COMPACT_BASE)/place.def
.PHONY: compact-spare-check
compact-spare-check: $(COMPACT_FLOW)/final.odb
	$(SPARE_CHECK) $(COMPACT_SPARE_STARTS) --def $(COMPACT_FLOW)/final.def
	python3 scripts/spare_check_bad.py $(COMPACT_FLOW)/final.def $(COMPACT_BUILD)/spare_check_bad $(SPARE_CHECK) $(COMPACT_SPARE_STARTS)

# the project's own checks on the level: release 1.1's, the floorplan at the level's outline and settings,
# the vt mix, the lef's m7 bands, the spares, the swap list and the port wires
COMPACT_FLOORPLAN_CHECK = $(FLOORPLAN_CHECK) --config flow/config.tcl flow/compact.tcl --utilization 0.65
compact-scripts: $(COMPACT_VIEWS)/tsu.gds
	$(COMPACT_MAKE) -o $(BUILD)/compact/views/tsu.gds EQUIV_SCRIPT=$(SPARE_SRC)/tools/equiv.sh FOUR_STATE_TB=$(SPARE_SRC)/scripts/four_state/four_state_tb.sv \
	  SCAN_CAPTURE_RTL=$(SPARE_SRC) scan-shift scan-shift-bad scan-capture scan-capture-bad four-state-netlist loop-slack-final scan-enable-bound scan-enable-bound-bad equiv-rtl equiv-final
	$(COMPACT_FLOORPLAN_CHECK) --def $(COMPACT_FLOW)/final.def --floorplan $(COMPACT_FLOW)/floorplan.txt
	python3 scripts/vt_share.py $(COMPACT_FLOW)/final.def 0.32
	python3 scripts/lef_m7_open.py $(COMPACT_VIEWS)/tsu.lef flow/config.tcl
	$(COMPACT_SWAP_CHECK) --list $(COMPACT_LIST) --final-def $(COMPACT_FLOW)/final.def
	$(MAKE) compact-spare-check compact-port-wire compact-port-wire-bad compact-guard

# the sign-off of release 1.6; COMPACT_SIGNOFF_FLAGS=--record writes its figures into runs/signoff.csv
COMPACT_SIGNOFF_FLAGS ?=
compact-signoff: $(COMPACT_VIEWS)/tsu.gds
	signoff run signoff/tsu_compact.toml -j $(SIGNOFF_THREADS) $(COMPACT_SIGNOFF_FLAGS) --out $(BUILD)/signoff/tsu_compact || true
	$(MAKE) compact-scripts
	python3 scripts/verdict.py $(BUILD)/signoff/tsu_compact/report.json

# the level's lock and design checks, for continuous integration
compact-function: spare-source
	signoff run signoff/tsu_compact.toml --only lock,design -j 4 --out $(BUILD)/signoff/compact_function

# the views read back as the top reads them, against the level's sign-off
COMPACT_READBACK_SIGNOFF ?= $(BUILD)/signoff/tsu_compact/report.json
compact-views-readback: $(COMPACT_VIEWS)/tsu.gds
	$(COMPACT_MAKE) -o $(BUILD)/compact/views/tsu.gds READBACK_SIGNOFF=$(abspath $(COMPACT_READBACK_SIGNOFF)) views-readback

# the guard bands of the swap against sign-off, as for release 1.5
COMPACT_GUARD := $(COMPACT_BUILD)/guard
.PHONY: compact-guard
compact-guard: $(COMPACT_FLOW)/final.odb
	$(call guard_check,$(COMPACT_FLOW),$(COMPACT_GUARD),$(BUILD)/signoff/tsu_compact)

# the clock at the port registers at both corners, and leakage at SS as the grade's reading reads it, of the
# level and of release 1.1, one corner a session
COMPACT_READING := $(COMPACT_BUILD)/reading
.PHONY: compact-reading
compact-reading: $(COMPACT_VIEWS)/tsu.gds $(ECO_VIEWS)/tsu.gds
	@mkdir -p $(COMPACT_READING)
	@for layout in release16:$(COMPACT_BUILD) release11:$(ECO_BUILD); do \
	  name=$${layout%%:*}; build=$${layout#*:}; \
	  for corner in slow fast; do \
	    FLOW_CORNERS=$$corner FLOW_BUILD=$(COMPACT_READING) READING_DB=$$build/flow/final.odb READING_SPEF=$$build/views/tsu.spef SDC_FUNC=$(CURDIR)/constraints/tsu_func.sdc \
	      READING_REPORT=$(COMPACT_READING)/clock_$${name}_$$corner.txt $(PNR_CMD) scripts/grade_clock_reading.tcl \
	      > $(COMPACT_READING)/clock_$${name}_$$corner.log 2>&1 || { tail -20 $(COMPACT_READING)/clock_$${name}_$$corner.log; exit 1; }; \
	  done; \
	  FLOW_CORNERS=slow FLOW_BUILD=$(COMPACT_READING) READING_DB=$$build/flow/final.odb READING_SPEF=$$build/views/tsu.spef SDC_FUNC=$(CURDIR)/constraints/tsu_func.sdc \
	    READING_REPORT=$(COMPACT_READING)/leakage_$$name.txt $(PNR_CMD) scripts/grade_leakage_reading.tcl \
	    > $(COMPACT_READING)/leakage_$$name.log 2>&1 || { tail -20 $(COMPACT_READING)/leakage_$$name.log; exit 1; }; \
	done
	@grep -H "port_skew_ps" $(COMPACT_READING)/clock_*.txt
	@grep -H "^standard cells\|^total\|^LVT\|^RVT\|^macro" $(COMPACT_READING)/leakage_*.txt

# pictures of the level: the floorplan with cells by unit, the route guides of the global route over the
# track capacity, and the routed layout
.PHONY: compact-pictures
compact-pictures: $(COMPACT_FLOW)/final.odb
	$(PYTHON_EXE) scripts/floorplan_picture.py --def $(COMPACT_FLOW)/final.def --lef-dir $(PLATFORM_DIR)/lef --rtl $(SPARE_SRC)/rtl/tsu.sv \
	  --out $(COMPACT_BUILD)/floorplan.png > $(COMPACT_BUILD)/floorplan_picture.log 2>&1 || (cat $(COMPACT_BUILD)/floorplan_picture.log; exit 1)
	@mkdir -p $(COMPACT_BUILD)/congestion
	$(COMPACT_RUN) FLOW_BUILD=$(COMPACT_BUILD)/congestion READING_DB=$(COMPACT_BASE)/cts.odb READING_GUIDES=$(COMPACT_BUILD)/congestion/route.guide \
	  $(PNR_CMD) scripts/congestion_reading.tcl > $(COMPACT_BUILD)/congestion/reading.log 2>&1 || (tail -20 $(COMPACT_BUILD)/congestion/reading.log; exit 1)
	@grep "GRT-9010\|overflow" $(COMPACT_BUILD)/congestion/reading.log | tail -2
	$(PYTHON_EXE) scripts/congestion_picture.py --def $(COMPACT_BASE)/cts.def --guides $(COMPACT_BUILD)/congestion/route.guide --lef-dir $(PLATFORM_DIR)/lef \
	  --out $(COMPACT_BUILD)/congestion.png
	cd $(COMPACT_FLOW) && PICTURE_DEF=final.def PICTURE_PNG=$(COMPACT_BUILD)/layout.png $(VIEW_CMD) $(FLOW_DIR)/picture.tcl > $(COMPACT_BUILD)/layout_picture.log 2>&1

# the floorplan, scan and spare checks on the level's placed design, for continuous integration
.PHONY: compact-check-placed compact-ci
compact-check-placed: $(COMPACT_BASE)/place.odb
	$(COMPACT_FLOORPLAN_CHECK) --def $(COMPACT_BASE)/place.def --floorplan $(COMPACT_BASE)/floorplan.txt
	$(SPARE_CHECK) $(COMPACT_SPARE_STARTS) --def $(COMPACT_BASE)/place.def

# sign-off's early checks on the placed design, every mode at every corner
.PHONY: compact-early
compact-early: $(COMPACT_BASE)/place.odb
	signoff run signoff/tsu_compact.toml --early $(COMPACT_BASE)/place.def -j $(THREADS) --out $(BUILD)/signoff/compact_early

compact-ci: compact-function compact-check-placed compact-early

# the pin positions of release 1.6 against release 1.1's, by group in pin order, for the integration notes
.PHONY: compact-pin-table
compact-pin-table: $(COMPACT_FLOW)/final.odb
	python3 scripts/pin_table.py --old $(ECO_FLOW)/final.def --new $(COMPACT_FLOW)/final.def --old-name "Release 1.1" --new-name "Release 1.6" \
	  > $(COMPACT_RELEASED)/pins.rst
	@grep -c "^   \* - " $(COMPACT_RELEASED)/pins.rst
