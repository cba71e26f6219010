# tsu: rtl to layout

SHELL := /bin/bash
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export THREADS ?= 8
BUILD ?= build
export FLOW_DIR := $(CURDIR)/flow
export FLOW_BUILD := $(CURDIR)/$(BUILD)/flow
export SDC_FUNC := $(CURDIR)/constraints/tsu_func.sdc
export SDC_SHIFT := $(CURDIR)/constraints/tsu_shift.sdc
export SDC_CAPTURE := $(CURDIR)/constraints/tsu_capture.sdc
export NETLIST := $(CURDIR)/$(BUILD)/synth/tsu.v
VIEWS := $(BUILD)/views

# the bench models of the macros; a derivative with another macro names its patched copy's
MACRO_MODEL_DIR ?= tb/models
MURPHI_BUILD := $(CURDIR)/$(BUILD)/murphi
STAMPS := $(BUILD)/stamps
RTL := $(shell grep -v '^\s*\(#\|//\|$$\)' rtl/files.f)
.DEFAULT_GOAL := all

include tools/tools.mk
include scripts/checks.mk
include scripts/cell_sample.mk
include model/murphi/model.mk
include scripts/four_state/four_state.mk
-include scripts/scan_shift/scan_shift.mk
-include scripts/scan_capture/scan_capture.mk
include scripts/views_readback/readback.mk
include tools/eco.mk
include scripts/eco.mk
include tools/grade.mk
include scripts/grade.mk
include tools/spare.mk
include scripts/spare.mk
include tools/meco.mk
include scripts/meco.mk
include tools/lp.mk
include scripts/lp.mk
include tools/compact.mk
include scripts/compact.mk
include tools/deep.mk
include scripts/deep.mk
include eco/formal/formal.mk
include eco/bench.mk
include eco/deep_bench.mk

SIGNOFF := signoff run signoff/tsu.toml
# SIGNOFF_FLAGS=--record writes the run's figures into runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: cell-sample hold-table signoff release10-signoff signoff-scripts loop-slack-final all synth floorplan place cts route final views release-views picture floorplan-picture loop-slack equiv equiv-layout equiv-final equiv-rtl equiv-rtl-bad early function cases ci clean FORCE
all: place

# stages are redone when the content of their inputs changes, not their dates
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(STAMPS)
	@new=$@.$$$$.new; cat $(filter-out FORCE,$^) | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(STAMPS)/synth.sum: rtl/files.f $(RTL) constraints/tsu_func.sdc tools/synth.tcl tools/tools.mk
$(STAMPS)/floorplan.sum: $(STAMPS)/synth.sum flow/config.tcl flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/m7_reservation.tcl flow/pdn.tcl flow/scan_swap.tcl flow/checks.tcl tools/pnr_hooks.tcl
$(STAMPS)/place.sum: $(STAMPS)/floorplan.sum flow/place.tcl flow/scan_lib.tcl flow/scan_stitch.tcl

# synthesis
synth: $(BUILD)/synth/tsu.v
$(BUILD)/synth/tsu.v: $(STAMPS)/synth.sum
	@mkdir -p $(BUILD)/synth
	$(SYNTH_CMD) rtl/files.f constraints/tsu_func.sdc $(BUILD)/synth > $(BUILD)/synth/synth.log 2>&1 || (tail -30 $(BUILD)/synth/synth.log; exit 1)
	@cat $(BUILD)/synth/results.txt

# floorplan, power grid and scan flops
floorplan: $(FLOW_BUILD)/floorplan.odb
$(FLOW_BUILD)/floorplan.odb: $(STAMPS)/floorplan.sum $(BUILD)/synth/tsu.v
	@mkdir -p $(FLOW_BUILD)
	$(PNR_CMD) flow/floorplan.tcl > $(FLOW_BUILD)/floorplan.log 2>&1 || (tail -30 $(FLOW_BUILD)/floorplan.log; exit 1)
	@scripts/constraint_warnings.sh $(FLOW_BUILD)/floorplan.log
	@cat $(FLOW_BUILD)/floorplan.txt

# placement and scan chains
place: $(FLOW_BUILD)/place.odb
$(FLOW_BUILD)/place.odb: $(STAMPS)/place.sum $(FLOW_BUILD)/floorplan.odb
	$(PNR_CMD) flow/place.tcl > $(FLOW_BUILD)/place.log 2>&1 || (tail -30 $(FLOW_BUILD)/place.log; exit 1)
	@scripts/constraint_warnings.sh $(FLOW_BUILD)/place.log
	@cat $(FLOW_BUILD)/place_wns.rpt $(FLOW_BUILD)/place_tns.rpt

# clock tree and routing, at the slow and fast corners
$(STAMPS)/cts.sum: $(STAMPS)/place.sum flow/cts.tcl flow/macro_clock.tcl flow/scan_lib.tcl flow/scan_restitch.tcl constraints/tsu_shift.sdc
$(STAMPS)/route.sum: $(STAMPS)/cts.sum flow/route.tcl

cts: $(FLOW_BUILD)/cts.odb
$(FLOW_BUILD)/cts.odb: $(STAMPS)/cts.sum $(FLOW_BUILD)/place.odb
	FLOW_CORNERS="slow fast" $(PNR_CMD) flow/cts.tcl > $(FLOW_BUILD)/cts.log 2>&1 || (tail -30 $(FLOW_BUILD)/cts.log; exit 1)
	@scripts/constraint_warnings.sh $(FLOW_BUILD)/cts.log
	@cat $(FLOW_BUILD)/cts_wns.rpt $(FLOW_BUILD)/cts_hold.rpt

route: $(FLOW_BUILD)/route.odb
$(FLOW_BUILD)/route.odb: $(STAMPS)/route.sum $(FLOW_BUILD)/cts.odb
	FLOW_CORNERS="slow fast" $(PNR_CMD) flow/route.tcl > $(FLOW_BUILD)/route.log 2>&1 || (tail -30 $(FLOW_BUILD)/route.log; exit 1)
	@cat $(FLOW_BUILD)/route_wns.rpt $(FLOW_BUILD)/route_hold.rpt

# the final database: the routed one after the eco stage
final: $(FLOW_BUILD)/final.gds
$(STAMPS)/eco.sum: $(STAMPS)/route.sum flow/eco.tcl
$(FLOW_BUILD)/final.odb: $(STAMPS)/eco.sum $(FLOW_BUILD)/route.odb
	FLOW_CORNERS="slow fast" $(PNR_CMD) flow/eco.tcl > $(FLOW_BUILD)/eco.log 2>&1 || (tail -30 $(FLOW_BUILD)/eco.log; exit 1)
	@cat $(FLOW_BUILD)/eco_wns.rpt $(FLOW_BUILD)/eco_hold.rpt

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb tools/gds.tcl
	GDS_DB=$(FLOW_BUILD)/final.odb GDS_OUT=$(FLOW_BUILD)/final.gds $(GDS_CMD) > $(FLOW_BUILD)/gds.log 2>&1 || (tail -20 $(FLOW_BUILD)/gds.log; exit 1)

# hand-off views, one corner and one mode a session so each timing model and constraint file has its own delays
# the means that the constraint files state are measured in a session of sign-off's timer (flow/views_means.tcl)
VIEWS_RUN = VIEWS_DIR=$(CURDIR)/$(VIEWS) VIEWS_TIMER_CMD="$(VIEWS_TIMER_CMD)" $(PNR_CMD) flow/views.tcl
views: $(VIEWS)/tsu.gds
$(VIEWS)/tsu.gds: $(FLOW_BUILD)/final.gds flow/views.tcl flow/views_means.tcl constraints/tsu_func.sdc constraints/tsu_shift.sdc constraints/tsu_capture.sdc
	@rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	FLOW_CORNERS=slow VIEWS_MODE=func $(VIEWS_RUN) > $(VIEWS)/func_ss.log 2>&1 || (tail -20 $(VIEWS)/func_ss.log; exit 1)
	FLOW_CORNERS=fast VIEWS_MODE=func $(VIEWS_RUN) > $(VIEWS)/func_ff.log 2>&1 || (tail -20 $(VIEWS)/func_ff.log; exit 1)
	FLOW_CORNERS=slow VIEWS_MODE=shift $(VIEWS_RUN) > $(VIEWS)/shift_ss.log 2>&1 || (tail -20 $(VIEWS)/shift_ss.log; exit 1)
	FLOW_CORNERS=fast VIEWS_MODE=shift $(VIEWS_RUN) > $(VIEWS)/shift_ff.log 2>&1 || (tail -20 $(VIEWS)/shift_ff.log; exit 1)
	FLOW_CORNERS=slow VIEWS_MODE=capture $(VIEWS_RUN) > $(VIEWS)/capture_ss.log 2>&1 || (tail -20 $(VIEWS)/capture_ss.log; exit 1)
	FLOW_CORNERS=fast VIEWS_MODE=capture $(VIEWS_RUN) > $(VIEWS)/capture_ff.log 2>&1 || (tail -20 $(VIEWS)/capture_ff.log; exit 1)
	cp $(FLOW_BUILD)/final.gds $(VIEWS)/tsu.gds
	@ls $(VIEWS)

# the abstract and the timing models for release, each with the generated first line that make views writes
RELEASED_VIEWS := tsu.lef tsu_func_ss.lib tsu_func_ff.lib
release-views: $(VIEWS)/tsu.gds
	@mkdir -p views
	@for file in $(RELEASED_VIEWS); do \
	  head -1 $(VIEWS)/$$file | grep -q "generated by make views" || { echo "FAIL $$file has no generated first line"; exit 1; }; \
	  cp $(VIEWS)/$$file views/$$file; \
	done
	$(READBACK_CMD) scripts/views_readback/release.tcl > $(VIEWS)/release.log 2>&1 || (tail -20 $(VIEWS)/release.log; exit 1)
	@tail -1 $(VIEWS)/release.log

picture: $(FLOW_BUILD)/place.png
$(FLOW_BUILD)/place.png: $(FLOW_BUILD)/place.odb flow/picture.tcl
	cd $(FLOW_BUILD) && PICTURE_DEF=place.def PICTURE_PNG=place.png $(VIEW_CMD) $(FLOW_DIR)/picture.tcl > picture.log 2>&1

# the floorplan of the final layout, drawn from the def that the eco stage writes beside final.odb
floorplan-picture: $(FLOW_BUILD)/floorplan.png
$(FLOW_BUILD)/floorplan.png: $(FLOW_BUILD)/final.def scripts/floorplan_picture.py scripts/check_floorplan.py rtl/tsu.sv
	$(PYTHON_EXE) scripts/floorplan_picture.py --def $(FLOW_BUILD)/final.def --lef-dir $(PLATFORM_DIR)/lef --rtl rtl/tsu.sv \
	  --out $@ > $(FLOW_BUILD)/floorplan_picture.log 2>&1 || (cat $(FLOW_BUILD)/floorplan_picture.log; exit 1)

# the kit's hold cells routed beside a control of plain buffers and judged by the router and the kit's deck (outside ci)
cell-sample:
	$(call cell_sample,sample,32,$(HOLD_CELLS) $(CONTROL_CELLS),$(HOLD_CELLS))
	$(call cell_sample,control,160,$(CONTROL_CELLS),)
	cd $(CELL_SAMPLE)/sample && PICTURE_DEF=route.def PICTURE_PNG=route.png PICTURE_RESOLUTION=0.02 $(VIEW_CMD) $(FLOW_DIR)/picture.tcl > picture.log 2>&1
	$(CELL_SAMPLE_JUDGE)

loop-slack: $(FLOW_BUILD)/place.odb
	LOOP_DB=$(FLOW_BUILD)/place.odb LOOP_REPORT=$(FLOW_BUILD)/loop_place.rpt $(PNR_CMD) scripts/loop_slack.tcl > $(FLOW_BUILD)/loop_place.log 2>&1 || (tail -20 $(FLOW_BUILD)/loop_place.log; exit 1)
	@grep loop_slack_ps $(FLOW_BUILD)/loop_place.rpt

# the scoreboard loop on the final layout at SS, with its extracted parasitics; zero or better is required
loop-slack-final: $(VIEWS)/tsu.gds
	LOOP_DB=$(FLOW_BUILD)/final.odb LOOP_SPEF=$(CURDIR)/$(VIEWS)/tsu.spef LOOP_REPORT=$(FLOW_BUILD)/loop_final.rpt LOOP_REQUIRE_MET=1 \
	  $(PNR_CMD) scripts/loop_slack.tcl > $(FLOW_BUILD)/loop_final.log 2>&1 || (tail -20 $(FLOW_BUILD)/loop_final.log; exit 1)
	@grep loop_slack_ps $(FLOW_BUILD)/loop_final.rpt

# scan_en's tree on the final layout against the capture procedure, at SS and at FF; the bad runs let
# scan_en change 9.99 ns into the cycle before the pulse, or tie one flop's scan enable low, and must fail
SCAN_ENABLE_RUN = SE_DB=$(FLOW_BUILD)/final.odb SE_SPEF=$(CURDIR)/$(VIEWS)/tsu.spef SE_SDC=$(CURDIR)/constraints/tsu_capture.sdc $(PNR_CMD) scripts/scan_enable_bound.tcl
.PHONY: scan-enable-bound scan-enable-bound-bad
scan-enable-bound: $(VIEWS)/tsu.gds
	@for corner in slow fast; do \
	  FLOW_CORNERS=$$corner SE_CHANGE_PS=3000 SE_REPORT=$(FLOW_BUILD)/scan_enable_$$corner.rpt $(SCAN_ENABLE_RUN) > $(FLOW_BUILD)/scan_enable_$$corner.log 2>&1 \
	    || { tail -5 $(FLOW_BUILD)/scan_enable_$$corner.log; echo "FAIL scan enable bound at $$corner"; exit 1; }; \
	  grep '^scan enable bound' $(FLOW_BUILD)/scan_enable_$$corner.log; \
	done

scan-enable-bound-bad: $(VIEWS)/tsu.gds
	@if FLOW_CORNERS=slow SE_CHANGE_PS=9990 SE_REPORT=$(FLOW_BUILD)/scan_enable_bad.rpt $(SCAN_ENABLE_RUN) > $(FLOW_BUILD)/scan_enable_bad.log 2>&1; then \
	  echo "FAIL scan enable bound passed with scan_en changing 9.99 ns into the cycle"; exit 1; fi; \
	grep -q 'scan enable bound: setup slack' $(FLOW_BUILD)/scan_enable_bad.log || { tail -5 $(FLOW_BUILD)/scan_enable_bad.log; echo "FAIL the bad run stopped for another reason"; exit 1; }; \
	echo "PASS scan enable bound refuses a change 9.99 ns into the cycle"
	@if FLOW_CORNERS=slow SE_CHANGE_PS=3000 SE_BAD_TIE='u_core_reset.held$$_DFF_P_' SE_REPORT=$(FLOW_BUILD)/scan_enable_tied.rpt $(SCAN_ENABLE_RUN) > $(FLOW_BUILD)/scan_enable_tied.log 2>&1; then \
	  echo "FAIL scan enable bound passed with a functional flop's scan enable tied low"; exit 1; fi; \
	grep -q 'tied scan-enable pins on cells that are not spares' $(FLOW_BUILD)/scan_enable_tied.log || { tail -5 $(FLOW_BUILD)/scan_enable_tied.log; echo "FAIL the tied run stopped for another reason"; exit 1; }; \
	echo "PASS scan enable bound refuses a functional flop's scan enable tied low"

# equivalence of the placed netlist with the rtl, in two proofs: synthesis to placement, rtl to synthesis
equiv-layout: $(FLOW_BUILD)/place.odb
	$(EQUIV_NETLISTS) $(BUILD)/synth/tsu.v $(FLOW_BUILD)/place.v $(BUILD)/equiv/place

# the routed netlist after the eco stage, against the synthesized one
equiv-final: $(FLOW_BUILD)/final.odb
	$(EQUIV_NETLISTS) $(BUILD)/synth/tsu.v $(FLOW_BUILD)/final.v $(BUILD)/equiv/final

equiv-rtl: $(BUILD)/synth/tsu.v
	$(EQUIV_SCRIPT) $(BUILD)/synth/tsu.v $(BUILD)/equiv/synth $(BUILD)/synth/stages

# the rtl job refuses a synthesized netlist with one output inverted: only "not equivalent" (exit 1) counts
equiv-rtl-bad: $(BUILD)/synth/tsu.v
	@mkdir -p $(BUILD)/equiv
	python3 scripts/netlist_bad.py $(BUILD)/synth/tsu.v $(BUILD)/equiv/synth_bad.v vtx_ready
	@status=0; $(EQUIV_SCRIPT) $(BUILD)/equiv/synth_bad.v $(BUILD)/equiv/synth_bad $(BUILD)/synth/stages || status=$$?; \
	if [ $$status = 1 ]; then echo "PASS the changed netlist is not equivalent"; else echo "FAIL the changed netlist gave exit $$status"; exit 1; fi

equiv: equiv-layout equiv-rtl

# sign-off's early checks on the placed design, and its function checks
early: $(FLOW_BUILD)/place.odb
	$(SIGNOFF) --early $(FLOW_BUILD)/place.def -j $(THREADS) --out $(BUILD)/signoff/early

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function

# generated bench cases must match their generator
cases:
	python3 model/test_model.py
	python3 model/gen_cases.py > /dev/null
	git diff --exit-code -- tests/cases

# the whole sign-off: every level rebuilt to GDS, its views, the sign-off command and the project's own checks
# the levels go in two streams side by side, each in the order in which a level builds on the one before:
# release 1.0, then 1.1 (the eco on 1.0's routed database), 1.5 (the swap on 1.1's) and 1.6 (from 1.1's sources)
# beside release 1.2 (the 1 GHz grade), then 1.3 (the spare-cell base), 1.4 (the stepping on 1.3's database)
# and 1.8 (from 1.1's sources); release 1.8's sign-off compares its pins with release 1.1's layout, so the
# second stream builds 1.8's layout and views and then waits for the first stream's mark that 1.1 is signed off
# the patched sources that both streams read are made first; layouts keep THREADS, and each sign-off run takes
# SIGNOFF_THREADS, so that the two streams fill the machine without crowding it
SIGNOFF_THREADS ?= $(THREADS)
STREAM_SIGNOFF_THREADS ?= 6
SIGNOFF_STREAMS := $(BUILD)/signoff/streams
signoff:
	$(MAKE) --no-print-directory eco-source spare-source meco-source deep-source
	@mkdir -p $(SIGNOFF_STREAMS) && rm -f $(SIGNOFF_STREAMS)/release11.done
	@echo "sign-off streams: logs in $(SIGNOFF_STREAMS)"
	@status=0; \
	{ stream=0; \
	  $(MAKE) --no-print-directory SIGNOFF_THREADS=$(STREAM_SIGNOFF_THREADS) release10-signoff eco-signoff \
	    && touch $(SIGNOFF_STREAMS)/release11.done || stream=1; \
	  $(MAKE) --no-print-directory SIGNOFF_THREADS=$(STREAM_SIGNOFF_THREADS) lp-signoff compact-signoff || stream=1; \
	  exit $$stream; } \
	  > $(SIGNOFF_STREAMS)/first.log 2>&1 & first=$$!; \
	{ stream=0; \
	  $(MAKE) --no-print-directory SIGNOFF_THREADS=$(STREAM_SIGNOFF_THREADS) grade-signoff spare-signoff meco-signoff deep-views || stream=1; \
	  while [ ! -e $(SIGNOFF_STREAMS)/release11.done ] && kill -0 $$first 2> /dev/null; do sleep 30; done; \
	  [ -e $(SIGNOFF_STREAMS)/release11.done ] || { echo "FAIL release 1.1 was not signed off, so release 1.8's sign-off cannot run"; exit 1; }; \
	  $(MAKE) --no-print-directory SIGNOFF_THREADS=$(STREAM_SIGNOFF_THREADS) deep-signoff || stream=1; \
	  exit $$stream; } \
	  > $(SIGNOFF_STREAMS)/second.log 2>&1 & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	cat $(SIGNOFF_STREAMS)/first.log $(SIGNOFF_STREAMS)/second.log; \
	grep -h "^sign-off verdict" $(SIGNOFF_STREAMS)/first.log $(SIGNOFF_STREAMS)/second.log; \
	exit $$status

# release 1.0: its layout, views, sign-off and the project's own checks
.PHONY: release10-signoff
release10-signoff: final views
	$(SIGNOFF) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/tsu || true
	$(MAKE) signoff-scripts
	python3 scripts/verdict.py $(BUILD)/signoff/tsu/report.json

signoff-scripts: scan-shift scan-shift-bad scan-capture scan-capture-bad four-state four-state-netlist four-state-bad loop-slack-final scan-enable-bound scan-enable-bound-bad equiv-rtl equiv-final
	$(FLOORPLAN_CHECK) --config flow/config.tcl --def $(FLOW_BUILD)/final.def --floorplan $(FLOW_BUILD)/floorplan.txt
	python3 scripts/vt_share.py $(FLOW_BUILD)/final.def 0.32
	python3 scripts/lef_m7_open.py $(VIEWS)/tsu.lef flow/config.tcl

# continuous integration in four streams side by side, after the patched sources that they share
CI_FIRST := cases function place loop-slack check-floorplan check-floorplan-bad equiv-layout equiv-rtl equiv-rtl-bad early four-state four-state-bad
CI_SECOND := eco-unit eco-formal eco-formal-bad eco-bench lp-function deep-ci
CI_THIRD := spare-ci meco-function compact-ci
CI_FOURTH := eco-early lp-early meco-early grade-function grade-early
CI_STREAMS := $(BUILD)/ci
ci:
	$(MAKE) --no-print-directory eco-source spare-source meco-source deep-source
	@mkdir -p $(CI_STREAMS)
	@status=0; start=$$(date +%s); \
	for stream in first second third fourth; do \
	  case $$stream in first) goals="$(CI_FIRST)";; second) goals="$(CI_SECOND)";; third) goals="$(CI_THIRD)";; fourth) goals="$(CI_FOURTH)";; esac; \
	  { $(MAKE) --no-print-directory $$goals > $(CI_STREAMS)/$$stream.log 2>&1; echo $$? > $(CI_STREAMS)/$$stream.status; \
	    echo "ci stream $$stream took $$(( $$(date +%s) - start )) s" >> $(CI_STREAMS)/$$stream.log; } & \
	done; \
	wait; \
	for stream in first second third fourth; do \
	  echo "== ci stream $$stream"; cat $(CI_STREAMS)/$$stream.log; \
	  [ "$$(cat $(CI_STREAMS)/$$stream.status)" = 0 ] || { echo "FAIL ci stream $$stream"; status=1; }; \
	done; \
	echo "ci streams took $$(( $$(date +%s) - start )) s"; \
	exit $$status

clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/equiv $(STAMPS)

FORCE:

# cell count of each unit, from a synthesis that keeps the units apart
count:
	@mkdir -p $(BUILD)/count
	$(COUNT_CMD) rtl/files.f constraints/tsu_func.sdc $(BUILD)/count > $(BUILD)/count/count.log 2>&1 || (tail -20 $(BUILD)/count/count.log; exit 1)
	python3 scripts/unit_counts.py $(BUILD)/count/cell_usage_by_unit.txt

# hold cells of the final layout by unit and path class
hold-table: $(FLOW_BUILD)/final.odb
	HOLD_DB=$(FLOW_BUILD)/final.odb HOLD_CENSUS=$(FLOW_BUILD)/hold_census.tsv $(PNR_CMD) scripts/hold_census.tcl > $(FLOW_BUILD)/hold_census.log 2>&1 || (tail -20 $(FLOW_BUILD)/hold_census.log; exit 1)
	python3 scripts/hold_table.py $(FLOW_BUILD)/hold_census.tsv
