# RELEASE 1.8
# Release 1.8 is a new layout of release 1.7's copy, with the VDD and VSS core rings 5 um apart instead of 3 um, as
# the kit's recommended rule TM2.bR asks of the 10 um rings on TopMetal2. It changes no RTL and has no patches of its
# own: it lays out release 1.7's copy (eco/release-1.7/release.mk) in a build folder of its own, with the flow, the
# crossed-reset timing and the ECO stage on sign-off's own parasitics, as release 1.7 does.
R18_BUILD = $(BUILD)/release-1.8
R18_FINAL = $(R18_BUILD)/flow/6_final
R18_PLACED_DEF = $(R18_BUILD)/flow/results/ihp-sg13g2/castine/base/3_5_place_dp.def
R18_SIGNOFF_PARASITICS = $(BUILD)/signoff/r18-routed/parasitics

R18_MAKE = $(MAKE) --no-print-directory BUILD=$(R18_BUILD) THREADS=$(THREADS) CROSSED_RESET_TIMING=1 \
  CORE_RING_SPACING=5.0 \
  RTL_FILES="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(R17_BUILD)/design.json)"

.PHONY: r18-layout r18-final

# LAYOUT
# Synthesis through the sealed, filled GDS and the floorplan check, as make builds release 1.2's.
r18-layout: r17-rtl
	$(R18_MAKE) all

# The ECO stage repairs setup against sign-off's own extraction of the routed layout, and its database, netlist,
# parasitics and GDS take the place of the final layout. The mark file keeps the checks and views that read the
# final layout from running the flow again.
r18-final: $(R18_BUILD)/final.done

$(R18_BUILD)/final.done: $(R17_BUILD)/design.json
	$(R18_MAKE) all
	signoff run signoff/castine-r18.toml -D build=$(BUILD) --only parasitics -j $(THREADS) --out $(dir $(R18_SIGNOFF_PARASITICS))
	$(R18_MAKE) eco ECO_SPEF_DIR=$(R18_SIGNOFF_PARASITICS)
	for view in odb def v sdc spef gds; do cp $(R18_BUILD)/flow/eco/6_final.$$view $(R18_FINAL).$$view; done
	touch $@
