SIGNOFF_CONFIG = signoff/castine.toml
# The design as released is release 1.4, the twice-patched copy that the metal-only ECO's configuration names.
RELEASE_CONFIG = signoff/castine-metal.toml
PLACED_DEF = $(FLOW_RESULTS)/3_5_place_dp.def

.PHONY: ci ci-bench ci-model ci-early extra-bench

# Steps run in the order listed and stop at the first failure. Under make -k the layout steps still run after a bench failure.
ci: ci-bench ci-model extra-bench synth place equiv ci-early check

# SIGNOFF OPEN and PARTIAL exit 0 and pass here, FAIL and ERROR do not. Coverage and mutants join the bench
# from the RTL freeze on.
ci-bench: metal-rtl
	signoff run $(RELEASE_CONFIG) -D build=$(BUILD) --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(BUILD)/signoff/bench

ci-model:
	python3 -m pytest -q model/test_model.py

# The extra bench's runs, as the release's configuration lists them, in the simulator of the own checks, from
# the twice-patched copy with its own list of misses.
extra-bench: metal-rtl
	python3 $(METAL_SRC)/scripts/run_extra_bench.py --config $(RELEASE_CONFIG) --var build=$(abspath $(BUILD)) \
	  --work $(abspath $(BUILD))/extra_bench $(CHECK_SIM_ARGS)

ci-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(THREADS) --out $(BUILD)/signoff/early
