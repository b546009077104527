SIGNOFF_CONFIG = signoff/castine.toml
# The design as released is release 1.9, a layout of the copy with release 1.7's patches that release 1.9's
# configuration names.
RELEASE_CONFIG = signoff/castine-r19.toml

.PHONY: ci ci-bench ci-model ci-flow ci-early extra-bench

# Steps run in the order listed and stop at the first failure. Under make -k the layout steps still run after a bench failure.
ci: ci-bench ci-model extra-bench ci-flow ci-early

# SIGNOFF OPEN and PARTIAL exit 0 and pass here, FAIL and ERROR do not. Coverage and mutants join the bench
# from the RTL freeze on.
ci-bench: r17-rtl
	signoff run $(RELEASE_CONFIG) -D build=$(BUILD) --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(BUILD)/signoff/bench

ci-model:
	python3 -m pytest -q model/test_model.py

# The extra bench's runs, as the release's configuration lists them, in the simulator of the own checks, from
# the copy with release 1.7's patches and its own list of misses.
extra-bench: r17-rtl
	python3 $(R17_SRC)/scripts/run_extra_bench.py --config $(RELEASE_CONFIG) --var build=$(abspath $(BUILD)) \
	  --work $(abspath $(BUILD))/extra_bench $(CHECK_SIM_ARGS)

# The release's synthesis and flow through placement, the equivalence proofs of the synthesized and placed
# netlists against the copy with release 1.7's patches, and the floorplan and scan check, in the copy's own build
# folder. Release 1.9 keeps release 1.7's placement but for the cells of its ECO stage.
ci-flow: r17-rtl
	$(R17_MAKE) synth place equiv check

ci-early: ci-flow
	signoff run $(RELEASE_CONFIG) -D build=$(BUILD) --early $(R17_PLACED_DEF) -j $(THREADS) --out $(BUILD)/signoff/early
