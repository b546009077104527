# RELEASE 1.6
# Release 1.6 is a new layout of the copy that carries release 1.5's patches and the patches of eco/release-1.6/:
# the patches of eco/, eco/metal/, eco/release-1.5/ and eco/release-1.6/ are applied in that order to a copy of the
# sources under the build folder, and the layout flow runs on that copy in a build folder of its own, followed by
# the ECO stage on sign-off's own parasitics, as for release 1.5. rtl/ and the earlier releases' patches stay as
# they are.
R16_BUILD = $(BUILD)/release-1.6
R16_SRC = $(R16_BUILD)/src
R16_PATCHES ?= $(sort $(wildcard eco/release-1.6/*.patch))
R16_FINAL = $(R16_BUILD)/flow/6_final
R16_PLACED_DEF = $(R16_BUILD)/flow/results/ihp-sg13g2/castine/base/3_5_place_dp.def
R16_SIGNOFF_PARASITICS = $(BUILD)/signoff/r16-routed/parasitics

# The flow's rules run in a make of their own on the copy, with the copy's files as the RTL.
R16_MAKE = $(MAKE) --no-print-directory BUILD=$(R16_BUILD) THREADS=$(THREADS) \
  RTL_FILES="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(R16_BUILD)/design.json)"

.PHONY: r16-rtl r16-layout r16-final

r16-rtl: $(R16_BUILD)/design.json

# PATCHED SOURCES
# Release 1.3's patches first, then release 1.4's, release 1.5's and release 1.6's.
$(R16_SRC)/.applied: $(ECO_PATCHES) $(METAL_PATCHES) $(R15_PATCHES) $(R16_PATCHES) \
  $(shell git ls-files rtl tb tests scripts checks.mk design.json 2>/dev/null)
	rm -rf $(R16_SRC)
	mkdir -p $(R16_SRC)
	git ls-files -z | xargs -0 cp --parents -t $(R16_SRC)
	for patch in $(ECO_PATCHES) $(METAL_PATCHES) $(R15_PATCHES) $(R16_PATCHES); do \
	  echo "applying $$patch"; patch -p1 -d $(R16_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

$(R16_BUILD)/design.json: $(R16_SRC)/.applied eco/design_json.py
	python3 eco/design_json.py --source $(R16_SRC) --out $@

# LAYOUT
# Synthesis through the sealed, filled GDS and the floorplan check, as make builds release 1.2's.
r16-layout: r16-rtl
	$(R16_MAKE) all

# The ECO stage repairs setup against sign-off's own extraction of the routed layout, and its database, netlist,
# parasitics and GDS take the place of the final layout. The mark file keeps the checks and views that read the
# final layout from running the flow again.
r16-final: $(R16_BUILD)/final.done

$(R16_BUILD)/final.done: $(R16_BUILD)/design.json
	$(R16_MAKE) all
	signoff run signoff/castine-r16.toml -D build=$(BUILD) --only parasitics -j $(THREADS) --out $(dir $(R16_SIGNOFF_PARASITICS))
	$(R16_MAKE) eco ECO_SPEF_DIR=$(R16_SIGNOFF_PARASITICS)
	for view in odb def v sdc spef gds; do cp $(R16_BUILD)/flow/eco/6_final.$$view $(R16_FINAL).$$view; done
	touch $@
