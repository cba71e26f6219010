# proof of the counters' saturation on the patched configuration unit

FORMAL_BUILD := $(CURDIR)/$(BUILD)/eco/formal
FORMAL_JOB := eco/formal/counter_saturation.sby eco/formal/clock_gate_cell.sv eco/formal/counter_check.sv eco/formal/counter_formal.sv
FORMAL_RTL := tsu_pkg.sv tsu_clock_gate.sv tsu_sync.sv tsu_config.sv

.PHONY: eco-formal eco-formal-bad

# the prove task must pass and the reach task must hit every cover
eco-formal: eco-source
	@rm -rf $(FORMAL_BUILD)/proof && mkdir -p $(FORMAL_BUILD)/proof/rtl
	@cp $(FORMAL_JOB) $(FORMAL_BUILD)/proof/
	@cp $(addprefix $(ECO_SRC)/rtl/,$(FORMAL_RTL)) $(FORMAL_BUILD)/proof/rtl/
	@cd $(FORMAL_BUILD)/proof && sby -f counter_saturation.sby good reach > sby.log 2>&1 \
	  || { grep -E "summary|DONE|ERROR" sby.log; echo "FAIL eco-formal"; exit 1; }
	@for task in good reach; do \
	  grep -q '^PASS' $(FORMAL_BUILD)/proof/counter_saturation_$$task/status \
	    || { echo "FAIL eco-formal: task $$task did not pass"; exit 1; }; \
	done
	@grep -E "summary: (successful|engine_0)" $(FORMAL_BUILD)/proof/sby.log | sed 's/^SBY [0-9:]* //'
	@echo "PASS eco-formal: saturation proved for all eight counters, every case reached"

# the same proof on a copy whose counter wraps, which must fail at the top value
eco-formal-bad: eco-source
	@rm -rf $(FORMAL_BUILD)/mutant && mkdir -p $(FORMAL_BUILD)/mutant/rtl $(FORMAL_BUILD)/mutant/bad
	@cp $(FORMAL_JOB) $(FORMAL_BUILD)/mutant/
	@cp $(addprefix $(ECO_SRC)/rtl/,$(FORMAL_RTL)) $(FORMAL_BUILD)/mutant/rtl/
	@sed "s/count_q + 32'(~&count_q)/count_q + 32'd1/" $(ECO_SRC)/rtl/tsu_config.sv > $(FORMAL_BUILD)/mutant/bad/tsu_config.sv
	@! cmp -s $(ECO_SRC)/rtl/tsu_config.sv $(FORMAL_BUILD)/mutant/bad/tsu_config.sv \
	  || { echo "FAIL eco-formal-bad: the mutation found nothing to change"; exit 1; }
	@cd $(FORMAL_BUILD)/mutant && sby -f counter_saturation.sby bad > sby.log 2>&1 \
	  || { grep -E "summary|DONE|ERROR" sby.log; echo "FAIL eco-formal-bad: the proof did not fail"; exit 1; }
	@grep -q '^FAIL' $(FORMAL_BUILD)/mutant/counter_saturation_bad/status \
	  && grep -q 'failed assertion .*held_at_top' $(FORMAL_BUILD)/mutant/sby.log \
	  || { echo "FAIL eco-formal-bad: no failure of held_at_top"; exit 1; }
	@grep -m 3 'failed assertion' $(FORMAL_BUILD)/mutant/sby.log | sed 's/^SBY [0-9:]* //'
	@echo "PASS eco-formal-bad: the proof fails on the wrapping counter"
