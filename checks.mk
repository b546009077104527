include tools/check_sim.mk

CHECKS_DIR = $(BUILD)/checks
# The checks read the layout handed on, which make signoff replaces by the ECO's.
CHECK_NETLIST ?= $(BUILD)/flow/6_final.v
CHECK_DEF ?= $(BUILD)/flow/6_final.def
CHECK_SPEF ?= $(BUILD)/flow/6_final.spef
CHECK_SDC ?= $(BUILD)/flow/6_final.sdc
# Sign-off's own extraction of the layout handed on, one SPEF per corner
CHECK_SPEF_DIR ?= $(BUILD)/signoff/castine/parasitics
CHECK_SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
CHECK_LIBS_TYP = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                 $(foreach sram,$(CHECK_SRAMS),$(PLATFORM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
CHECK_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
CHECK_SIM_ARGS = --sim='$(CHECK_SIM)' --sim-netlist='$(CHECK_SIM_NETLIST)'

CHECK_TARGETS = check-clock-gates check-power check-sram-enables check-reset-x check-scan check-latency check-clock-tree \
  check-reset-timing

.PHONY: checks $(CHECK_TARGETS)

# Every check runs, and the target fails if any of them failed.
checks:
	@$(MAKE) --no-print-directory -k $(CHECK_TARGETS)

check-clock-gates:
	python3 scripts/check_clock_gates.py --netlist $(CHECK_NETLIST) --liberty $(CHECK_LIBS_TYP)

# WORKLOAD ACTIVITY
# The bench runs on the final netlist twice for each workload, once for its picture window and once for the
# activity over that window. One run at a time, so the power and SRAM checks share them.
$(CHECKS_DIR)/power/activity.done: $(CHECK_NETLIST) $(CHECK_BENCH) scripts/check_power_ratios.py tools/check_sim.mk
	mkdir -p $(dir $@)
	python3 scripts/check_power_ratios.py --netlist $(CHECK_NETLIST) --spef $(CHECK_SPEF) --sdc $(CHECK_SDC) \
	  --platform-dir $(PLATFORM_DIR) --work $(dir $@) $(CHECK_SIM_ARGS) --sim-activity='$(CHECK_SIM_ACTIVITY)' \
	  --activity-only
	touch $@

check-power: $(CHECKS_DIR)/power/activity.done
	python3 scripts/check_power_ratios.py --netlist $(CHECK_NETLIST) --spef $(CHECK_SPEF) --sdc $(CHECK_SDC) \
	  --platform-dir $(PLATFORM_DIR) --work $(CHECKS_DIR)/power $(CHECK_SIM_ARGS) \
	  --sim-activity='$(CHECK_SIM_ACTIVITY)' --reuse-activity --threads $(THREADS)

check-sram-enables: $(CHECKS_DIR)/power/activity.done
	python3 scripts/check_sram_enables.py --netlist $(CHECK_NETLIST) \
	  --activity $(foreach run,workload sd idle,$(run)=$(CHECKS_DIR)/power/$(run).saif)

# SIMULATIONS
check-reset-x:
	python3 scripts/check_reset_x.py --netlist $(SYNTH_NETLIST) --netlist $(CHECK_NETLIST) --work $(CHECKS_DIR)/reset \
	  $(CHECK_SIM_ARGS)

check-scan:
	python3 scripts/check_scan_shift.py --netlist $(CHECK_NETLIST) --liberty $(CHECK_LIBS_TYP) \
	  --work $(CHECKS_DIR)/scan $(CHECK_SIM_ARGS)

check-latency:
	python3 scripts/check_output_latency.py --work $(CHECKS_DIR)/latency $(CHECK_SIM_ARGS)

# CLOCK TREES
check-clock-tree:
	python3 scripts/check_clock_tree.py --def $(CHECK_DEF) --spef $(CHECK_SPEF) --sdc $(CHECK_SDC) \
	  --platform-dir $(PLATFORM_DIR) --work $(CHECKS_DIR)/clock_tree --threads $(THREADS)

# MEMORY BIST AND SCAN CAPTURE
CHECK_TARGETS += check-bist check-scan-capture

.PHONY: check-bist check-scan-capture

check-bist:
	python3 scripts/check_bist.py --netlist $(CHECK_NETLIST) --work $(CHECKS_DIR)/bist $(CHECK_SIM_ARGS)

check-scan-capture:
	python3 scripts/check_scan_capture.py --netlist $(CHECK_NETLIST) --liberty $(CHECK_LIBS_TYP) \
	  --work $(CHECKS_DIR)/scan $(CHECK_SIM_ARGS)

# POWER BREAKDOWN
# Each workload's standard-cell power by clock-tree level, clock gating and unit, from the activity of the
# power check. A report for the power plan, so it is not part of checks.
.PHONY: power-breakdown

power-breakdown: $(CHECKS_DIR)/power/activity.done
	python3 scripts/power_breakdown.py --netlist $(CHECK_NETLIST) --spef $(CHECK_SPEF) --sdc $(CHECK_SDC) \
	  --platform-dir $(PLATFORM_DIR) --activity-dir $(CHECKS_DIR)/power --work $(CHECKS_DIR)/power_breakdown \
	  --threads $(THREADS)

# WORKLOAD POWER AND IR DROP
# Power by group and static IR drop of the three workloads on the final layout, and of full load at 1.25 times
# its power, from the activity of the power check. A report for the hand-off, so it is not part of checks.
# OpenROAD runs it, since the layout program's own power engine gave 43 % less sequential power than sign-off.
.PHONY: power-report

power-report: $(CHECKS_DIR)/power/activity.done
	python3 scripts/report_workloads.py --def $(CHECK_DEF) --spef $(CHECK_SPEF) --sdc $(CHECK_SDC) \
	  --activity $(CHECKS_DIR)/power --platform-dir $(PLATFORM_DIR) --work $(CHECKS_DIR)/handoff \
	  --run $(notdir $(abspath $(BUILD))) --threads $(THREADS)

# CROSSED-RESET TIMING
# The paths from the crossed-reset flops through clear pins and the cleared flops' clear-to-output arcs, in every
# mode at the slow and fast corners, each in a session of its own.
check-reset-timing:
	mkdir -p $(CHECKS_DIR)/reset_timing
	NETLIST=$(CHECK_NETLIST) SPEF_DIR=$(CHECK_SPEF_DIR) PLATFORM_DIR=$(PLATFORM_DIR) OUT_DIR=$(CHECKS_DIR)/reset_timing \
	THREADS=$(THREADS) sta -no_init -no_splash -exit scripts/check_reset_timing.tcl
