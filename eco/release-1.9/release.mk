# RELEASE 1.9
# Release 1.9 is release 1.8's final layout with the path from the reset pins to fs_drop and fs_repeat repaired to
# the interface specification's 9 ns. The ECO stage flow/fs_reset_eco.tcl times that path (flow/fs_reset_paths.tcl),
# takes out the chain of buffers that earlier repair strung on the pad flops' clear net, and draws the path again with
# repeater chains from the synchronizer and from the two reset pads, judged on sign-off's own extraction of release
# 1.8's layout. It runs in a build folder of its own, on a copy of
# release 1.8's final database and constraints, and is followed by the GDS merge, seal ring and fill as in every ECO
# stage. No RTL changes, and every cell that the repair does not change keeps its master and place.
R19_BUILD = $(BUILD)/release-1.9
R19_RESULTS = $(R19_BUILD)/flow/results/ihp-sg13g2/castine/base
R19_FINAL = $(R19_BUILD)/flow/6_final
R19_IMAGE = $(R19_BUILD)/flow/castine_final.png
# The repeater chains of the stage alone, over the cells.
R19_CHAIN_IMAGE = $(R19_BUILD)/flow/castine_fs_reset.png
R18_SIGNOFF_PARASITICS = $(BUILD)/signoff/r18-routed/parasitics

# The copies stand for the flow's results, so the make of the ECO stage takes them as made (-o) and builds nothing
# before them.
R19_MAKE = $(MAKE) --no-print-directory BUILD=$(R19_BUILD) THREADS=$(THREADS) CROSSED_RESET_TIMING=1 FS_RESET_TIMING=1 \
  CORE_RING_SPACING=5.0 ECO_SCRIPT=flow/fs_reset_eco.tcl ECO_SPEF_DIR=$(R18_SIGNOFF_PARASITICS) \
  -o $(R19_RESULTS)/6_final.odb -o $(R19_BUILD)/flow/outline.tcl

.PHONY: r19-final

r19-final: $(R19_BUILD)/final.done

$(R19_BUILD)/final.done: $(R18_BUILD)/final.done flow/fs_reset_eco.tcl flow/fs_reset_paths.tcl flow/crossed_resets.tcl \
  flow/eco_common.tcl flow/config.mk flow/save_image.tcl
	signoff run signoff/castine-r18.toml -D build=$(BUILD) --only parasitics -j $(THREADS) --out $(dir $(R18_SIGNOFF_PARASITICS))
	rm -rf $(R19_BUILD)/flow
	mkdir -p $(R19_RESULTS)
	cp $(R18_FINAL).odb $(R19_RESULTS)/6_final.odb
	cp $(R18_FINAL).sdc $(R19_RESULTS)/6_final.sdc
	cp $(R18_BUILD)/flow/outline.tcl $(R19_BUILD)/flow/outline.tcl
	$(R19_MAKE) eco
	for view in odb def v sdc spef gds; do cp $(R19_BUILD)/flow/eco/6_final.$$view $(R19_FINAL).$$view; done
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(R19_FINAL).def IMAGE_FILE=$(R19_IMAGE) \
	  timeout 900 openroad -gui -no_init flow/save_image.tcl > $(R19_IMAGE).log 2>&1
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(R19_FINAL).def IMAGE_FILE=$(R19_CHAIN_IMAGE) \
	  HIGHLIGHT_NETS='fs_reset_*' timeout 900 openroad -gui -no_init flow/save_image.tcl > $(R19_CHAIN_IMAGE).log 2>&1
	touch $@
