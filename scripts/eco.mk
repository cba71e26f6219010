# release 1.1: the functional eco on release 1.0's routed database
# the patches in eco/ are applied to a copy of the sources, so rtl/ stays release 1.0

ECO_BUILD := $(CURDIR)/$(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch
ECO_COPIED := rtl tb model tests constraints tools design.json

.PHONY: eco-source
eco-source: $(ECO_SRC)/applied

$(STAMPS)/eco_source.sum: $(ECO_PATCHES) $(shell git ls-files $(ECO_COPIED) 2>/dev/null) scripts/eco.mk

# a patch that no longer applies exactly stops the build
$(ECO_SRC)/applied: $(STAMPS)/eco_source.sum
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch_file in $(ECO_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch_file > $(ECO_SRC)/$$(basename $$patch_file).log 2>&1 \
	    || { cat $(ECO_SRC)/$$(basename $$patch_file).log; echo "FAIL $$patch_file does not apply"; exit 1; }; \
	done
	@cd $(ECO_SRC) && python3 model/gen_cases.py > gen_cases.log
	@touch $@
	@echo "eco sources in $(ECO_SRC)"
