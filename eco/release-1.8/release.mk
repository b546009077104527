# RELEASE 1.8
# Release 1.8 is release 1.7's final layout with the VDD and VSS core rings 5 um apart instead of 3 um, as the kit's
# recommended rule TM2.bR asks of the 10 um rings on TopMetal2. It changes no RTL, no cell and no placement: the ECO
# stage flow/ring_eco.tcl draws the power grid of release 1.7's final database again with the wider space and routes
# again the signal nets that the new grid's shapes reach. The stage runs in a build folder of its own, on a copy of
# release 1.7's final database and constraints, and is followed by the GDS merge, seal ring and fill as in every
# ECO stage.
R18_BUILD = $(BUILD)/release-1.8
R18_RESULTS = $(R18_BUILD)/flow/results/ihp-sg13g2/castine/base
R18_FINAL = $(R18_BUILD)/flow/6_final
R18_IMAGE = $(R18_BUILD)/flow/castine_final.png

# The copies stand for the flow's results, so the make of the ECO stage takes them as made (-o) and builds nothing
# before them. Timing is reported on sign-off's extraction of release 1.7's layout.
R18_MAKE = $(MAKE) --no-print-directory BUILD=$(R18_BUILD) THREADS=$(THREADS) CROSSED_RESET_TIMING=1 \
  CORE_RING_SPACING=5.0 ECO_SCRIPT=flow/ring_eco.tcl ECO_SPEF_DIR=$(R17_SIGNOFF_PARASITICS) \
  -o $(R18_RESULTS)/6_final.odb -o $(R18_BUILD)/flow/outline.tcl

.PHONY: r18-final

r18-final: $(R18_BUILD)/final.done

$(R18_BUILD)/final.done: $(R17_BUILD)/final.done flow/ring_eco.tcl flow/eco_common.tcl flow/pdn.tcl flow/save_image.tcl
	rm -rf $(R18_BUILD)/flow
	mkdir -p $(R18_RESULTS)
	cp $(R17_FINAL).odb $(R18_RESULTS)/6_final.odb
	cp $(R17_FINAL).sdc $(R18_RESULTS)/6_final.sdc
	cp $(R17_BUILD)/flow/outline.tcl $(R18_BUILD)/flow/outline.tcl
	$(R18_MAKE) eco
	for view in odb def v sdc spef gds; do cp $(R18_BUILD)/flow/eco/6_final.$$view $(R18_FINAL).$$view; done
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(R18_FINAL).def IMAGE_FILE=$(R18_IMAGE) \
	  timeout 900 openroad -gui -no_init flow/save_image.tcl > $(R18_IMAGE).log 2>&1
	touch $@
