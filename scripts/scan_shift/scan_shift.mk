# scan shift through every chain of the layout netlist

SCAN_SHIFT_DIR := $(BUILD)/scan_shift
SCAN_SHIFT_NETLIST ?= $(BUILD)/flow/final.v
SCAN_SHIFT_CHAINS ?= $(BUILD)/flow/scan_chains_cts.txt
SCAN_SHIFT_BROKEN ?= 3
CELL_MODELS_CMD ?= tools/cell_models.sh
SCAN_SIM_CMD ?= tools/scan_sim.sh
SCAN_SHIFT_LIBRARY = $(SCAN_SHIFT_DIR)/cells.v tb/cells/ICGx1_ASAP7_75t_R.v $(wildcard $(MACRO_MODEL_DIR)/*.sv)
SCAN_SHIFT_BENCH = python3 scripts/scan_shift/make_bench.py --netlist $(SCAN_SHIFT_NETLIST) --chains $(SCAN_SHIFT_CHAINS)

.PHONY: scan-shift scan-shift-bad

# cell models
$(SCAN_SHIFT_DIR)/cells.v: tools/cell_models.sh
	@mkdir -p $(@D)
	$(CELL_MODELS_CMD) $@

# benches
$(SCAN_SHIFT_DIR)/good/scan_shift_tb.sv: $(SCAN_SHIFT_NETLIST) $(SCAN_SHIFT_CHAINS) scripts/scan_shift/make_bench.py
	$(SCAN_SHIFT_BENCH) --out $(@D)

$(SCAN_SHIFT_DIR)/bad/scan_shift_tb.sv: $(SCAN_SHIFT_NETLIST) $(SCAN_SHIFT_CHAINS) scripts/scan_shift/make_bench.py
	$(SCAN_SHIFT_BENCH) --out $(@D) --break-chain $(SCAN_SHIFT_BROKEN)

# runs
scan-shift: $(SCAN_SHIFT_DIR)/good/scan_shift_tb.sv $(SCAN_SHIFT_LIBRARY)
	@dir=$(SCAN_SHIFT_DIR)/good; status=0; \
	$(SCAN_SIM_CMD) $$dir scan_shift_tb $(SCAN_SHIFT_LIBRARY) $$dir/physical_cells.v $$dir/netlist.v $$dir/scan_shift_tb.sv \
	  > $$dir/run.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|[0-9]+ passed)' $$dir/run.log || { echo "scan shift: no verdict in $$dir/run.log"; tail -5 $$dir/run.log; }; \
	[ $$status = 0 ] && grep -Eq '^[0-9]+ passed, 0 failed$$' $$dir/run.log

# the broken chain must fail, and it alone
scan-shift-bad: $(SCAN_SHIFT_DIR)/bad/scan_shift_tb.sv $(SCAN_SHIFT_LIBRARY)
	@dir=$(SCAN_SHIFT_DIR)/bad; chain=$$(cat $$dir/broken.txt); \
	if $(SCAN_SIM_CMD) $$dir scan_shift_tb $(SCAN_SHIFT_LIBRARY) $$dir/physical_cells.v $$dir/netlist.v $$dir/scan_shift_tb.sv \
	  > $$dir/run.log 2>&1; then \
	  echo "FAIL the bench passed with chain $$chain broken"; exit 1; \
	fi; \
	grep -E '^FAIL' $$dir/run.log; \
	if [ "$$(grep -c '^FAIL' $$dir/run.log)" = 1 ] && grep -q "^FAIL chain $$chain " $$dir/run.log; then \
	  echo "PASS broken chain $$chain refused"; \
	else \
	  echo "FAIL the bench did not refuse chain $$chain alone"; exit 1; \
	fi
