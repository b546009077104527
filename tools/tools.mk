# PROGRAMS
SYNTH_EXE := gatesyn
OPENROAD_EXE := $(shell command -v laypnr)
SIM_EXE := poppy
EQUIV_EXE := eqcheck
THREADS ?= 4

# The rules below are for the project's Makefile; the flow's config.mk includes only the variables.
ifeq ($(DESIGN_CONFIG),)

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_RESULTS = $(BUILD)/flow/results/ihp-sg13g2/castine/base
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(BUILD))/flow SYNTH_NETLIST=$(SYNTH_NETLIST) OUTLINE=$(OUTLINE) NUM_CORES=$(THREADS) \
  -o $(abspath $(FLOW_RESULTS))/1_2_yosys.v -o $(abspath $(FLOW_RESULTS))/1_2_yosys.sdc

# SYNTHESIS
$(SYNTH_NETLIST): $(RTL_FILES) tools/synth.tcl $(wildcard constraints/*.sdc)
	mkdir -p $(dir $@)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(THREADS) SYNTH_RTL="$(RTL_FILES)" \
	SYNTH_SDC=constraints/castine_synth.sdc SYNTH_REPORTS=$(dir $@) SYNTH_NETLIST=$@ \
	  $(SYNTH_EXE) tools/synth.tcl > $(dir $@)synth.log 2>&1 || { tail -20 $(dir $@)synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(dir $@)synth.log

# LAYOUT
# The flow takes the netlist as its synthesis result, so its own synthesis step is marked as done (-o).
# Its stages see none of our inputs, so each rule removes the results of the stages that it runs.
$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	mkdir -p $(dir $@)
	rm -f $(FLOW_RESULTS)/1_synth.*
	cp $(SYNTH_NETLIST) $@
	cp constraints/castine_flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_2_yosys.v $(OUTLINE) $(wildcard constraints/*.sdc) flow/config.mk \
  flow/pads.tcl flow/macros.tcl flow/keepout.tcl flow/pdn.tcl flow/tracks.tcl flow/scan_clocks.tcl flow/scan_swap.tcl
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_*
	cp constraints/castine_flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW) floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb flow/global_place.tcl flow/register_sites.tcl flow/scan_stitch.tcl \
  flow/corner_rc.tcl flow/crossed_resets.tcl flow/fs_reset_paths.tcl
	rm -f $(FLOW_RESULTS)/3_*
	$(FLOW) place

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb flow/cts_repair.tcl flow/corner_rc.tcl flow/crossed_resets.tcl \
  flow/fs_reset_paths.tcl
	rm -f $(FLOW_RESULTS)/4_*
	$(FLOW) cts

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb flow/global_route.tcl flow/corner_rc.tcl flow/crossed_resets.tcl \
  flow/fs_reset_paths.tcl flow/congestion.tcl
	rm -f $(FLOW_RESULTS)/5_*
	$(FLOW) grt

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	rm -f $(FLOW_RESULTS)/5_2_* $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route.*
	$(FLOW) route

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb
	rm -f $(FLOW_RESULTS)/6_*
	$(FLOW) finish

$(addprefix $(FLOW_RESULTS)/,2_1_floorplan.odb 2_2_floorplan_macro.odb 2_3_floorplan_tapcell.odb 2_4_floorplan_pdn.odb): $(FLOW_RESULTS)/2_floorplan.odb ;
$(addprefix $(FLOW_RESULTS)/,3_3_place_gp.odb 3_4_place_resized.odb 3_5_place_dp.odb): $(FLOW_RESULTS)/3_place.odb ;
$(FLOW_RESULTS)/4_1_cts.odb: $(FLOW_RESULTS)/4_cts.odb ;
$(addprefix $(FLOW_RESULTS)/,5_2_route.odb 5_3_fillcell.odb): $(FLOW_RESULTS)/5_route.odb ;
$(addprefix $(FLOW_RESULTS)/,6_final.def 6_final.v 6_final.sdc 6_final.spef 6_final.gds): $(FLOW_RESULTS)/6_final.odb ;

# The finish step removes the routing obstructions before it writes its DEF, and its database keeps them. The DEF
# handed on is written again from that database, so that it carries the keep-out's routing blockages. The GDS is
# still streamed from the finish step's own DEF.
$(BUILD)/flow/6_final.def: $(FLOW_RESULTS)/6_final.odb flow/write_def.tcl
	ODB_FILE=$< DEF_FILE=$@ $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) flow/write_def.tcl > $@.log 2>&1

# TIMING VIEWS
# One session for each corner: with several corners loaded, the fast view took the slow clock-to-output.
# The views are written from the final constraints without the board's driving cells, which name the slow
# library and would be counted into every arc.
# They come from the layout handed on, in a flow folder of their own under the build folder, so that they
# need no other layout's results and leave them as they are.
VIEW_FLOW_RESULTS = $(BUILD)/views-flow/results/ihp-sg13g2/castine/base
VIEW_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(BUILD))/views-flow SYNTH_NETLIST=$(SYNTH_NETLIST) OUTLINE=$(OUTLINE) NUM_CORES=$(THREADS)

$(VIEW_FLOW_RESULTS)/6_views.odb: $(HANDOFF).odb $(HANDOFF).spef $(HANDOFF).sdc
	mkdir -p $(VIEW_FLOW_RESULTS)
	cp $(HANDOFF).spef $(VIEW_FLOW_RESULTS)/6_views.spef
	grep -v '^set_driving_cell' $(HANDOFF).sdc > $(VIEW_FLOW_RESULTS)/6_views.sdc
	cp $< $@

$(VIEW_FLOW_RESULTS)/castine_chip_%.lib: $(VIEW_FLOW_RESULTS)/6_views.odb
	$(VIEW_FLOW) do-generate_abstract CORNERS=$* ABSTRACT_SOURCE=6_views

$(VIEW_FLOW_RESULTS)/castine_chip.lef: $(VIEW_FLOW_RESULTS)/castine_chip_slow.lib ;

# Each stage's database is also written as DEF, which other programs read.
$(FLOW_RESULTS)/%.def: $(FLOW_RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) flow/write_def.tcl > $@.log 2>&1

endif

# ECO
# A placement and metal change on the routed layout, by the script that ECO_SCRIPT names, against sign-off's
# parasitics of that layout. It writes the patched database, views and GDS under flow/eco, leaving the flow's
# results as they are.
ifeq ($(DESIGN_CONFIG),)

ECO_DIR = $(BUILD)/flow/eco
ECO_SPEF_DIR ?= build/signoff/final/parasitics
ECO_SETUP_MARGIN ?= 0.15
ECO_FLOW = $(FLOW) RESULTS_DIR=$(abspath $(ECO_DIR)) OBJECTS_DIR=$(abspath $(ECO_DIR))/objects \
  LOG_DIR=$(abspath $(ECO_DIR))/logs REPORTS_DIR=$(abspath $(ECO_DIR))/reports

.PHONY: eco
eco: $(ECO_DIR)/6_final.gds

# ECO_SCRIPT names the stage's script: flow/eco.tcl repairs setup, flow/ring_eco.tcl draws the grid again with the
# core rings CORE_RING_SPACING apart and routes the nets that the new grid reaches, and flow/fs_reset_eco.tcl draws
# the reset paths to the frame-store pins again.
ECO_SCRIPT ?= flow/eco.tcl

$(ECO_DIR)/6_final.odb: $(FLOW_RESULTS)/6_final.odb $(ECO_SCRIPT) flow/eco_common.tcl flow/crossed_resets.tcl \
  flow/fs_reset_paths.tcl flow/pdn.tcl
	mkdir -p $(ECO_DIR)
	rm -f $(ECO_DIR)/6_*
	ECO_DIR=$(abspath $(ECO_DIR)) ECO_SPEF_DIR=$(abspath $(ECO_SPEF_DIR)) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  $(FLOW) run RUN_SCRIPT=$(CURDIR)/$(ECO_SCRIPT) RUN_LOG_NAME_STEM=$(basename $(notdir $(ECO_SCRIPT))) \
	  > $(ECO_DIR)/eco.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	test -f $@

$(addprefix $(ECO_DIR)/6_final.,def v sdc spef): $(ECO_DIR)/6_final.odb ;

# The flow's merge step streams the patched DEF with a technology file made for the ECO folder, since the LEF
# paths in it count from the DEF's folder.
$(ECO_DIR)/6_1_merged.gds: $(ECO_DIR)/6_final.def
	mkdir -p $(ECO_DIR)/logs
	$(ECO_FLOW) do-klayout_tech do-klayout do-gds-merged > $(ECO_DIR)/merge.log 2>&1 || { tail -20 $(ECO_DIR)/merge.log; exit 1; }

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_1_merged.gds $(OUTLINE) flow/fill.py
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd input=$< $(SEAL_SIZE) -rd output=$(ECO_DIR)/6_final_sealed.gds \
	  > $(ECO_DIR)/6_final_sealed.log 2>&1
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(ECO_DIR)/6_final_metal.gds -rd no_activ \
	  $(ECO_DIR)/6_final_sealed.gds > $(ECO_DIR)/6_final_fill.log 2>&1
	$(KIT_KLAYOUT) -r flow/fill.py -rd input=$(ECO_DIR)/6_final_metal.gds -rd output=$@ \
	  > $(ECO_DIR)/6_final_front_fill.log 2>&1 || { tail -5 $(ECO_DIR)/6_final_front_fill.log; exit 1; }

endif
