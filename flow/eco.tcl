source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_common.tcl]
load_eco_design

set eco_dir $::env(ECO_DIR)
set block [ord::get_db_block]

report_eco_timing before

# EDITS
# Only the cells and nets of the repair may change, so every cell that is there now and keeps its master is
# locked while the new and resized cells are legalized.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_placing_again -skip_remap

set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
puts "ECO cells changed or added: [llength $changed]"
foreach inst $changed {
  puts "  [$inst getName] [[$inst getMaster] getName]"
}

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# The wires of every net on a changed cell are removed, so that the incremental global route gives them new
# guides and the detailed router draws them again from the moved pins.
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "ECO nets rerouted: [dict size $touched]"

global_route -end_incremental
detailed_route -output_drc $eco_dir/eco_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $eco_dir/eco_antenna.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_eco_outputs $eco_dir $touched
