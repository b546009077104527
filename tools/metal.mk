# METAL-ONLY ECO SYNTHESIS
# The twice-patched copy is synthesized by the frozen design's script with its constraints, so that the new
# netlist differs from release 1.3's by the metal patches alone.
$(METAL_SYNTH_NETLIST): $(METAL_BUILD)/design.json tools/synth.tcl $(wildcard constraints/*.sdc)
	mkdir -p $(dir $@)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(THREADS) SYNTH_RTL="$(METAL_RTL_FILES)" \
	SYNTH_SDC=constraints/castine_synth.sdc SYNTH_REPORTS=$(dir $@) SYNTH_NETLIST=$@ \
	  $(SYNTH_EXE) tools/synth.tcl > $(dir $@)synth.log 2>&1 || { tail -20 $(dir $@)synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(dir $@)synth.log
