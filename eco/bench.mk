# release 1.1 benches on the patched copy

ECO_SIGNOFF_OUT := $(BUILD)/signoff/eco_function

.PHONY: eco-unit eco-bench

# the configuration unit's bench, with the counters deposited near the top
eco-unit: eco-source
	cd $(ECO_SRC) && BUILD_DIR=$(ECO_BUILD)/unit-cfg THREADS=$(THREADS) sh tb/unit/cfg_run.sh

# the top bench of the patched copy, judged item by item from the report
eco-bench: eco-source
	signoff run signoff/tsu_eco.toml --only lock,design,bench -j 4 --out $(ECO_SIGNOFF_OUT) || true
	python3 scripts/bench_runs.py $(ECO_SIGNOFF_OUT)/report.json eco/design.json lock design bench
