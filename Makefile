BUILD ?= build
THREADS ?= 4

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SYNTH_NETLIST = $(BUILD)/synth/castine_chip.v
OUTLINE = $(BUILD)/flow/outline.tcl
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
# The layout handed on is release 1.9's: release 1.7's final layout of the copy with release 1.7's patches, with its
# core rings drawn again by release 1.8's ECO stage and its reset paths to the frame-store pins by release 1.9's.
HANDOFF = $(BUILD)/release-1.9/flow/6_final

include tools/tools.mk
include tools/equiv.mk
include ci.mk
include checks.mk
include eco/eco.mk
include eco/metal/metal.mk
include eco/release-1.5/release.mk
include eco/release-1.6/release.mk
include eco/release-1.7/release.mk
include eco/release-1.8/release.mk
include eco/release-1.9/release.mk

.PHONY: release all synth floorplan place cts grt route final views image check
.DEFAULT_GOAL := release

# Release 1.9's layout: release 1.7's, from the copy with release 1.7's patches, with its ECO stages.
release: r19-final

# Release 1.2's layout, from rtl/, and the stages of whichever copy RTL_FILES names.
all: final check

synth: $(SYNTH_NETLIST)

# FLOORPLAN
$(OUTLINE): $(SYNTH_NETLIST) flow/floorplan.py
	mkdir -p $(dir $@)
	python3 flow/floorplan.py --netlist $(SYNTH_NETLIST) --out $@ \
	  --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/sg13g2_io.lef \
	        $(PLATFORM_DIR)/lef/bondpad_70x70.lef $(wildcard $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_*.lef)

floorplan: $(OUTLINE) $(FLOW_RESULTS)/2_floorplan.odb \
  $(foreach stage,2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn,$(FLOW_RESULTS)/$(stage).def)

place: floorplan $(FLOW_RESULTS)/3_place.odb \
  $(foreach stage,3_3_place_gp 3_4_place_resized 3_5_place_dp,$(FLOW_RESULTS)/$(stage).def) image

cts: place $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_1_cts.def

grt: cts $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.def $(BUILD)/flow/castine_congestion.png

route: grt $(FLOW_RESULTS)/5_route.odb $(foreach stage,5_2_route 5_3_fillcell,$(FLOW_RESULTS)/$(stage).def)

# FINAL LAYOUT
# The routed layout is handed on under fixed names. Its GDS gets the kit's seal ring at the die edge, the kit's
# metal fill on Metal1 to TopMetal2 and our own Activ and GatPoly fill, since the kit's front-end fill does not
# finish on a die of this size.
FINAL = $(BUILD)/flow/6_final
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz

# The kit's seal ring script draws its width argument along y, so the die's height is passed as the width.
# Passed the other way round, the ring's north side crossed the core and the pads at y = 2,124 um.
SEAL_SIZE = $(shell sed -n 's/.*DIE_AREA. {0 0 \([0-9.]*\) \([0-9.]*\)}.*/-rd width=\2 -rd height=\1/p' $(OUTLINE))

final: route $(FINAL).odb $(FINAL).def $(FINAL).v $(FINAL).sdc $(FINAL).spef $(FINAL).gds $(BUILD)/flow/castine_final.png

$(FINAL).%: $(FLOW_RESULTS)/6_final.%
	cp $< $@

$(FINAL).gds: $(FLOW_RESULTS)/6_final.gds $(OUTLINE) flow/fill.py
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd input=$< $(SEAL_SIZE) -rd output=$(FINAL)_sealed.gds \
	  > $(FINAL)_sealed.log 2>&1
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(FINAL)_metal.gds -rd no_activ $(FINAL)_sealed.gds \
	  > $(FINAL)_fill.log 2>&1
	$(KIT_KLAYOUT) -r flow/fill.py -rd input=$(FINAL)_metal.gds -rd output=$@ \
	  > $(FINAL)_front_fill.log 2>&1 || { tail -5 $(FINAL)_front_fill.log; exit 1; }

# HAND-OFF VIEWS
# GDS, netlist, LEF and Liberty at three corners of the layout handed on (release 1.9's), its SPEF at each corner
# from sign-off's own extraction, and the constraints of each mode with their sourced files written in.
VIEWS = $(BUILD)/views
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES = func shift bist capture
VIEW_PARASITICS = $(BUILD)/signoff/views/parasitics

views: $(R19_BUILD)/final.done $(addprefix $(VIEWS)/castine_chip,.lef _slow.lib _typ.lib _fast.lib .v .gds) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/castine_chip_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/castine_chip_$(mode).sdc)

$(VIEWS)/castine_chip%: $(VIEW_FLOW_RESULTS)/castine_chip%
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/castine_chip.%: $(HANDOFF).%
	mkdir -p $(VIEWS)
	cp $< $@

# The layout's own netlist leaves the antenna diodes out, and the SPEF views name their pins.
$(VIEWS)/castine_chip.v: $(HANDOFF).def flow/write_netlist.tcl
	mkdir -p $(VIEWS)
	PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$< NETLIST_FILE=$@ timeout 900 openroad -exit -no_init flow/write_netlist.tcl \
	  > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

$(VIEW_PARASITICS)/%.spef: $(HANDOFF).def $(HANDOFF).gds
	signoff run $(RELEASE_CONFIG) -D build=$(BUILD) --only parasitics -j $(THREADS) --out $(BUILD)/signoff/views
	test -f $@

$(VIEWS)/castine_chip_%.spef: $(VIEW_PARASITICS)/%.spef
	mkdir -p $(VIEWS)
	cp $< $@

.PRECIOUS: $(VIEW_PARASITICS)/%.spef $(VIEW_FLOW_RESULTS)/castine_chip_%.lib

$(VIEWS)/castine_chip_%.sdc: constraints/castine_%.sdc $(wildcard constraints/*.sdc) scripts/flatten_sdc.py
	mkdir -p $(VIEWS)
	python3 scripts/flatten_sdc.py $< --out $@

# VIEW CHECK
# The views are read back as chip integration reads them, each mode and corner in a session of its own.
VIEW_CHECK = $(CHECKS_DIR)/views
VIEW_CHECK_ENV = VIEWS_DIR=$(abspath $(VIEWS)) PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: check-views
check-views: views
	mkdir -p $(VIEW_CHECK)
	status=0; \
	  VIEW_STEP=placement $(VIEW_CHECK_ENV) openroad -exit -no_init -threads $(THREADS) scripts/check_views.tcl \
	    > $(VIEW_CHECK)/placement.log 2>&1 || status=1; \
	  for corner in $(VIEW_CORNERS); do \
	    VIEW_STEP=liberty VIEW_CORNER=$$corner $(VIEW_CHECK_ENV) sta -exit -no_init -threads $(THREADS) \
	      scripts/check_views.tcl > $(VIEW_CHECK)/liberty_$$corner.log 2>&1 || status=1; \
	    for mode in $(VIEW_MODES); do \
	      VIEW_STEP=timing VIEW_MODE=$$mode VIEW_CORNER=$$corner $(VIEW_CHECK_ENV) sta -exit -no_init -threads $(THREADS) \
	        scripts/check_views.tcl > $(VIEW_CHECK)/timing_$${mode}_$$corner.log 2>&1 || status=1; \
	    done; \
	  done; \
	  grep -h -e '^VIEWS' -e '^FAULT' $(VIEW_CHECK)/placement.log $(VIEW_CHECK)/liberty_*.log $(VIEW_CHECK)/timing_*.log; \
	  exit $$status

# PICTURES
image: $(BUILD)/flow/castine_placed.png

$(BUILD)/flow/castine_placed.png: $(FLOW_RESULTS)/3_5_place_dp.def flow/save_image.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$< IMAGE_FILE=$@ \
	  timeout 600 openroad -gui -no_init flow/save_image.tcl > $@.log 2>&1

$(BUILD)/flow/castine_final.png: $(FINAL).def flow/save_image.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$< IMAGE_FILE=$@ \
	  timeout 900 openroad -gui -no_init flow/save_image.tcl > $@.log 2>&1

# The routing step writes its congestion map beside its reports.
$(BUILD)/flow/castine_congestion.png: $(FLOW_RESULTS)/5_1_grt.odb flow/congestion_map.py
	python3 flow/congestion_map.py --map $(BUILD)/flow/reports/ihp-sg13g2/castine/base/congestion_map.txt --out $@

# CHECKS
check: $(FLOW_RESULTS)/3_5_place_dp.def
	python3 flow/check_floorplan.py --def $< --config flow/config.mk --netlist $(SYNTH_NETLIST)

# SIGN-OFF
# Release 1.9 from a clean checkout: release 1.7's layout of the copy with release 1.7's patches with its ECO stage on
# sign-off's own parasitics, release 1.8's ECO stage that draws its core rings again, release 1.9's ECO stage that
# draws the reset paths to the frame-store pins again, the release configuration whole at the release bar, the own
# checks from the copy on that layout, the equivalence proof of the final netlist, the TopMetal2 wide-line space on
# its GDS, the reset paths to the frame-store pins, and the views and their read-back. The release bar runs every
# check of a whole run and judges the benches' figures by the design's own bench alone; the extra bench's runs are
# an own check here. Each step after the layout runs even when an earlier one fails, and the target fails if any
# did. Releases 1.2 to 1.6 are rebuilt by the targets after it and by r15-final, r15-checks, r16-final and
# r16-checks, and the checks of releases 1.7 and 1.8 by r17-checks and r18-checks, which are no part of it.
.PHONY: signoff frozen release-1.3 release-1.4 eco-checks metal-checks r15-checks r16-checks r17-checks r18-checks \
  r19-checks r19-equiv
signoff: $(R19_BUILD)/final.done
	signoff run $(RELEASE_CONFIG) -D build=$(BUILD) --release -j $(THREADS) --out $(BUILD)/signoff/castine; \
	  status=$$?; \
	  $(MAKE) --no-print-directory r19-checks || status=1; \
	  $(MAKE) --no-print-directory r19-equiv || status=1; \
	  $(MAKE) --no-print-directory check-wide-spacing || status=1; \
	  $(MAKE) --no-print-directory check-fs-reset || status=1; \
	  $(MAKE) --no-print-directory views check-views || status=1; exit $$status

# Release 1.2's layout with its ECO stage, as release 1.2's make signoff built it.
frozen: all
	signoff run signoff/castine.toml -D build=$(BUILD) --only parasitics -j $(THREADS) --out $(BUILD)/signoff/routed
	$(MAKE) --no-print-directory eco ECO_SPEF_DIR=$(BUILD)/signoff/routed/parasitics
	for view in odb def v sdc spef gds; do cp $(BUILD)/flow/eco/6_final.$$view $(FINAL).$$view; done

# Release 1.3's layout, rebuilt, and sign-off's own extraction of it for the metal-only ECO.
ECO_SIGNOFF_PARASITICS = $(BUILD)/signoff/eco-routed/parasitics

release-1.3: frozen
	$(MAKE) --no-print-directory eco-all ECO_START_SPEF_DIR=$(BUILD)/signoff/routed/parasitics
	md5sum $(ECO_LAYOUT)/6_final.def $(ECO_LAYOUT)/6_final.gds
	signoff run signoff/castine-eco.toml -D build=$(BUILD) --only parasitics -j $(THREADS) --out $(dir $(ECO_SIGNOFF_PARASITICS))

# Release 1.4's layout, rebuilt, and sign-off's own extraction of it for its checks.
METAL_SIGNOFF_PARASITICS = $(BUILD)/signoff/metal-routed/parasitics

release-1.4: release-1.3
	$(MAKE) --no-print-directory metal-all METAL_START_SPEF_DIR=$(ECO_SIGNOFF_PARASITICS)
	md5sum $(METAL_LAYOUT)/6_final.def $(METAL_LAYOUT)/6_final.gds
	signoff run signoff/castine-metal.toml -D build=$(BUILD) --only parasitics -j $(THREADS) --out $(dir $(METAL_SIGNOFF_PARASITICS))

# The patched copies hold the ECOs' benches and check scripts. Their checks read the layout and netlists of their
# release, and the power report gives the workloads' power and IR drop at 1.25 times full load.
ECO_CHECK_VARS = BUILD=$(abspath $(ECO_BUILD))/checks THREADS=$(THREADS) SYNTH_NETLIST=$(abspath $(ECO_SYNTH_NETLIST)) \
  CHECK_NETLIST=$(abspath $(ECO_LAYOUT))/6_final.v CHECK_DEF=$(abspath $(ECO_LAYOUT))/6_final.def \
  CHECK_SPEF=$(abspath $(ECO_LAYOUT))/6_final.spef CHECK_SDC=$(abspath $(ECO_LAYOUT))/6_final.sdc \
  CHECK_SPEF_DIR=$(abspath $(ECO_SIGNOFF_PARASITICS))

eco-checks: eco-all
	status=0; \
	  $(MAKE) --no-print-directory -C $(ECO_SRC) $(ECO_CHECK_VARS) checks || status=1; \
	  $(MAKE) --no-print-directory -C $(ECO_SRC) $(ECO_CHECK_VARS) power-report || status=1; \
	  python3 $(ECO_SRC)/scripts/run_extra_bench.py --config signoff/castine-eco.toml --var build=$(abspath $(BUILD)) \
	    --work $(abspath $(ECO_BUILD))/checks/extra_bench --sim='$(CHECK_SIM)' --sim-netlist='$(CHECK_SIM_NETLIST)' \
	    || status=1; \
	  exit $$status

# Release 1.4's checks, from the twice-patched copy on release 1.4's layout and sign-off's extraction of it. They
# are not part of make signoff.
METAL_HANDOFF = $(METAL_LAYOUT)/6_final
METAL_CHECK_VARS = BUILD=$(abspath $(METAL_BUILD))/checks THREADS=$(THREADS) SYNTH_NETLIST=$(abspath $(METAL_SYNTH_NETLIST)) \
  CHECK_NETLIST=$(abspath $(METAL_HANDOFF)).v CHECK_DEF=$(abspath $(METAL_HANDOFF)).def CHECK_SPEF=$(abspath $(METAL_HANDOFF)).spef \
  CHECK_SDC=$(abspath $(METAL_HANDOFF)).sdc CHECK_SPEF_DIR=$(abspath $(METAL_SIGNOFF_PARASITICS))

metal-checks: metal-all
	status=0; \
	  $(MAKE) --no-print-directory -C $(METAL_SRC) $(METAL_CHECK_VARS) checks || status=1; \
	  $(MAKE) --no-print-directory -C $(METAL_SRC) $(METAL_CHECK_VARS) power-report || status=1; \
	  python3 $(METAL_SRC)/scripts/run_extra_bench.py --config signoff/castine-metal.toml --var build=$(abspath $(BUILD)) \
	    --work $(abspath $(METAL_BUILD))/checks/extra_bench --sim='$(CHECK_SIM)' --sim-netlist='$(CHECK_SIM_NETLIST)' \
	    || status=1; \
	  exit $$status

# Release 1.5's checks, from the thrice-patched copy on release 1.5's layout and sign-off's extraction of its routed
# layout, which its ECO stage left unchanged. They are not part of make signoff.
R15_CHECK_VARS = BUILD=$(abspath $(R15_BUILD))/checks THREADS=$(THREADS) SYNTH_NETLIST=$(abspath $(R15_BUILD))/synth/castine_chip.v \
  CHECK_NETLIST=$(abspath $(R15_FINAL)).v CHECK_DEF=$(abspath $(R15_FINAL)).def CHECK_SPEF=$(abspath $(R15_FINAL)).spef \
  CHECK_SDC=$(abspath $(R15_FINAL)).sdc CHECK_SPEF_DIR=$(abspath $(R15_SIGNOFF_PARASITICS))

r15-checks: $(R15_BUILD)/final.done
	status=0; \
	  $(MAKE) --no-print-directory -C $(R15_SRC) $(R15_CHECK_VARS) checks || status=1; \
	  $(MAKE) --no-print-directory -C $(R15_SRC) $(R15_CHECK_VARS) power-report || status=1; \
	  python3 $(R15_SRC)/scripts/run_extra_bench.py --config signoff/castine-r15.toml --var build=$(abspath $(BUILD)) \
	    --work $(abspath $(R15_BUILD))/checks/extra_bench --sim='$(CHECK_SIM)' --sim-netlist='$(CHECK_SIM_NETLIST)' \
	    || status=1; \
	  exit $$status

# Release 1.6's checks, from the copy with release 1.6's patches on release 1.6's layout and sign-off's extraction of
# its routed layout, which its ECO stage left unchanged. They are not part of make signoff.
R16_CHECK_VARS = BUILD=$(abspath $(R16_BUILD))/checks THREADS=$(THREADS) SYNTH_NETLIST=$(abspath $(R16_BUILD))/synth/castine_chip.v \
  CHECK_NETLIST=$(abspath $(R16_FINAL)).v CHECK_DEF=$(abspath $(R16_FINAL)).def CHECK_SPEF=$(abspath $(R16_FINAL)).spef \
  CHECK_SDC=$(abspath $(R16_FINAL)).sdc CHECK_SPEF_DIR=$(abspath $(R16_SIGNOFF_PARASITICS))

r16-checks: $(R16_BUILD)/final.done
	status=0; \
	  $(MAKE) --no-print-directory -C $(R16_SRC) $(R16_CHECK_VARS) checks || status=1; \
	  $(MAKE) --no-print-directory -C $(R16_SRC) $(R16_CHECK_VARS) power-report || status=1; \
	  python3 $(R16_SRC)/scripts/run_extra_bench.py --config signoff/castine-r16.toml --var build=$(abspath $(BUILD)) \
	    --work $(abspath $(R16_BUILD))/checks/extra_bench --sim='$(CHECK_SIM)' --sim-netlist='$(CHECK_SIM_NETLIST)' \
	    || status=1; \
	  exit $$status

# Release 1.7's checks, from the copy with release 1.7's patches on release 1.7's layout and sign-off's extraction of
# its routed layout, which its ECO stage left unchanged. They are not part of make signoff.
R17_CHECK_VARS = BUILD=$(abspath $(R17_BUILD))/checks THREADS=$(THREADS) SYNTH_NETLIST=$(abspath $(R17_BUILD))/synth/castine_chip.v \
  CHECK_NETLIST=$(abspath $(R17_FINAL)).v CHECK_DEF=$(abspath $(R17_FINAL)).def CHECK_SPEF=$(abspath $(R17_FINAL)).spef \
  CHECK_SDC=$(abspath $(R17_FINAL)).sdc CHECK_SPEF_DIR=$(abspath $(R17_SIGNOFF_PARASITICS))

r17-checks: $(R17_BUILD)/final.done
	status=0; \
	  $(MAKE) --no-print-directory -C $(R17_SRC) $(R17_CHECK_VARS) checks || status=1; \
	  $(MAKE) --no-print-directory -C $(R17_SRC) $(R17_CHECK_VARS) power-report || status=1; \
	  python3 $(R17_SRC)/scripts/run_extra_bench.py --config signoff/castine-r17.toml --var build=$(abspath $(BUILD)) \
	    --work $(abspath $(R17_BUILD))/checks/extra_bench --sim='$(CHECK_SIM)' --sim-netlist='$(CHECK_SIM_NETLIST)' \
	    || status=1; \
	  exit $$status

# Release 1.8's checks, from release 1.7's copy on release 1.8's layout and sign-off's extraction of it, which
# release 1.9's layout rule makes, in release 1.8's build folder. The netlist of synthesis is release 1.7's. They are
# not part of make signoff.
R18_CHECK_VARS = BUILD=$(abspath $(R18_BUILD))/checks THREADS=$(THREADS) SYNTH_NETLIST=$(abspath $(R17_BUILD))/synth/castine_chip.v \
  CHECK_NETLIST=$(abspath $(R18_FINAL)).v CHECK_DEF=$(abspath $(R18_FINAL)).def CHECK_SPEF=$(abspath $(R18_FINAL)).spef \
  CHECK_SDC=$(abspath $(R18_FINAL)).sdc CHECK_SPEF_DIR=$(abspath $(R18_SIGNOFF_PARASITICS))

r18-checks: $(R19_BUILD)/final.done
	status=0; \
	  $(MAKE) --no-print-directory -C $(R17_SRC) $(R18_CHECK_VARS) checks || status=1; \
	  $(MAKE) --no-print-directory -C $(R17_SRC) $(R18_CHECK_VARS) power-report || status=1; \
	  python3 $(R17_SRC)/scripts/run_extra_bench.py --config signoff/castine-r18.toml --var build=$(abspath $(BUILD)) \
	    --work $(abspath $(R18_BUILD))/checks/extra_bench --sim='$(CHECK_SIM)' --sim-netlist='$(CHECK_SIM_NETLIST)' \
	    || status=1; \
	  $(MAKE) --no-print-directory check-delay-sim DELAY_SIM_NETLIST=$(abspath $(R18_FINAL)).v \
	    DELAY_SIM_PARASITICS=$(abspath $(R18_SIGNOFF_PARASITICS)) DELAY_SIM_WORK=$(abspath $(R18_BUILD))/checks/delay_sim \
	    || status=1; \
	  exit $$status

# Release 1.9's checks, from release 1.7's copy on the layout handed on and sign-off's extraction of it, in release
# 1.9's build folder. The netlist of synthesis is release 1.7's.
R19_CHECK_VARS = BUILD=$(abspath $(R19_BUILD))/checks THREADS=$(THREADS) SYNTH_NETLIST=$(abspath $(R17_BUILD))/synth/castine_chip.v \
  CHECK_NETLIST=$(abspath $(HANDOFF)).v CHECK_DEF=$(abspath $(HANDOFF)).def CHECK_SPEF=$(abspath $(HANDOFF)).spef \
  CHECK_SDC=$(abspath $(HANDOFF)).sdc CHECK_SPEF_DIR=$(abspath $(BUILD))/signoff/castine/parasitics

r19-checks: $(R19_BUILD)/final.done
	status=0; \
	  $(MAKE) --no-print-directory -C $(R17_SRC) $(R19_CHECK_VARS) checks || status=1; \
	  $(MAKE) --no-print-directory -C $(R17_SRC) $(R19_CHECK_VARS) power-report || status=1; \
	  python3 $(R17_SRC)/scripts/run_extra_bench.py --config $(RELEASE_CONFIG) --var build=$(abspath $(BUILD)) \
	    --work $(abspath $(R19_BUILD))/checks/extra_bench --sim='$(CHECK_SIM)' --sim-netlist='$(CHECK_SIM_NETLIST)' \
	    || status=1; \
	  $(MAKE) --no-print-directory check-delay-sim || status=1; \
	  exit $$status

# The final netlist of the layout handed on against the copy's RTL, as the placed netlist is proved, since release
# 1.9's ECO stage changed cells after placement.
r19-equiv: $(R19_BUILD)/final.done
	$(R17_MAKE) equiv-place EQUIV_PLACED_DB=$(abspath $(HANDOFF)).odb EQUIV_DIR=$(abspath $(R19_BUILD))/equiv \
	  EQUIV_REF=$(abspath $(R17_BUILD))/equiv/ref/ref.v

# TOPMETAL2 WIDE-LINE SPACE
# The kit's recommended rule TM2.bR on the GDS handed on, which sign-off's DRC of this die does not show. Any other
# GDS can be given, such as release 1.7's (WIDE_SPACING_GDS=build/release-1.7/flow/6_final.gds).
WIDE_SPACING_GDS ?= $(HANDOFF).gds

.PHONY: check-wide-spacing
check-wide-spacing:
	python3 scripts/check_wide_spacing.py --gds $(WIDE_SPACING_GDS)

# FRAME-STORE PIN RESETS
# The paths from core_rst_n and vin_rst_n to fs_drop and fs_repeat at the slow corner with the constraints' derates,
# on the netlist handed on and sign-off's extraction of it, against the interface specification's 9 ns. Another
# layout can be given, such as release 1.8's (FS_RESET_NETLIST=build/release-1.8/flow/6_final.v
# FS_RESET_SPEF=build/signoff/r18-routed/parasitics/slow_1p08V_125C.spef FS_RESET_OUT=build/release-1.8/checks/fs_reset).
FS_RESET_NETLIST ?= $(HANDOFF).v
FS_RESET_SPEF ?= $(BUILD)/signoff/castine/parasitics/slow_1p08V_125C.spef
FS_RESET_OUT ?= $(R19_BUILD)/checks/fs_reset

.PHONY: check-fs-reset
check-fs-reset:
	NETLIST=$(abspath $(FS_RESET_NETLIST)) SPEF=$(abspath $(FS_RESET_SPEF)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  OUT_DIR=$(abspath $(FS_RESET_OUT)) sta -no_init -no_splash -exit scripts/check_fs_reset_timing.tcl

# The reset offset sweeps of release 1.7's bench on the netlist handed on, with the delays of sign-off's
# parasitics at the slow and fast corners.
DELAY_SIM_NETLIST ?= $(abspath $(HANDOFF)).v
DELAY_SIM_PARASITICS ?= $(abspath $(BUILD))/signoff/castine/parasitics
DELAY_SIM_WORK ?= $(abspath $(R19_BUILD))/checks/delay_sim

.PHONY: check-delay-sim
check-delay-sim: r17-rtl
	python3 scripts/run_delay_sim.py --netlist $(DELAY_SIM_NETLIST) \
	  --corner slow_1p08V_125C=$(DELAY_SIM_PARASITICS)/slow_1p08V_125C.spef \
	  --corner fast_1p32V_m40C=$(DELAY_SIM_PARASITICS)/fast_1p32V_m40C.spef \
	  --runs reset_vin reset_ring --src $(abspath $(R17_SRC)) --platform-dir $(PLATFORM_DIR) \
	  --threads $(THREADS) --plusarg=+period_ns=7.407 --sim='$(CHECK_SIM)' --sim-sdf='$(CHECK_SIM_SDF)' \
	  --work $(DELAY_SIM_WORK)
