# ECO STAGES
# What the ECO stages share (flow/eco.tcl, flow/ring_eco.tcl, flow/fs_reset_eco.tcl): the final layout with sign-off's parasitics of it, the
# timing report, and the outputs of the changed database with its extraction, judged again on sign-off's parasitics
# with this extraction for the rerouted nets.
set ::eco_flow_dir [file dirname [file normalize [info script]]]

# The final layout and its constraints. Timing is judged on the sign-off extraction of the routed layout, which reads
# slower than the flow's own, with the crossed-reset paths timed where CROSSED_RESET_TIMING is set and the reset
# paths to the frame-store pins where FS_RESET_TIMING is.
proc load_eco_design {} {
  load_design 6_final.odb 6_final.sdc
  set_propagated_clock [all_clocks]
  read_spef -corner slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
  read_spef -corner fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
  if {[info exists ::env(CROSSED_RESET_TIMING)] && $::env(CROSSED_RESET_TIMING)} {
    source [file join $::eco_flow_dir crossed_resets.tcl]
  }
  if {[info exists ::env(FS_RESET_TIMING)] && $::env(FS_RESET_TIMING)} {
    source [file join $::eco_flow_dir fs_reset_paths.tcl]
  }
}

proc report_eco_timing { label } {
  puts "ECO timing $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 3
}

# The master, place and orientation of every instance, by name, before the edits.
proc eco_instances {} {
  set instances {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set instances [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return $instances
}

# Only the cells and nets of the edits may change, so every cell that was there before them and keeps its master
# is locked while the new and resized cells are legalized, and the stage stops if one of them has moved. Returns
# the changed and added cells.
proc legalize_changed { instances } {
  set changed {}
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [dict exists $instances $name] && [lindex [dict get $instances $name] 0] eq [[$inst getMaster] getName] } {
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

  set moved {}
  foreach inst $locked {
    if { "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]" ne [dict get $instances [$inst getName]] } {
      lappend moved [$inst getName]
    }
  }
  if { [llength $moved] } {
    error "ECO moved [llength $moved] cells that it did not change: [lrange $moved 0 9]"
  }
  return $changed
}

# The signal nets on the given cells, as a dict from each net's name to the net.
proc eco_cell_nets { cells } {
  set nets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# The wires of every touched net are removed, so that the incremental global route gives them new guides and the
# detailed router draws them again from the moved pins; the fillers then go back.
proc route_touched { eco_dir touched } {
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
}

# touched is a dict from the name of each rerouted net to its net.
proc write_eco_outputs { eco_dir touched } {
  set block [ord::get_db_block]
  # OUTPUTS
  write_db $eco_dir/6_final.odb
  write_sdc -no_timestamp $eco_dir/6_final.sdc
  # The keep-out's routing blockages stay in the DEF, unlike the flow's finish step, so that the next revision finds
  # them there. The GDS stream does not draw them.
  write_def $eco_dir/6_final.def
  write_verilog $eco_dir/6_final.v -remove_cells [find_physical_only_masters]

  # EXTRACTION
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $eco_dir/6_final.spef

  # Sign-off keeps no parasitics on the port nets, which join each pad to its bond pad, so every port is driven or
  # loaded as the constraints give. This extraction puts the bond pad's 1.6 pF on them, which slowed the vin_clk tree
  # by 1.8 ns and made fs_drop and fs_repeat miss by 1.1 ns. Every other net is therefore timed on this extraction
  # and the port nets are left bare, as in sign-off.
  set inner {}
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0 } {
      continue
    }
    lappend inner [get_nets [$net getName]]
  }
  write_spef -nets $inner $eco_dir/eco_inner.spef
  read_spef $eco_dir/eco_inner.spef
  report_eco_timing after

  # This extraction keeps nominal capacitance at both corners, where sign-off scales it (1.12 at the slow one), and
  # it read setup up to 50 ps better than sign-off's. The repair is therefore judged once more on sign-off's
  # parasitics, with this extraction for the rerouted nets alone.
  set rerouted {}
  dict for {name net} $touched {
    set net [$block findNet $name]
    if { $net ne "NULL" && [llength [$net getBTerms]] == 0 } {
      lappend rerouted [get_nets $name]
    }
  }
  read_spef -corner slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
  read_spef -corner fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
  # An empty list makes write_spef write every net.
  if { [llength $rerouted] > 0 } {
    write_spef -nets $rerouted $eco_dir/eco_nets.spef
    read_spef $eco_dir/eco_nets.spef
  }
  report_eco_timing "after, sign-off parasitics and rerouted nets"
}
