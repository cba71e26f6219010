# release 1.8, the deep-buffer derivative of the 900 MHz block: release 1.6's recipe on release 1.1's function
# with the revision ties and a plane-set buffer of 256 entries on two fakeram7_256x256 macros, laid out anew

DEEP_BUILD := $(CURDIR)/$(BUILD)/deep
DEEP_SRC := $(DEEP_BUILD)/src
# the layout in low threshold, and the level's layout after the swap
DEEP_BASE := $(DEEP_BUILD)/base
DEEP_FLOW := $(DEEP_BUILD)/flow
DEEP_SETTINGS := $(CURDIR)/flow/deep.tcl
# the plane-set macro that every step of the level reads in place of the 64-entry one
DEEP_ENV := PSB_MACRO=fakeram7_256x256
DEEP_RUN = $(DEEP_ENV) FLOW_BUILD=$(DEEP_BASE) NETLIST=$(DEEP_BUILD)/synth/tsu.v FLOW_SETTINGS=$(DEEP_SETTINGS)
DEEP_STEPS := flow/deep.tcl flow/spare_cells.tcl flow/spare_lib.tcl
DEEP_PATCHES := eco/deep.patch eco/deep_bench.patch

# the spare-cell base's sources with the derivative's patches on top; a patch that no longer applies stops
# the build, and the bench cases are generated again from the patched model
.PHONY: deep-source
deep-source: $(DEEP_SRC)/applied
$(STAMPS)/deep_source.sum: $(DEEP_PATCHES) $(STAMPS)/spare_source.sum
$(DEEP_SRC)/applied: $(STAMPS)/deep_source.sum $(SPARE_SRC)/applied
	@rm -rf $(DEEP_SRC) && mkdir -p $(DEEP_SRC)
	@cp -r $(SPARE_SRC)/. $(DEEP_SRC)/
	@rm -f $(DEEP_SRC)/applied $(DEEP_SRC)/*.log
	@for patch_file in $(DEEP_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(DEEP_SRC) < $$patch_file > $(DEEP_BUILD)/$$(basename $$patch_file).log 2>&1 \
	    || { cat $(DEEP_BUILD)/$$(basename $$patch_file).log; echo "FAIL $$patch_file does not apply"; exit 1; }; \
	done
	@cd $(DEEP_SRC) && python3 model/gen_cases.py > gen_cases.log
	@touch $@
	@echo "deep-buffer sources in $(DEEP_SRC)"

# stamps of the level's stages, by the content of their inputs
$(STAMPS)/deep_synth.sum: eco/rtl.patch eco/revision.patch eco/deep.patch rtl/files.f $(RTL) constraints/tsu_func.sdc tools/synth.tcl tools/tools.mk tools/deep.mk
$(STAMPS)/deep_floorplan.sum: $(STAMPS)/deep_synth.sum $(DEEP_STEPS) flow/spares.tcl flow/config.tcl flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/m7_reservation.tcl flow/pdn.tcl flow/scan_swap.tcl flow/checks.tcl tools/pnr_hooks.tcl
$(STAMPS)/deep_place.sum: $(STAMPS)/deep_floorplan.sum flow/spare_revision.tcl flow/port_buffers.tcl flow/place.tcl flow/scan_lib.tcl flow/scan_stitch.tcl
$(STAMPS)/deep_cts.sum: $(STAMPS)/deep_place.sum flow/cts.tcl flow/macro_clock.tcl flow/scan_restitch.tcl constraints/tsu_shift.sdc
$(STAMPS)/deep_route.sum: $(STAMPS)/deep_cts.sum flow/route.tcl
$(STAMPS)/deep_base.sum: $(STAMPS)/deep_route.sum flow/eco.tcl

# the patched copy, synthesized in the level's folder by release 1.0's script at release 1.0's clock
deep-synth: $(DEEP_BUILD)/synth/tsu.v
$(DEEP_BUILD)/synth/tsu.v: $(STAMPS)/deep_synth.sum | $(DEEP_SRC)/applied
	@mkdir -p $(DEEP_BUILD)/synth
	cd $(DEEP_SRC) && $(DEEP_ENV) $(DEEP_SYNTH_CMD) rtl/files.f $(CURDIR)/constraints/tsu_func.sdc $(DEEP_BUILD)/synth > $(DEEP_BUILD)/synth/synth.log 2>&1 \
	  || (tail -30 $(DEEP_BUILD)/synth/synth.log; exit 1)
	@cat $(DEEP_BUILD)/synth/results.txt

deep-floorplan: $(DEEP_BASE)/floorplan.odb
$(DEEP_BASE)/floorplan.odb: $(STAMPS)/deep_floorplan.sum $(DEEP_BUILD)/synth/tsu.v
	@mkdir -p $(DEEP_BASE)
	$(DEEP_RUN) $(PNR_CMD) flow/floorplan.tcl > $(DEEP_BASE)/floorplan.log 2>&1 || (tail -30 $(DEEP_BASE)/floorplan.log; exit 1)
	@scripts/constraint_warnings.sh $(DEEP_BASE)/floorplan.log
	@grep "^spares:" $(DEEP_BASE)/floorplan.log
	@cat $(DEEP_BASE)/floorplan.txt

deep-place: $(DEEP_BASE)/place.odb
$(DEEP_BASE)/place.odb: $(STAMPS)/deep_place.sum $(DEEP_BASE)/floorplan.odb
	$(DEEP_RUN) $(PNR_CMD) flow/place.tcl > $(DEEP_BASE)/place.log 2>&1 || (tail -30 $(DEEP_BASE)/place.log; exit 1)
	@scripts/constraint_warnings.sh $(DEEP_BASE)/place.log
	@grep "^port buffers:" $(DEEP_BASE)/place.log
	@cat $(DEEP_BASE)/place_wns.rpt $(DEEP_BASE)/place_tns.rpt

deep-cts: $(DEEP_BASE)/cts.odb
$(DEEP_BASE)/cts.odb: $(STAMPS)/deep_cts.sum $(DEEP_BASE)/place.odb
	$(DEEP_RUN) FLOW_CORNERS="slow fast" $(DEEP_ENV) $(PNR_CMD) flow/cts.tcl > $(DEEP_BASE)/cts.log 2>&1 || (tail -30 $(DEEP_BASE)/cts.log; exit 1)
	@scripts/constraint_warnings.sh $(DEEP_BASE)/cts.log
	@cat $(DEEP_BASE)/cts_wns.rpt $(DEEP_BASE)/cts_hold.rpt

deep-route: $(DEEP_BASE)/route.odb
$(DEEP_BASE)/route.odb: $(STAMPS)/deep_route.sum $(DEEP_BASE)/cts.odb
	$(DEEP_RUN) FLOW_CORNERS="slow fast" $(DEEP_ENV) $(PNR_CMD) flow/route.tcl > $(DEEP_BASE)/route.log 2>&1 || (tail -30 $(DEEP_BASE)/route.log; exit 1)
	@cat $(DEEP_BASE)/route_wns.rpt $(DEEP_BASE)/route_hold.rpt

deep-base: $(DEEP_BASE)/final.odb
$(DEEP_BASE)/final.odb: $(STAMPS)/deep_base.sum $(DEEP_BASE)/route.odb
	$(DEEP_RUN) FLOW_CORNERS="slow fast" $(DEEP_ENV) $(PNR_CMD) flow/eco.tcl > $(DEEP_BASE)/eco.log 2>&1 || (tail -30 $(DEEP_BASE)/eco.log; exit 1)
	@cat $(DEEP_BASE)/eco_wns.rpt $(DEEP_BASE)/eco_hold.rpt

# the threshold swap of release 1.5 on the base: its dry run, one corner and one mode a session, and the
# leakage of the list at SS and TT
DEEP_LIST := $(DEEP_FLOW)/swap_list.txt
DEEP_SWAP_CHECK = python3 scripts/vt_swap_check.py --start-def $(DEEP_BASE)/final.def --lef-dir $(PLATFORM_DIR)/lef --rtl-dir rtl
$(STAMPS)/deep_list.sum: $(STAMPS)/deep_base.sum flow/vt_swap_list.tcl flow/vt_extract.tcl flow/vt_cuts.tcl tools/lp.mk constraints/tsu_func.sdc constraints/tsu_shift.sdc scripts/vt_leakage_reading.tcl scripts/vt_swap_check.py
$(STAMPS)/deep_layout.sum: $(STAMPS)/deep_list.sum flow/vt_swap.tcl flow/vt_timing.tcl

.PHONY: deep-list deep-layout deep-final
deep-list: $(DEEP_LIST)
$(DEEP_LIST): $(STAMPS)/deep_list.sum $(DEEP_BASE)/final.odb
	@rm -f $@ && mkdir -p $(DEEP_FLOW)
	EXTRACT_DEF=$(DEEP_BASE)/final.def EXTRACT_SPEF=$(DEEP_FLOW)/base.spef $(DEEP_ENV) $(VT_EXTRACT_CMD) > $(DEEP_FLOW)/base_extract.log 2>&1 \
	  || (tail -20 $(DEEP_FLOW)/base_extract.log; exit 1)
	@for run in select:func:slow hold:func:fast hold:shift:fast check:func:slow check:shift:slow; do \
	  step=$${run%%:*}; rest=$${run#*:}; mode=$${rest%%:*}; corner=$${rest#*:}; \
	  VT_STEP=$$step VT_MODE=$$mode VT_SDC=$(CURDIR)/constraints/tsu_$$mode.sdc VT_BASE_DB=$(DEEP_BASE)/final.odb VT_SPEF=$(DEEP_FLOW)/base.spef \
	    VT_LIST=$@.work FLOW_SETTINGS=$(DEEP_SETTINGS) FLOW_BUILD=$(DEEP_FLOW) FLOW_CORNERS=$$corner $(DEEP_ENV) $(PNR_CMD) flow/vt_swap_list.tcl \
	    > $(DEEP_FLOW)/dry_$${step}_$$mode.log 2>&1 || { tail -20 $(DEEP_FLOW)/dry_$${step}_$$mode.log; exit 1; }; \
	  grep "^vt swap: .*\(batch [0-9]* from\|in all\|candidates\|hold in\|check in\)" $(DEEP_FLOW)/dry_$${step}_$$mode.log | tail -3; \
	done
	@for tag in SS TT; do \
	  READING_TAG=$$tag READING_DB=$(DEEP_BASE)/final.odb READING_LIST=$@.work READING_OUT=$(DEEP_FLOW)/estimate_$$tag.txt \
	    $(DEEP_ENV) $(PNR_CMD) scripts/vt_leakage_reading.tcl > $(DEEP_FLOW)/estimate_$$tag.log 2>&1 || { tail -20 $(DEEP_FLOW)/estimate_$$tag.log; exit 1; }; \
	  grep "^leakage reading" $(DEEP_FLOW)/estimate_$$tag.log; \
	done
	$(DEEP_SWAP_CHECK) --list $@.work
	@mv $@.work $@

# the list on the base, the layout timed one corner and one mode a session, then its stream
deep-layout: $(DEEP_FLOW)/final.odb
$(DEEP_FLOW)/final.odb: $(STAMPS)/deep_layout.sum $(DEEP_LIST)
	VT_BASE_DB=$(DEEP_BASE)/final.odb VT_LIST=$(DEEP_LIST) FLOW_SETTINGS=$(DEEP_SETTINGS) FLOW_BUILD=$(DEEP_FLOW) $(DEEP_ENV) $(PNR_CMD) flow/vt_swap.tcl \
	  > $(DEEP_FLOW)/swap.log 2>&1 || (tail -30 $(DEEP_FLOW)/swap.log; exit 1)
	@grep "^vt swap:" $(DEEP_FLOW)/swap.log
	EXTRACT_DEF=$(DEEP_FLOW)/final.def EXTRACT_SPEF=$(DEEP_FLOW)/final.spef $(DEEP_ENV) $(VT_EXTRACT_CMD) > $(DEEP_FLOW)/final_extract.log 2>&1 \
	  || (tail -20 $(DEEP_FLOW)/final_extract.log; exit 1)
	@for run in func:slow func:fast shift:slow shift:fast; do \
	  mode=$${run%%:*}; corner=$${run#*:}; \
	  TIMING_DB=$(DEEP_FLOW)/final.odb TIMING_SPEF=$(DEEP_FLOW)/final.spef TIMING_SDC=$(CURDIR)/constraints/tsu_$$mode.sdc TIMING_TAG=timing_$${mode}_$$corner \
	    FLOW_SETTINGS=$(DEEP_SETTINGS) FLOW_BUILD=$(DEEP_FLOW) FLOW_CORNERS=$$corner $(DEEP_ENV) $(PNR_CMD) flow/vt_timing.tcl > $(DEEP_FLOW)/timing_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(DEEP_FLOW)/timing_$${mode}_$$corner.log; exit 1; }; \
	  grep "^vt timing:" $(DEEP_FLOW)/timing_$${mode}_$$corner.log; \
	done
	@cp $(DEEP_BASE)/scan_chains_cts.txt $(DEEP_BASE)/floorplan.txt $(DEEP_FLOW)/
	$(DEEP_SWAP_CHECK) --list $(DEEP_LIST) --final-def $(DEEP_FLOW)/final.def

deep-final: $(DEEP_FLOW)/final.gds
$(DEEP_FLOW)/final.gds: $(DEEP_FLOW)/final.odb tools/gds.tcl
	GDS_DB=$(DEEP_FLOW)/final.odb GDS_OUT=$@ $(DEEP_ENV) $(GDS_CMD) > $(DEEP_FLOW)/gds.log 2>&1 || (tail -20 $(DEEP_FLOW)/gds.log; exit 1)

# the project's make run again on the level's build folder, with its settings and the stage's extraction as
# the views' parasitics, and its synthesis and layout taken as they are
DEEP_MAKE = $(DEEP_ENV) VIEWS_SPEF=$(DEEP_FLOW)/final.spef MACRO_MODEL_DIR=$(DEEP_SRC)/tb/models $(MAKE) --no-print-directory BUILD=$(BUILD)/deep FLOW_SETTINGS=$(DEEP_SETTINGS) \
  -o $(BUILD)/deep/synth/tsu.v -o $(DEEP_FLOW)/final.odb -o $(DEEP_FLOW)/final.gds
DEEP_VIEWS := $(DEEP_BUILD)/views

.PHONY: deep-views deep-release-views deep-scripts deep-signoff deep-function deep-views-readback
deep-views: $(DEEP_VIEWS)/tsu.gds
$(DEEP_VIEWS)/tsu.gds: $(DEEP_FLOW)/final.gds $(DEEP_FLOW)/final.odb flow/views.tcl flow/views_means.tcl constraints/tsu_func.sdc constraints/tsu_shift.sdc constraints/tsu_capture.sdc
	rm -rf $(DEEP_VIEWS)
	$(DEEP_MAKE) views

# the abstract, the timing models and the constraints by mode and corner of release 1.8 for the top, in views/1.8/
DEEP_RELEASED := views/1.8
DEEP_RELEASED_VIEWS := $(RELEASED_VIEWS) $(foreach mode,func shift capture,$(foreach corner,ss ff,tsu_$(mode)_$(corner).sdc))
deep-release-views: $(DEEP_VIEWS)/tsu.gds
	@mkdir -p $(DEEP_RELEASED)
	@for file in $(DEEP_RELEASED_VIEWS); do \
	  head -1 $(DEEP_VIEWS)/$$file | grep -q "generated by make views" || { echo "FAIL $$file has no generated first line"; exit 1; }; \
	  cp $(DEEP_VIEWS)/$$file $(DEEP_RELEASED)/$$file; \
	done
	@ls $(DEEP_RELEASED)

# every signal port on one cell within 10 um of its pin, on the layout as it is built; then the check seen
# failing on a copy of the final DEF with the buffer of ret_ready moved 20 um from its pin
PORT_WIRE_CHECK = python3 scripts/port_wire_check.py --reach 10
.PHONY: deep-port-wire deep-port-wire-bad
deep-port-wire:
	$(PORT_WIRE_CHECK) --def $(DEEP_FLOW)/final.def

deep-port-wire-bad: $(DEEP_FLOW)/final.odb
	@mkdir -p $(DEEP_BUILD)/port_wire_bad
	python3 scripts/def_move_cell.py $(DEEP_FLOW)/final.def $(DEEP_BUILD)/port_wire_bad/final.def --port ret_ready --dx 20
	@if $(PORT_WIRE_CHECK) --def $(DEEP_BUILD)/port_wire_bad/final.def > $(DEEP_BUILD)/port_wire_bad/log.txt; then \
	  echo "FAIL the check passed the copy with the buffer of ret_ready moved"; exit 1; \
	elif grep -q "port ret_ready: cell .* at 2[0-9.]* um" $(DEEP_BUILD)/port_wire_bad/log.txt; then \
	  echo "PASS the check refuses the moved buffer: $$(grep -m1 'port ret_ready' $(DEEP_BUILD)/port_wire_bad/log.txt | sed 's/^ *//')"; \
	else echo "FAIL the check stopped on the moved copy for another cause"; cat $(DEEP_BUILD)/port_wire_bad/log.txt; exit 1; fi
	@rm -f $(DEEP_BUILD)/port_wire_bad/final.def

# the spares and revision ties against the spare-cell base's plan, on the level's layouts
DEEP_SPARE_STARTS = --floorplan-def $(DEEP_BASE)/floorplan.def --place-def $(DEEP_BASE)/place.def
.PHONY: deep-spare-check
deep-spare-check: $(DEEP_FLOW)/final.odb
	$(SPARE_CHECK) $(DEEP_SPARE_STARTS) --def $(DEEP_FLOW)/final.def
	python3 scripts/spare_check_bad.py $(DEEP_FLOW)/final.def $(DEEP_BUILD)/spare_check_bad $(SPARE_CHECK) $(DEEP_SPARE_STARTS)

# the project's own checks on the level: release 1.1's, the floorplan at the level's outline and settings,
# the vt mix, the lef's m7 bands, the spares, the swap list and the port wires
DEEP_FLOORPLAN_CHECK = $(FLOORPLAN_CHECK) --config flow/config.tcl flow/deep.tcl --utilization 0.65 --psb-master fakeram7_256x256
deep-scripts: $(DEEP_VIEWS)/tsu.gds | $(DEEP_SRC)/applied
	$(DEEP_MAKE) -o $(BUILD)/deep/views/tsu.gds EQUIV_SCRIPT=$(DEEP_SRC)/tools/equiv.sh FOUR_STATE_TB=$(DEEP_SRC)/scripts/four_state/four_state_tb.sv \
	  SCAN_CAPTURE_RTL=$(DEEP_SRC) scan-shift scan-shift-bad scan-capture scan-capture-bad four-state-netlist loop-slack-final scan-enable-bound scan-enable-bound-bad equiv-rtl equiv-final
	$(DEEP_FLOORPLAN_CHECK) --def $(DEEP_FLOW)/final.def --floorplan $(DEEP_FLOW)/floorplan.txt
	python3 scripts/vt_share.py $(DEEP_FLOW)/final.def 0.32
	python3 scripts/lef_m7_open.py $(DEEP_VIEWS)/tsu.lef flow/config.tcl
	$(DEEP_SWAP_CHECK) --list $(DEEP_LIST) --final-def $(DEEP_FLOW)/final.def
	$(MAKE) deep-spare-check deep-port-wire deep-port-wire-bad deep-guard deep-stall-before deep-count-equiv deep-count-equiv-bad deep-check-floorplan-bad

# the sign-off of release 1.8; DEEP_SIGNOFF_FLAGS=--record writes its figures into runs/signoff.csv
DEEP_SIGNOFF_FLAGS ?=
deep-signoff: $(DEEP_VIEWS)/tsu.gds
	signoff run signoff/tsu_deep.toml -j $(SIGNOFF_THREADS) $(DEEP_SIGNOFF_FLAGS) --out $(BUILD)/signoff/tsu_deep || true
	$(MAKE) deep-scripts
	python3 scripts/verdict.py $(BUILD)/signoff/tsu_deep/report.json

# the level's lock, design and bench checks on the patched copy, for continuous integration
deep-function: deep-source
	signoff run signoff/tsu_deep.toml --only lock,design,bench -j 4 --out $(BUILD)/signoff/deep_function

# the views read back as the top reads them, against the level's sign-off
DEEP_READBACK_SIGNOFF ?= $(BUILD)/signoff/tsu_deep/report.json
deep-views-readback: $(DEEP_VIEWS)/tsu.gds
	$(DEEP_MAKE) -o $(BUILD)/deep/views/tsu.gds READBACK_SIGNOFF=$(abspath $(DEEP_READBACK_SIGNOFF)) views-readback

# the guard bands of the swap against sign-off, as for releases 1.5 and 1.6
DEEP_GUARD := $(DEEP_BUILD)/guard
.PHONY: deep-guard
deep-guard: PNR_CMD := $(DEEP_ENV) $(PNR_CMD)
deep-guard: $(DEEP_FLOW)/final.odb
	$(call guard_check,$(DEEP_FLOW),$(DEEP_GUARD),$(BUILD)/signoff/tsu_deep)

# the clock at the port registers at both corners, and leakage at SS as the grade's reading reads it, of the
# level and of release 1.6, one corner a session
DEEP_READING := $(DEEP_BUILD)/reading
.PHONY: deep-reading
deep-reading: $(DEEP_VIEWS)/tsu.gds $(COMPACT_VIEWS)/tsu.gds
	@mkdir -p $(DEEP_READING)
	@for layout in release18:$(DEEP_BUILD):fakeram7_256x256 release16:$(COMPACT_BUILD):fakeram7_64x256; do \
	  name=$${layout%%:*}; rest=$${layout#*:}; build=$${rest%%:*}; macro=$${rest#*:}; \
	  for corner in slow fast; do \
	    FLOW_CORNERS=$$corner FLOW_BUILD=$(DEEP_READING) READING_DB=$$build/flow/final.odb READING_SPEF=$$build/views/tsu.spef SDC_FUNC=$(CURDIR)/constraints/tsu_func.sdc \
	      READING_REPORT=$(DEEP_READING)/clock_$${name}_$$corner.txt PSB_MACRO=$$macro $(PNR_CMD) scripts/grade_clock_reading.tcl \
	      > $(DEEP_READING)/clock_$${name}_$$corner.log 2>&1 || { tail -20 $(DEEP_READING)/clock_$${name}_$$corner.log; exit 1; }; \
	  done; \
	  FLOW_CORNERS=slow FLOW_BUILD=$(DEEP_READING) READING_DB=$$build/flow/final.odb READING_SPEF=$$build/views/tsu.spef SDC_FUNC=$(CURDIR)/constraints/tsu_func.sdc \
	    READING_REPORT=$(DEEP_READING)/leakage_$$name.txt PSB_MACRO=$$macro $(PNR_CMD) scripts/grade_leakage_reading.tcl \
	    > $(DEEP_READING)/leakage_$$name.log 2>&1 || { tail -20 $(DEEP_READING)/leakage_$$name.log; exit 1; }; \
	done
	@grep -H "port_skew_ps" $(DEEP_READING)/clock_*.txt
	@grep -H "^standard cells\|^total\|^LVT\|^RVT\|^macro" $(DEEP_READING)/leakage_*.txt

# pictures of the level: the floorplan with cells by unit, the route guides of the global route over the
# track capacity, and the routed layout
.PHONY: deep-pictures
deep-pictures: $(DEEP_FLOW)/final.odb
	$(PYTHON_EXE) scripts/floorplan_picture.py --def $(DEEP_FLOW)/final.def --lef-dir $(PLATFORM_DIR)/lef --rtl $(DEEP_SRC)/rtl/tsu.sv \
	  --out $(DEEP_BUILD)/floorplan.png > $(DEEP_BUILD)/floorplan_picture.log 2>&1 || (cat $(DEEP_BUILD)/floorplan_picture.log; exit 1)
	@mkdir -p $(DEEP_BUILD)/congestion
	$(DEEP_RUN) FLOW_BUILD=$(DEEP_BUILD)/congestion READING_DB=$(DEEP_BASE)/cts.odb READING_GUIDES=$(DEEP_BUILD)/congestion/route.guide \
	  $(DEEP_ENV) $(PNR_CMD) scripts/congestion_reading.tcl > $(DEEP_BUILD)/congestion/reading.log 2>&1 || (tail -20 $(DEEP_BUILD)/congestion/reading.log; exit 1)
	@grep "GRT-9010\|overflow" $(DEEP_BUILD)/congestion/reading.log | tail -2
	$(PYTHON_EXE) scripts/congestion_picture.py --def $(DEEP_BASE)/cts.def --guides $(DEEP_BUILD)/congestion/route.guide --lef-dir $(PLATFORM_DIR)/lef \
	  --out $(DEEP_BUILD)/congestion.png
	cd $(DEEP_FLOW) && PICTURE_DEF=final.def PICTURE_PNG=$(DEEP_BUILD)/layout.png $(DEEP_ENV) $(VIEW_CMD) $(FLOW_DIR)/picture.tcl > $(DEEP_BUILD)/layout_picture.log 2>&1

# the floorplan, scan and spare checks on the level's placed design, for continuous integration
.PHONY: deep-check-placed deep-ci
deep-check-placed: $(DEEP_BASE)/place.odb
	$(DEEP_FLOORPLAN_CHECK) --def $(DEEP_BASE)/place.def --floorplan $(DEEP_BASE)/floorplan.txt
	$(SPARE_CHECK) $(DEEP_SPARE_STARTS) --def $(DEEP_BASE)/place.def

# sign-off's early checks on the placed design, every mode at every corner
.PHONY: deep-early
deep-early: $(DEEP_BASE)/place.odb
	signoff run signoff/tsu_deep.toml --early $(DEEP_BASE)/place.def -j $(THREADS) --out $(BUILD)/signoff/deep_early

deep-ci: deep-function deep-bench deep-bench-bad deep-stall-before deep-count-equiv deep-count-equiv-bad deep-check-placed deep-check-floorplan-bad deep-early

# the pin positions of release 1.8 against release 1.6's, by group in pin order, for the integration notes
.PHONY: deep-pin-table
deep-pin-table: $(DEEP_FLOW)/final.odb
	python3 scripts/pin_table.py --old $(COMPACT_FLOW)/final.def --new $(DEEP_FLOW)/final.def --old-name "Release 1.6" --new-name "Release 1.8" --target deep-pin-table \
	  > $(DEEP_RELEASED)/pins.rst
	@grep -c "^   \* - " $(DEEP_RELEASED)/pins.rst

# the port arcs of release 1.8's models against release 1.6's, at both corners
.PHONY: deep-arcs
deep-arcs:
	@for corner in ss ff; do \
	  echo "$$corner, against release 1.6's models:"; \
	  python3 scripts/lib_arc_compare.py $(COMPACT_RELEASED)/tsu_func_$$corner.lib $(DEEP_RELEASED)/tsu_func_$$corner.lib || exit 1; \
	done

# the derivative's plane-set buffer, whose place count ps_ready only selects, proved equal register by
# register to release 1.1's buffer built at 256 entries; the bad run changes the bound after a pop to 257
DEEP_COUNT := $(DEEP_BUILD)/count_equiv
DEEP_COUNT_FILES = $(addprefix $(DEEP_SRC)/rtl/,tsu_pkg.sv tsu_clock_gate.sv tsu_sram_psb.sv) eco/formal/deep_blackboxes.sv eco/formal/deep_count.ys
define deep_count_run
	@rm -rf $(DEEP_COUNT)/$(1) && mkdir -p $(DEEP_COUNT)/$(1)
	@cp $(DEEP_COUNT_FILES) $(DEEP_COUNT)/$(1)/
	@sed 's/^module tsu_plane_buffer\b/module plain_buffer/' $(SPARE_SRC)/rtl/tsu_plane_buffer.sv > $(DEEP_COUNT)/$(1)/plain_buffer.sv
	@sed 's/^module tsu_plane_buffer\b/module deep_buffer/; $(2)' $(DEEP_SRC)/rtl/tsu_plane_buffer.sv > $(DEEP_COUNT)/$(1)/deep_buffer.sv
endef

.PHONY: deep-count-equiv deep-count-equiv-bad
deep-count-equiv: deep-source
	$(call deep_count_run,good,)
	@cd $(DEEP_COUNT)/good && TMPDIR=/tmp yosys -q -l equiv.log deep_count.ys > /dev/null 2>&1 \
	  || { grep -E "ERROR|unproven" $(DEEP_COUNT)/good/equiv.log; echo "FAIL deep-count-equiv"; exit 1; }
	@grep -q "Equivalence successfully proven" $(DEEP_COUNT)/good/equiv.log || { echo "FAIL deep-count-equiv: no proof in the log"; exit 1; }
	@echo "PASS deep-count-equiv: $$(grep -m1 'are proven' $(DEEP_COUNT)/good/equiv.log | sed 's/^ *//')"

deep-count-equiv-bad: deep-source
	$(call deep_count_run,bad,s/pop ? used_popped < USED_BITS'"'"'(CAPACITY)/pop ? used_popped < USED_BITS'"'"'(CAPACITY - 1)/)
	@! cmp -s $(DEEP_SRC)/rtl/tsu_plane_buffer.sv $(DEEP_COUNT)/bad/deep_buffer.sv || { echo "FAIL deep-count-equiv-bad: nothing changed"; exit 1; }
	@grep -q "CAPACITY - 1" $(DEEP_COUNT)/bad/deep_buffer.sv || { echo "FAIL deep-count-equiv-bad: the bound was not changed"; exit 1; }
	@if (cd $(DEEP_COUNT)/bad && TMPDIR=/tmp yosys -q -l equiv.log deep_count.ys > /dev/null 2>&1); then \
	  echo "FAIL deep-count-equiv-bad: the changed bound was proved equal"; exit 1; fi
	@grep -q "Found 1 unproven .equiv cells in 'equiv_status -assert'" $(DEEP_COUNT)/bad/equiv.log \
	  || { tail -5 $(DEEP_COUNT)/bad/equiv.log; echo "FAIL deep-count-equiv-bad: the proof stopped for another cause"; exit 1; }
	@echo "PASS deep-count-equiv-bad: $$(grep -m1 'are proven and 1 are unproven' $(DEEP_COUNT)/bad/equiv.log | sed 's/^ *//')"

# the floorplan check on two copies of the placed design: PSB0 turned to face west, and PSB0 moved 0.48 um
# west so that the channel between the pair is wider than planned; each must fail on its item
.PHONY: deep-check-floorplan-bad
deep-check-floorplan-bad: $(DEEP_BASE)/place.odb
	@mkdir -p $(DEEP_BUILD)/floorplan_bad
	@sed 's/^\(    - u_plane_buffer.u_psb.u_macro0 fakeram7_256x256 + FIXED ( [0-9]* [0-9]* )\) FN ;/\1 N ;/' $(DEEP_BASE)/place.def > $(DEEP_BUILD)/floorplan_bad/turned.def
	@awk '/^    - u_plane_buffer.u_psb.u_macro0 fakeram7_256x256 \+ FIXED/ {$$7 = $$7 - 480} {print}' $(DEEP_BASE)/place.def > $(DEEP_BUILD)/floorplan_bad/moved.def
	@for case in turned:macros.orientation moved:macros.columns; do \
	  name=$${case%%:*}; item=$${case#*:}; \
	  ! cmp -s $(DEEP_BASE)/place.def $(DEEP_BUILD)/floorplan_bad/$$name.def || { echo "FAIL deep-check-floorplan-bad: the $$name copy is unchanged"; exit 1; }; \
	  if $(DEEP_FLOORPLAN_CHECK) --def $(DEEP_BUILD)/floorplan_bad/$$name.def --floorplan $(DEEP_BASE)/floorplan.txt > $(DEEP_BUILD)/floorplan_bad/$$name.log; then \
	    echo "FAIL deep-check-floorplan-bad: the check passed the $$name copy"; exit 1; fi; \
	  grep -q "^FAIL $$item " $(DEEP_BUILD)/floorplan_bad/$$name.log || { cat $(DEEP_BUILD)/floorplan_bad/$$name.log; echo "FAIL deep-check-floorplan-bad: the $$name copy failed for another cause"; exit 1; }; \
	  echo "PASS the floorplan check refuses the $$name copy: $$(grep "^FAIL $$item " $(DEEP_BUILD)/floorplan_bad/$$name.log | cut -c 1-160)"; \
	done
	@rm -f $(DEEP_BUILD)/floorplan_bad/*.def
