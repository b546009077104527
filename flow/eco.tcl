source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_common.tcl]
load_eco_design

set eco_dir $::env(ECO_DIR)
set block [ord::get_db_block]

report_eco_timing before

# EDITS
set instances [eco_instances]

remove_fillers
global_route -start_incremental

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_placing_again -skip_remap

set changed [legalize_changed $instances]

# ROUTING
# Every net on a changed cell is routed again.
route_touched $eco_dir [set touched [eco_cell_nets $changed]]

write_eco_outputs $eco_dir $touched
