# FUNCTIONAL ECO
# The RTL patches in eco/ are applied to a copy of the sources, the copy is synthesized again, and the change is
# carried onto the frozen design's final routed database by a script, with spare cells for later metal-only
# changes. The frozen design's synthesized netlist, final database and outline are read and never made here:
# their rules would rebuild the frozen layout whenever a script is newer than it. Each recipe checks for them.
ECO_BUILD = $(BUILD)/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_SYNTH_NETLIST = $(ECO_BUILD)/synth/castine_chip.v
ECO_RTL_FILES = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_BUILD)/design.json)
ECO_PATCH = $(ECO_BUILD)/patch
ECO_LAYOUT = $(ECO_BUILD)/layout
ECO_START = $(BUILD)/flow/eco
# Sign-off's own extraction of that layout, from the release run.
ECO_START_SPEF_DIR ?= $(BUILD)/signoff/castine/parasitics

# SPARES
# One cluster of spare cells at each point of a grid, as kind and master pairs; a kind named twice is placed
# twice. The kinds are those that the trial patches used most, and a scan flop. Sign-off's structure, equiv,
# rtl, crossings, constrained, clocks and electrical checks took every kind with no [[allow]] entry, the flop
# too, with its clock, data, scan pins and reset tied low.
ECO_SPARE_KINDS ?= inv sg13g2_inv_1 inv sg13g2_inv_1 nand2 sg13g2_nand2_1 nand2 sg13g2_nand2_1 \
  nor2 sg13g2_nor2_1 nor2 sg13g2_nor2_1 and2 sg13g2_and2_1 or2 sg13g2_or2_1 a21oi sg13g2_a21oi_1 \
  o21ai sg13g2_o21ai_1 a22oi sg13g2_a22oi_1 xnor2 sg13g2_xnor2_1 mux2 sg13g2_mux2_1 buf sg13g2_buf_2 \
  flop sg13g2_sdfrbpq_1
ECO_SPARE_PITCH ?= 150
# The repair's setup margin is read on sign-off's parasitics with the script's own extraction of the rerouted
# nets, which read the new elastic cones 0.16 ns better than sign-off: with a margin of 0.15 ns the script saw
# +0.172 ns and sign-off +0.011 ns. With 0.35 ns sign-off reads +0.264 ns.
ECO_PATCH_SETUP_MARGIN ?= 0.35
ECO_HOLD_MARGIN ?= 0.1

ECO_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_MACRO_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach sram,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist,$(PLATFORM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
ECO_LAYOUT_FLOW = $(FLOW) RESULTS_DIR=$(abspath $(ECO_LAYOUT)) OBJECTS_DIR=$(abspath $(ECO_LAYOUT))/objects \
  LOG_DIR=$(abspath $(ECO_LAYOUT))/logs REPORTS_DIR=$(abspath $(ECO_LAYOUT))/reports

.PHONY: eco-rtl eco-synth eco-patch eco-layout eco-all

eco-rtl: $(ECO_BUILD)/design.json

eco-synth: $(ECO_SYNTH_NETLIST)

eco-patch: $(ECO_PATCH)/edits.tcl

eco-layout: $(ECO_LAYOUT)/6_final.odb

eco-all: $(ECO_LAYOUT)/6_final.gds $(ECO_LAYOUT)/castine_eco.png

# PATCHED SOURCES
# The copy holds every committed file, so that the own checks and the extra bench run from it with its patched
# scripts and benches.
$(ECO_SRC)/.applied: $(ECO_PATCHES) $(shell git ls-files rtl tb tests scripts checks.mk design.json 2>/dev/null)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	git ls-files -z | xargs -0 cp --parents -t $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

$(ECO_BUILD)/design.json: $(ECO_SRC)/.applied eco/design_json.py
	python3 eco/design_json.py --source $(ECO_SRC) --out $@

# The synthesis rule and the timing repair's commands name the programs, so they stand in the tools folder.
include tools/eco.mk

# FUNCTIONAL PATCH
ECO_FROZEN = $(SYNTH_NETLIST) $(addprefix $(ECO_START)/6_final.,odb sdc v) $(OUTLINE)
eco_frozen = for file in $(ECO_FROZEN); do test -f $$file || { echo "eco: $$file is missing, make eco first"; exit 1; }; done

$(ECO_PATCH)/edits.tcl: $(ECO_SYNTH_NETLIST) eco/patch_netlist.py scripts/netlist.py scripts/liberty.py tools/eco_prove.py
	$(eco_frozen)
	mkdir -p $(dir $@)
	python3 eco/patch_netlist.py --frozen $(SYNTH_NETLIST) --new $(ECO_SYNTH_NETLIST) --layout $(ECO_START)/6_final.v \
	  --liberty $(ECO_LIBERTY) --macros $(ECO_MACRO_LIBERTY) --prover "$(ECO_PROVER)" \
	  --edits $@ --summary $(ECO_PATCH)/summary.json \
	  > $(ECO_PATCH)/patch.log 2>&1 || { tail -20 $(ECO_PATCH)/patch.log; rm -f $@; exit 1; }
	head -3 $(ECO_PATCH)/patch.log

# LAYOUT
# The script reads the frozen database from a folder of links, so that it writes nothing beside the frozen design.
$(ECO_LAYOUT)/6_final.odb: $(ECO_PATCH)/edits.tcl eco/eco.tcl $(ECO_REPAIR_SCRIPT) flow/scan_clocks.tcl
	$(eco_frozen)
	mkdir -p $(ECO_BUILD)/start $(ECO_LAYOUT)
	ln -sf $(abspath $(ECO_START))/6_final.odb $(abspath $(ECO_START))/6_final.sdc $(ECO_BUILD)/start/
	rm -f $(ECO_LAYOUT)/6_final.*
	ECO_DIR=$(abspath $(ECO_LAYOUT)) ECO_EDITS=$(abspath $<) ECO_SPEF_DIR=$(abspath $(ECO_START_SPEF_DIR)) \
	ECO_SPARE_KINDS="$(ECO_SPARE_KINDS)" ECO_SPARE_PITCH=$(ECO_SPARE_PITCH) \
	ECO_SETUP_MARGIN=$(ECO_PATCH_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_REPAIR_SCRIPT=$(abspath $(ECO_REPAIR_SCRIPT)) \
	  $(FLOW) RESULTS_DIR=$(abspath $(ECO_BUILD))/start LOG_DIR=$(abspath $(ECO_LAYOUT))/logs \
	  REPORTS_DIR=$(abspath $(ECO_LAYOUT))/reports OBJECTS_DIR=$(abspath $(ECO_LAYOUT))/objects \
	  run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=eco > $(ECO_LAYOUT)/eco.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT)/eco.log; exit 1; }
	grep -E '^ECO (patch|cells|nets|repair|spares)' $(ECO_LAYOUT)/eco.log
	test -f $@

$(addprefix $(ECO_LAYOUT)/6_final.,def v sdc spef): $(ECO_LAYOUT)/6_final.odb ;

# GDS
# Merged, sealed and filled as the frozen design's ECO is.
$(ECO_LAYOUT)/6_1_merged.gds: $(ECO_LAYOUT)/6_final.def
	mkdir -p $(ECO_LAYOUT)/logs
	$(ECO_LAYOUT_FLOW) do-klayout_tech do-klayout do-gds-merged > $(ECO_LAYOUT)/merge.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT)/merge.log; exit 1; }

$(ECO_LAYOUT)/6_final.gds: $(ECO_LAYOUT)/6_1_merged.gds flow/fill.py
	$(eco_frozen)
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd input=$< $(SEAL_SIZE) -rd output=$(ECO_LAYOUT)/6_final_sealed.gds \
	  > $(ECO_LAYOUT)/6_final_sealed.log 2>&1
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(ECO_LAYOUT)/6_final_metal.gds -rd no_activ \
	  $(ECO_LAYOUT)/6_final_sealed.gds > $(ECO_LAYOUT)/6_final_fill.log 2>&1
	$(KIT_KLAYOUT) -r flow/fill.py -rd input=$(ECO_LAYOUT)/6_final_metal.gds -rd output=$@ \
	  > $(ECO_LAYOUT)/6_final_front_fill.log 2>&1 || { tail -5 $(ECO_LAYOUT)/6_final_front_fill.log; exit 1; }

# PICTURE
$(ECO_LAYOUT)/castine_eco.png: $(ECO_LAYOUT)/6_final.def eco/eco_image.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$< CHANGES_FILE=$(ECO_LAYOUT)/eco_changes.txt \
	IMAGE_FILE=$@ timeout 900 openroad -gui -no_init eco/eco_image.tcl > $@.log 2>&1
