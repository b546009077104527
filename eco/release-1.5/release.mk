# RELEASE 1.5
# Release 1.5 is a new layout of the thrice-patched copy: the patches of eco/, eco/metal/ and eco/release-1.5/ are
# applied in that order to a copy of the sources under the build folder, and the layout flow runs on that copy
# in a build folder of its own, followed by the ECO stage on sign-off's own parasitics as for release 1.2. rtl/ and
# the earlier releases' patches stay as they are.
R15_BUILD = $(BUILD)/release-1.5
R15_SRC = $(R15_BUILD)/src
R15_PATCHES ?= $(sort $(wildcard eco/release-1.5/*.patch))
R15_FINAL = $(R15_BUILD)/flow/6_final
R15_PLACED_DEF = $(R15_BUILD)/flow/results/ihp-sg13g2/castine/base/3_5_place_dp.def
R15_SIGNOFF_PARASITICS = $(BUILD)/signoff/r15-routed/parasitics

# The flow's rules run in a make of their own on the copy, with the copy's files as the RTL.
R15_MAKE = $(MAKE) --no-print-directory BUILD=$(R15_BUILD) THREADS=$(THREADS) \
  RTL_FILES="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(R15_BUILD)/design.json)"

.PHONY: r15-rtl r15-layout r15-final

r15-rtl: $(R15_BUILD)/design.json

# PATCHED SOURCES
# Release 1.3's patches first, then release 1.4's, then release 1.5's.
$(R15_SRC)/.applied: $(ECO_PATCHES) $(METAL_PATCHES) $(R15_PATCHES) \
  $(shell git ls-files rtl tb tests scripts checks.mk design.json 2>/dev/null)
	rm -rf $(R15_SRC)
	mkdir -p $(R15_SRC)
	git ls-files -z | xargs -0 cp --parents -t $(R15_SRC)
	for patch in $(ECO_PATCHES) $(METAL_PATCHES) $(R15_PATCHES); do \
	  echo "applying $$patch"; patch -p1 -d $(R15_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

$(R15_BUILD)/design.json: $(R15_SRC)/.applied eco/design_json.py
	python3 eco/design_json.py --source $(R15_SRC) --out $@

# LAYOUT
# Synthesis through the sealed, filled GDS and the floorplan check, as make builds release 1.2's.
r15-layout: r15-rtl
	$(R15_MAKE) all

# The ECO stage repairs setup against sign-off's own extraction of the routed layout, and its database, netlist,
# parasitics and GDS take the place of the final layout. The mark file keeps the checks and views that read the
# final layout from running the flow again.
r15-final: $(R15_BUILD)/final.done

$(R15_BUILD)/final.done: $(R15_BUILD)/design.json
	$(R15_MAKE) all
	signoff run signoff/castine-r15.toml -D build=$(BUILD) --only parasitics -j $(THREADS) --out $(dir $(R15_SIGNOFF_PARASITICS))
	$(R15_MAKE) eco ECO_SPEF_DIR=$(R15_SIGNOFF_PARASITICS)
	for view in odb def v sdc spef gds; do cp $(R15_BUILD)/flow/eco/6_final.$$view $(R15_FINAL).$$view; done
	touch $@
