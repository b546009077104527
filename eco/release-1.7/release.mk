# RELEASE 1.7
# Release 1.7 is a new layout of the copy that carries release 1.6's patches and the patches of eco/release-1.7/:
# the patches of eco/, eco/metal/, eco/release-1.5/, eco/release-1.6/ and eco/release-1.7/ are applied in that
# order to a copy of the sources under the build folder, and the layout flow runs on that copy in a build folder
# of its own with the crossed-reset paths timed in every stage that repairs timing, followed by the ECO stage on
# sign-off's own parasitics. rtl/ and the earlier releases' patches stay as they are.
R17_BUILD = $(BUILD)/release-1.7
R17_SRC = $(R17_BUILD)/src
R17_PATCHES ?= $(sort $(wildcard eco/release-1.7/*.patch))
R17_FINAL = $(R17_BUILD)/flow/6_final
R17_PLACED_DEF = $(R17_BUILD)/flow/results/ihp-sg13g2/castine/base/3_5_place_dp.def
R17_SIGNOFF_PARASITICS = $(BUILD)/signoff/r17-routed/parasitics

# The flow's rules run in a make of their own on the copy, with the copy's files as the RTL.
R17_MAKE = $(MAKE) --no-print-directory BUILD=$(R17_BUILD) THREADS=$(THREADS) CROSSED_RESET_TIMING=1 \
  RTL_FILES="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(R17_BUILD)/design.json)"

.PHONY: r17-rtl r17-layout r17-final

r17-rtl: $(R17_BUILD)/design.json

# PATCHED SOURCES
# Release 1.3's patches first, then those of releases 1.4 to 1.7.
$(R17_SRC)/.applied: $(ECO_PATCHES) $(METAL_PATCHES) $(R15_PATCHES) $(R16_PATCHES) $(R17_PATCHES) \
  $(shell git ls-files rtl tb tests scripts checks.mk design.json 2>/dev/null)
	rm -rf $(R17_SRC)
	mkdir -p $(R17_SRC)
	git ls-files -z | xargs -0 cp --parents -t $(R17_SRC)
	for patch in $(ECO_PATCHES) $(METAL_PATCHES) $(R15_PATCHES) $(R16_PATCHES) $(R17_PATCHES); do \
	  echo "applying $$patch"; patch -p1 -d $(R17_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

$(R17_BUILD)/design.json: $(R17_SRC)/.applied eco/design_json.py
	python3 eco/design_json.py --source $(R17_SRC) --out $@

# LAYOUT
# Synthesis through the sealed, filled GDS and the floorplan check, as make builds release 1.2's.
r17-layout: r17-rtl
	$(R17_MAKE) all

# The ECO stage repairs setup against sign-off's own extraction of the routed layout, and its database, netlist,
# parasitics and GDS take the place of the final layout. The mark file keeps the checks and views that read the
# final layout from running the flow again.
r17-final: $(R17_BUILD)/final.done

$(R17_BUILD)/final.done: $(R17_BUILD)/design.json
	$(R17_MAKE) all
	signoff run signoff/castine-r17.toml -D build=$(BUILD) --only parasitics -j $(THREADS) --out $(dir $(R17_SIGNOFF_PARASITICS))
	$(R17_MAKE) eco ECO_SPEF_DIR=$(R17_SIGNOFF_PARASITICS)
	for view in odb def v sdc spef gds; do cp $(R17_BUILD)/flow/eco/6_final.$$view $(R17_FINAL).$$view; done
	touch $@
