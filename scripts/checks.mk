# project checks on the placed design

CHECKS_DIR := $(BUILD)/checks
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --lef-dir $(PLATFORM_DIR)/lef

.PHONY: check-floorplan check-floorplan-bad

check-floorplan:
	$(FLOORPLAN_CHECK) --config flow/config.tcl --def $(BUILD)/flow/place.def --floorplan $(BUILD)/flow/floorplan.txt

# every bad input must be refused, and by the check it was made to break
check-floorplan-bad:
	@mkdir -p $(CHECKS_DIR)/floorplan_bad
	python3 tests/cases/floorplan_bad/make_bad.py --def $(BUILD)/flow/place.def --floorplan $(BUILD)/flow/floorplan.txt \
	  --config flow/config.tcl --out $(CHECKS_DIR)/floorplan_bad
	@status=0; \
	while read name def floorplan config expected; do \
	  log=$(CHECKS_DIR)/floorplan_bad/$$name.log; \
	  if $(FLOORPLAN_CHECK) --def $$def --floorplan $$floorplan --config $$config > $$log 2>&1; then \
	    echo "FAIL $$name was accepted"; status=1; \
	  elif grep -q "^FAIL $$expected " $$log; then \
	    echo "PASS $$name refused: $$(grep -m1 "^FAIL $$expected " $$log)"; \
	  else \
	    echo "FAIL $$name refused, but not by $$expected"; status=1; \
	  fi; \
	done < $(CHECKS_DIR)/floorplan_bad/cases.txt; \
	if [ $$status = 0 ]; then rm -f $(CHECKS_DIR)/floorplan_bad/*.def; fi; \
	exit $$status
