# SETUP
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again -skip_remap \
  -skip_pin_swap -skip_gate_cloning

# HOLD
# Only the ends that miss the margin are padded. Left to keep slack in hand at the others, laypnr put 638
# buffers on untouched paths of the release 1.2 layout for the one scan input that the patch had broken.
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again
