# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The VDD and VSS rings are 10 um wide and run side by side around the core, so the kit's recommended rule TM2.bR
# asks 5 um between them on TopMetal2. CORE_RING_SPACING gives the space on both layers (flow/config.mk).
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings $::env(CORE_RING_SPACING) \
  -core_offsets 5.0 -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The SRAM supply pins run upright on Metal4, so Metal5 stripes across each SRAM pick them up and meet the
# TopMetal1 straps above. Metal5 is used nowhere else, which leaves it to the signals at the channel mouths.
# The 1 um offset keeps every stripe edge off the ends of the VDD! and VDDARRAY! pins, in both orientations.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 10.0 -offset 1.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
