# release 1.1 benches on the patched copy

.PHONY: eco-unit eco-bench

# the configuration unit's bench, with the counters deposited near the top
eco-unit: eco-source
	cd $(ECO_SRC) && BUILD_DIR=$(ECO_BUILD)/unit-cfg THREADS=$(THREADS) sh tb/unit/cfg_run.sh

# the top bench of the patched copy under the sign-off command
eco-bench: eco-source
	signoff run signoff/tsu_eco.toml --only lock,design,bench -j 4 --out $(BUILD)/signoff/eco_function
