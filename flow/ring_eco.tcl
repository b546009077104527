# RING ECO
# The power grid of a final layout drawn again, with the core rings CORE_RING_SPACING apart, and every signal net that
# the new grid's shapes reach routed again. No cell moves or changes. The grid's definitions are flow/pdn.tcl's, so
# the new grid is the one that the floorplan step would draw with that space.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_common.tcl]
load_eco_design

set eco_dir $::env(ECO_DIR)
set block [ord::get_db_block]

report_eco_timing before

set instances {}
foreach inst [$block getInsts] {
  dict set instances [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}

# SUPPLY PINS
# Removing the grid also removes the core supply nets' ports with all their pins. The grid drawn again brings its own
# pins on the grid's shapes, and the pins on the supply pads' bond pads, outside the core rings, which sign-off's IR
# analysis feeds, are put back as they were, with the port's type and direction.
proc supply_pins { block } {
  set pins {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] ni {POWER GROUND} } {
      continue
    }
    set ports {}
    foreach bpin [$bterm getBPins] {
      set boxes {}
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      lappend ports [list [$bpin getPlacementStatus] $boxes]
    }
    dict set pins [$bterm getName] [list [[$bterm getNet] getName] [$bterm getSigType] [$bterm isSpecial] \
                                      [$bterm getIoType] $ports]
  }
  return $pins
}

# The outline of a net's core rings.
proc ring_outline { net } {
  set outline {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox getWireShapeType] ne "RING" || [$sbox isVia] } {
        continue
      }
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if { $outline eq {} } {
        set outline $box
      } else {
        lassign $outline x1 y1 x2 y2
        set outline [list [expr {min($x1, [lindex $box 0])}] [expr {min($y1, [lindex $box 1])}] \
                       [expr {max($x2, [lindex $box 2])}] [expr {max($y2, [lindex $box 3])}]]
      }
    }
  }
  return $outline
}

proc restore_pad_pins { block pins } {
  set tech [[ord::get_db] getTech]
  set now [supply_pins $block]
  dict for {name pin} $pins {
    lassign $pin net_name sig_type special io_type ports
    if { [dict exists $now $name] && [dict get $now $name] eq $pin } {
      continue
    }
    set net [$block findNet $net_name]
    set outline [ring_outline $net]
    if { $outline eq {} } {
      error "ECO net $net_name has no core ring"
    }
    lassign $outline rx1 ry1 rx2 ry2
    set bterm [$block findBTerm $name]
    if { $bterm eq "NULL" } {
      set bterm [odb::dbBTerm_create $net $name]
    }
    $bterm setSigType $sig_type
    if { $special } {
      $bterm setSpecial
    }
    $bterm setIoType $io_type
    set grid 0
    foreach bpin [$bterm getBPins] {
      incr grid [llength [$bpin getBoxes]]
    }
    set pads 0
    foreach port $ports {
      lassign $port status boxes
      set outside {}
      foreach box $boxes {
        lassign $box layer x1 y1 x2 y2
        if { $x2 < $rx1 || $x1 > $rx2 || $y2 < $ry1 || $y1 > $ry2 } {
          lappend outside $box
        }
      }
      if { $outside eq {} } {
        continue
      }
      set bpin [odb::dbBPin_create $bterm]
      foreach box $outside {
        lassign $box layer x1 y1 x2 y2
        odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
        incr pads
      }
      $bpin setPlacementStatus $status
    }
    puts "ECO supply port $name: pin shapes on the new grid $grid, put back outside the core rings $pads"
    if { $pads == 0 } {
      error "ECO supply port $name has no pad pin"
    }
  }
}

set pins [supply_pins $block]

# GRID
puts "ECO core ring space $::env(CORE_RING_SPACING) um"
source [file join [file dirname [info script]] pdn.tcl]
pdngen -ripup
pdngen
restore_pad_pins $block $pins

# VIOLATIONS
# The router's checker lists what the new grid's shapes break. Each violation must name a signal net, whose wires
# are then removed and drawn again, so that a violation between the supplies alone stops the stage.
proc route_violations { report } {
  detailed_route -check_only -output_drc $report \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
  set handle [open $report]
  set text [read $handle]
  close $handle
  set violations {}
  foreach {- sources} [regexp -all -inline {srcs:([^\n]*)} $text] {
    lappend violations $sources
  }
  return $violations
}

set violations [route_violations $eco_dir/ring_drc_before.rpt]
puts "ECO violations of the new grid: [llength $violations]"
set touched {}
foreach sources $violations {
  set signal 0
  foreach source $sources {
    if {![regexp {^net:(.+)$} $source -> name]} {
      continue
    }
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      error "ECO violation names a net that is not in the design: $sources"
    }
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    dict set touched $name $net
    set signal 1
  }
  if { !$signal } {
    error "ECO violation between supply shapes alone: $sources"
  }
}
puts "ECO nets rerouted: [dict size $touched]"
dict for {name net} $touched {
  puts "  $name"
}

# ROUTING
global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $eco_dir/ring_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set left [route_violations $eco_dir/ring_drc_after.rpt]
puts "ECO violations after routing: [llength $left]"
if { [llength $left] > 0 } {
  error "ECO routing left [llength $left] violations: $eco_dir/ring_drc_after.rpt"
}
check_antennas -report_file $eco_dir/eco_antenna.rpt

# Every instance keeps its master, place and orientation.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $instances $name] ||
       [dict get $instances $name] ne "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]" } {
    incr moved
  }
}
puts "ECO cells changed or added: $moved"
if { $moved > 0 || [llength [$block getInsts]] != [dict size $instances] } {
  error "ECO changed cells: $moved moved or changed, [llength [$block getInsts]] instances against [dict size $instances]"
}

write_eco_outputs $eco_dir $touched
