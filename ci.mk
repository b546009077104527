SIGNOFF_CONFIG = signoff/castine.toml
PLACED_DEF = $(FLOW_RESULTS)/3_5_place_dp.def

.PHONY: ci ci-bench ci-model ci-early extra-bench

# Steps run in the order listed and stop at the first failure. Under make -k the layout steps still run after a bench failure.
ci: ci-bench ci-model extra-bench synth place equiv ci-early check

# SIGNOFF OPEN and PARTIAL exit 0 and pass here, FAIL and ERROR do not. Coverage and mutants join the bench
# from the RTL freeze on.
ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/bench

ci-model:
	python3 -m pytest -q model/test_model.py

# The extra bench's runs, as the sign-off configuration lists them, in the simulator of the own checks.
extra-bench:
	python3 scripts/run_extra_bench.py --work $(BUILD)/extra_bench $(CHECK_SIM_ARGS)

ci-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(THREADS) --out $(BUILD)/signoff/early
