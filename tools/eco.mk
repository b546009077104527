# ECO SYNTHESIS
# The patched copy of the RTL is synthesized by the frozen design's script with its constraints, so that the
# netlists differ by the patches alone.
$(ECO_SYNTH_NETLIST): $(ECO_BUILD)/design.json tools/synth.tcl $(wildcard constraints/*.sdc)
	mkdir -p $(dir $@)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(THREADS) SYNTH_RTL="$(ECO_RTL_FILES)" \
	SYNTH_SDC=constraints/castine_synth.sdc SYNTH_REPORTS=$(dir $@) SYNTH_NETLIST=$@ \
	  $(SYNTH_EXE) tools/synth.tcl > $(dir $@)synth.log 2>&1 || { tail -20 $(dir $@)synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(dir $@)synth.log

# The functional patch proves the nets it reuses with the equivalence checker, through this command.
ECO_PROVER = python3 tools/eco_prove.py --threads $(THREADS)

# The timing repair of the ECO script, sourced with the margins set and every start cell locked.
ECO_REPAIR_SCRIPT = tools/eco_repair.tcl
