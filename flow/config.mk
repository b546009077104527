PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)

# The make include in tools/ names the programs; the place-and-route one runs every stage.
include $(PROJECT_DIR)/tools/tools.mk
export OPENROAD_EXE

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = castine_chip
export DESIGN_NICKNAME = castine

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(abspath $(SYNTH_NETLIST))
export SDC_FILE = $(PROJECT_DIR)/constraints/castine_flow.sdc

# LIBRARIES
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/gds/$(sram).gds)
export DONT_USE_CELLS += sg13g2_IOPad*

# FLOORPLAN
# floorplan.py writes the die and core outline, which the floorplan step sources before it starts.
export PRE_FLOORPLAN_TCL = $(abspath $(OUTLINE))
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pads.tcl
export DONT_BUFFER_PORTS = 1
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
# The pin channels hold the SRAMs' capture and launch registers, so the halo only clears the pins.
export MACRO_PLACE_HALO = 2 2
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/keepout.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
# The space between the VDD and VSS core rings, in um. From release 1.8 on it is 5.0, as the kit's recommended rule
# TM2.bR asks of 10 um lines on TopMetal2. The layouts of releases 1.2 to 1.7 were drawn with 3.0, which breaks that
# rule along the south and north sides of the core, and their targets keep it.
export CORE_RING_SPACING ?= 3.0
export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks.tcl

# PARASITICS
# Each stage that times or repairs first gives the slow and fast corners sign-off's capacitance scale.
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/corner_rc.tcl
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/corner_rc.tcl
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/corner_rc.tcl

# CROSSED RESETS
# From release 1.7 on, every stage that places or repairs for timing also times the crossed-reset paths through
# clear pins (flow/crossed_resets.tcl). The layouts of releases 1.2 to 1.6 were built without them, and their
# targets leave it off.
export CROSSED_RESET_TIMING ?= 0

# FRAME-STORE PIN RESETS
# From release 1.9 on, the stages that repair for timing also bound the paths from core_rst_n and vin_rst_n to
# fs_drop and fs_repeat to the interface specification's 9 ns (flow/fs_reset_paths.tcl), which needs the crossed-reset
# hook. The layouts of releases 1.2 to 1.8 were built without it. Release 1.9's ECO stage (flow/fs_reset_eco.tcl)
# draws the path's repeater chains with this buffer every segment of this length (um), and sizes the gate of both
# resets to this cell.
export FS_RESET_TIMING ?= 0
export FS_RESET_BUFFER ?= sg13g2_buf_16
export FS_RESET_SEGMENT ?= 650
export FS_RESET_GATE ?= sg13g2_and2_2

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place.tcl

# CLOCK TREE
# Liberty limits every net to a fanout of 8, clock nets included. No buffer distance is given: with one of
# 160 um the tree builder strung 39 levels on core_clk (4.1 ns of latency at the slow corner, against 2.7)
# and 31 on vin_clk, where it builds 15 and 8 levels by itself.
export CTS_CLUSTER_SIZE = 8
# Timing is repaired in the hook, once the constraints are read again on the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_repair.tcl
export CASTINE_SDC = $(PROJECT_DIR)/constraints/castine_flow.sdc
# The SRAMs' address and data hold at the fast corner needs this margin on top of the constraints' own. With 0.1
# the BIST address pins of coef_c missed by 16 ps in sign-off's extraction. With 0.15 and the corner capacitance
# the worst SRAM pin kept 84 ps there, about 65 ps less than the flow's estimate after the tree.
export HOLD_SLACK_MARGIN = 0.15
# Repair sizes cells down for area wherever a path has slack to give, so without a margin paths end at zero slack
# in the flow's estimate, and routed wires then take some of it back.
export SETUP_SLACK_MARGIN = 0.1

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/congestion.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# Plain fill only, since the kit's decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
