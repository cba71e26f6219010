# scan capture of the layout netlist, judged against the rtl's next state

SCAN_CAPTURE_DIR := $(BUILD)/scan_capture
SCAN_CAPTURE_NETLIST ?= $(BUILD)/flow/final.v
SCAN_CAPTURE_CHAINS ?= $(BUILD)/flow/scan_chains_cts.txt
SCAN_CAPTURE_RECORD ?= $(BUILD)/synth/stages/ladder.txt
SCAN_CAPTURE_RTL ?= $(CURDIR)
SCAN_CAPTURE_RANGES ?= scripts/scan_capture/ranges.txt
SCAN_CAPTURE_RANGE_OPTION = $(if $(SCAN_CAPTURE_RANGES),--ranges $(SCAN_CAPTURE_RANGES))
SCAN_CAPTURE_PATTERNS ?= --clk-patterns 20 --pclk-patterns 20 --seed 1000
SCAN_CAPTURE_LATE_PATTERNS ?= --clk-patterns 1 --pclk-patterns 1 --seed 1000
SCAN_CAPTURE_SWAP ?= u_warp_lane.u_mul_r.stage_valid u_plane_buffer.phase_q
CELL_MODELS_CMD ?= tools/cell_models.sh
SCAN_SIM_CMD ?= tools/scan_sim.sh
SCAN_CAPTURE_GATE_FILES = $(SCAN_CAPTURE_DIR)/cells.v tb/cells/ICGx1_ASAP7_75t_R.v $(wildcard $(MACRO_MODEL_DIR)/*.sv)

.PHONY: scan-capture scan-capture-bad

$(SCAN_CAPTURE_DIR)/cells.v: tools/cell_models.sh
	@mkdir -p $(@D)
	$(CELL_MODELS_CMD) $@

# one run: shape of the rtl's registers, benches, macro cone, gate run, rtl run, verdict
# a spare flop that stands for a register is named after it by EQUIV_RENAME, as for the equivalence job
# usage: $(call scan_capture_run,FOLDER,CHAINS,OPTIONS,JUDGE OPTIONS)
define scan_capture_run
	@test -f $(SCAN_CAPTURE_NETLIST) || { echo "FAIL scan capture: $(SCAN_CAPTURE_NETLIST) is missing"; exit 1; }
	@test -f $(SCAN_CAPTURE_RECORD) || { echo "FAIL scan capture: $(SCAN_CAPTURE_RECORD) is missing"; exit 1; }
	@test -f $(SCAN_CAPTURE_RTL)/rtl/files.f || { echo "FAIL scan capture: $(SCAN_CAPTURE_RTL)/rtl/files.f is missing"; exit 1; }
	@rm -rf $(1) && mkdir -p $(1)
	@dir=$(1); start=$$(date +%s); gate=1; rtl=1; \
	bench() { python3 scripts/scan_capture/make_bench.py --netlist $(SCAN_CAPTURE_NETLIST) --chains $(2) \
	  --record $(SCAN_CAPTURE_RECORD) --rtl $(SCAN_CAPTURE_RTL) --cells $(SCAN_CAPTURE_DIR)/cells.v --out $$dir \
	  --rename "$${EQUIV_RENAME:-}" $(3) "$$@"; }; \
	{ bench && \
	  $(SCAN_SIM_CMD) $$dir/rtl scan_capture_shape_tb $$(cat $$dir/rtl/sources.txt) $$dir/rtl/scan_capture_shape_tb.sv \
	    > $$dir/rtl/shape.log 2>&1 && \
	  bench --shapes $$dir/rtl/shapes.txt && \
	  python3 scripts/scan_capture/macro_cone.py --netlist $(SCAN_CAPTURE_NETLIST) --models $(SCAN_CAPTURE_GATE_FILES) \
	    --out $$dir/macro_cone.txt --chains $(2) --mask $$dir/mask.txt; } > $$dir/run.log 2>&1 || { cat $$dir/run.log; echo "FAIL scan capture: no bench"; exit 1; }; \
	$(SCAN_SIM_CMD) $$dir/gate scan_capture_tb $(SCAN_CAPTURE_GATE_FILES) $$dir/gate/physical_cells.v $$dir/gate/netlist.v \
	  $$dir/gate/scan_capture_tb.sv > $$dir/gate/run.log 2>&1 && gate=0 || gate=$$?; \
	$(SCAN_SIM_CMD) $$dir/rtl scan_capture_rtl_tb $$(cat $$dir/rtl/sources.txt) $$dir/rtl/scan_capture_rtl_tb.sv \
	  > $$dir/rtl/run.log 2>&1 && rtl=0 || rtl=$$?; \
	cat $$dir/not_compared.txt >> $$dir/run.log; \
	python3 scripts/scan_capture/judge.py --out $$dir --gate-status $$gate --rtl-status $$rtl $(4) >> $$dir/run.log 2>&1; \
	echo "scan capture: $$(( $$(date +%s) - start )) s" >> $$dir/run.log
endef

scan-capture: $(SCAN_CAPTURE_DIR)/cells.v
	$(call scan_capture_run,$(SCAN_CAPTURE_DIR)/good,$(SCAN_CAPTURE_CHAINS),$(SCAN_CAPTURE_PATTERNS) $(SCAN_CAPTURE_RANGE_OPTION))
	@dir=$(SCAN_CAPTURE_DIR)/good; grep -v '^  ' $$dir/run.log | grep -E '^(scan capture|macro cone|Spare|RTL|Registers|Macro|PASS|FAIL|[0-9]+ passed)'; \
	grep -Eq '^[0-9]+ passed, 0 failed$$' $$dir/run.log

# planted faults, each must fail: a clock gate whose enable reads a macro output, two flops exchanged in
# a copy of the chain list, and an input that changes at a capture edge
scan-capture-bad: $(SCAN_CAPTURE_DIR)/cells.v
	@mkdir -p $(SCAN_CAPTURE_DIR)
	python3 scripts/scan_capture/swap_chain.py $(SCAN_CAPTURE_CHAINS) $(SCAN_CAPTURE_DIR)/swapped_chains.txt $(SCAN_CAPTURE_SWAP) \
	  --names $(SCAN_CAPTURE_DIR)/swapped.txt
	$(call scan_capture_run,$(SCAN_CAPTURE_DIR)/swapped,$(SCAN_CAPTURE_DIR)/swapped_chains.txt,$(SCAN_CAPTURE_PATTERNS) \
	  $(SCAN_CAPTURE_RANGE_OPTION),--watch $(SCAN_CAPTURE_DIR)/swapped.txt)
	$(call scan_capture_run,$(SCAN_CAPTURE_DIR)/late_input,$(SCAN_CAPTURE_CHAINS),$(SCAN_CAPTURE_LATE_PATTERNS) \
	  $(SCAN_CAPTURE_RANGE_OPTION) --late-input)
	@if python3 scripts/scan_capture/macro_cone.py --netlist $(SCAN_CAPTURE_NETLIST) --models $(SCAN_CAPTURE_GATE_FILES) \
	  --out $(SCAN_CAPTURE_DIR)/planted_gate.txt --planted-gate > $(SCAN_CAPTURE_DIR)/planted_gate.log 2>&1; then \
	  echo "FAIL the macro cone passed a clock gate whose enable reads a macro output"; exit 1; fi; \
	grep -q 'clock gates have an enable behind a macro output' $(SCAN_CAPTURE_DIR)/planted_gate.log \
	  || { cat $(SCAN_CAPTURE_DIR)/planted_gate.log; echo "FAIL the planted gate stopped the macro cone for another cause"; exit 1; }; \
	echo "PASS macro cone refuses a clock gate whose enable reads a macro output"
	@status=0; log=$(SCAN_CAPTURE_DIR)/swapped/run.log; \
	grep -E '^FAIL' $$log | cut -c 1-400; \
	if grep -Eq '^[0-9]+ passed, 0 failed$$' $$log; then echo "FAIL the bench passed with two flops exchanged"; status=1; \
	else \
	  for name in $$(cat $(SCAN_CAPTURE_DIR)/swapped.txt); do \
	    if grep '^FAIL .*pattern' $$log | grep -qF "$$name (netlist "; then echo "PASS exchanged flop $$name refused"; \
	    else echo "FAIL exchanged flop $$name differs in no pattern"; status=1; fi; \
	  done; \
	fi; \
	log=$(SCAN_CAPTURE_DIR)/late_input/run.log; \
	if grep -Eq '^[0-9]+ passed, 0 failed$$' $$log; then echo "FAIL the bench passed an input change at a capture edge"; status=1; \
	elif grep -q '^FAIL run: .*protocol violations' $$log; then echo "PASS input change at a capture edge refused: $$(grep -m1 '^FAIL protocol' $(SCAN_CAPTURE_DIR)/late_input/gate/run.log)"; \
	else echo "FAIL the late input failed for another cause"; grep -m3 '^FAIL' $$log; status=1; fi; \
	exit $$status

# every level in its own build folder, with the rtl copy that its synthesis read
.PHONY: scan-capture-levels scan-capture-tsu scan-capture-eco scan-capture-lp scan-capture-1ghz scan-capture-spare \
  scan-capture-meco scan-capture-compact
scan-capture-levels: scan-capture-tsu scan-capture-eco scan-capture-lp scan-capture-1ghz scan-capture-spare \
  scan-capture-meco scan-capture-compact

scan-capture-tsu:
	$(MAKE) --no-print-directory scan-capture scan-capture-bad

scan-capture-eco:
	$(ECO_MAKE) SCAN_CAPTURE_RTL=$(ECO_SRC) scan-capture scan-capture-bad

scan-capture-lp:
	$(LP_MAKE) SCAN_CAPTURE_RTL=$(ECO_SRC) scan-capture scan-capture-bad

scan-capture-1ghz:
	$(GRADE_MAKE) SCAN_CAPTURE_RTL=$(ECO_SRC) scan-capture scan-capture-bad

scan-capture-spare:
	$(SPARE_MAKE) SCAN_CAPTURE_RTL=$(SPARE_SRC) scan-capture scan-capture-bad

scan-capture-meco:
	EQUIV_RENAME='spare_2_0_flop_0=u_config.error_q$$_SDFFE_PP0P_' $(MECO_MAKE) SCAN_CAPTURE_RTL=$(MECO_SRC) scan-capture scan-capture-bad

scan-capture-compact:
	$(COMPACT_MAKE) SCAN_CAPTURE_RTL=$(SPARE_SRC) scan-capture scan-capture-bad
