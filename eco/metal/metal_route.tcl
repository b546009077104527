source $::env(SCRIPTS_DIR)/util.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(METAL_DIR)/metal_patched.def

set metal_dir $::env(METAL_DIR)
set block [ord::get_db_block]
set changed {}
foreach name [split [string trim [read [open $metal_dir/changed_nets.txt]]] "\n"] {
  dict set changed $name 1
}

# FREED NETS
# A spare's output was unconnected in release 1.3, so other nets may pass over or beside it on Metal1 and
# Metal2 and leave it no access point. A net with a wire or via within 0.1 um of a pin that had no net
# in release 1.3 is rerouted with the changed nets. Such a net keeps its wiring above the top routing layer,
# and lands on it as a changed net does (below).
set dbu [$block getDbUnitsPerMicron]
set margin [expr { $dbu / 10 }]
set bucket [expr { 20 * $dbu }]
set pin_boxes {}
foreach entry [split [string trim [read [open $metal_dir/opened_pins.txt]]] "\n"] {
  lassign $entry name pin_name
  if { $name eq "" } continue
  set box [[[$block findInst $name] findITerm $pin_name] getBBox]
  set pin [list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
    [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
  for { set x [expr { [lindex $pin 0] / $bucket }] } { $x <= [lindex $pin 2] / $bucket } { incr x } {
    for { set y [expr { [lindex $pin 1] / $bucket }] } { $y <= [lindex $pin 3] / $bucket } { incr y } {
      dict lappend pin_boxes $x,$y $pin
    }
  }
}

proc near_pins { pin_boxes bucket x0 y0 x1 y1 } {
  set found {}
  for { set x [expr { $x0 / $bucket }] } { $x <= $x1 / $bucket } { incr x } {
    for { set y [expr { $y0 / $bucket }] } { $y <= $y1 / $bucket } { incr y } {
      if { ![dict exists $pin_boxes $x,$y] } continue
      foreach pin [dict get $pin_boxes $x,$y] {
        lassign $pin px0 py0 px1 py1
        if { $x0 < $px1 && $x1 > $px0 && $y0 < $py1 && $y1 > $py0 } { lappend found $pin }
      }
    }
  }
  return $found
}

set top_level [[[ord::get_db_tech] findLayer $::env(METAL_TOP_LAYER)] getRoutingLevel]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set freed {}
set freed_landings {}
foreach net [$block getNets] {
  if { [dict exists $changed [$net getName]] || [$net isSpecial] } continue
  set wire [$net getWire]
  if { $wire eq "NULL" } continue
  set bbox [$wire getBBox]
  if { ![llength [near_pins $pin_boxes $bucket [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]] } continue
  set blocking 0
  set vias {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $shape] } {
      set box [$shape cget -shape]
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via eq "NULL" } { set via [$box getVia] }
        set layer [[$via getBottomLayer] getName]
        if { [[$via getBottomLayer] getRoutingLevel] == $top_level } {
          lappend vias [list [$via getName] {*}[$box getViaXY]]
        }
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if { $layer in {Metal1 Metal2} &&
           [llength [near_pins $pin_boxes $bucket [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] } {
        set blocking 1
      }
    }
  }
  if { $blocking } {
    lappend freed [$net getName]
    foreach via $vias { lappend freed_landings [list [$net getName] {*}$via] }
  }
}
foreach name $freed {
  dict set changed $name 1
  odb::dbWire_destroy [[$block findNet $name] getWire]
}
set listing [open $metal_dir/rerouted_nets.txt w]
foreach name [lsort [dict keys $changed]] { puts $listing $name }
close $listing
puts "METAL route: [llength $freed] nets freed from changed pins: [join $freed]"

# LANDINGS
# A changed net keeps its wiring on Metal5 and above as in release 1.3. Each via from the top routing layer up
# becomes a pin of the net for this session, so that the new wiring lands on it. The pins are dropped when the
# wiring is spliced into the patched DEF.
proc land { net via_name x y } {
  set via [[ord::get_db_tech] findVia $via_name]
  if { $via eq "NULL" } { error "metal: no technology via $via_name to land [$net getName] on" }
  foreach box [$via getBoxes] {
    if { [[$box getTechLayer] getName] ne $::env(METAL_TOP_LAYER) } continue
    set bterm [odb::dbBTerm_create $net metal_landing_[incr ::landings]]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$box getTechLayer] [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
      [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]
    $bpin setPlacementStatus FIRM
  }
}

set landings 0
foreach line [split [string trim [read [open $metal_dir/metal_landings.txt]]] "\n"] {
  if { $line eq "" } continue
  lassign [split $line " "] name via_name x y
  land [$block findNet $name] $via_name $x $y
}
foreach entry $freed_landings {
  lassign $entry name via_name x y
  land [$block findNet $name] $via_name $x $y
}
puts "METAL route: $landings landings on upper wiring"

# HELD NETS
# Every net that the edits leave alone becomes a special net with its wiring as special shapes, so that the
# router takes it as an obstacle and never rips it up. The same done on the database crashed the router, so
# this session reads the patched DEF and only its changed nets are taken back. The wire iterator skips the
# RECT patches of a route, so they come from a list read off the DEF.
set patches {}
# Names keep their escaped brackets, so the lines are split on spaces and not read as Tcl lists.
foreach line [split [string trim [read [open $metal_dir/metal_patches.txt]]] "\n"] {
  set fields [split $line " "]
  dict lappend patches [lindex $fields 0] [lrange $fields 1 end]
}
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if { [dict exists $changed [$net getName]] || [$net isSpecial] } continue
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while { [$paths getNextPath $path] } {
      while { [$paths getNextShape $shape] } {
        set box [$shape cget -shape]
        if { [$box isVia] } {
          set via [$box getTechVia]
          if { $via eq "NULL" } { set via [$box getVia] }
          odb::dbSBox_create $swire $via {*}[$box getViaXY] NONE
        } else {
          odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr held_shapes
      }
    }
    if { [dict exists $patches [$net getName]] } {
      foreach patch [dict get $patches [$net getName]] {
        lassign $patch layer x0 y0 x1 y1
        odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1 NONE
        incr held_shapes
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "METAL route: $held nets held with $held_shapes shapes, [dict size $changed] nets to route"

# ROUTING
# The changed nets are routed below Metal5, so that Metal5 and the top metals keep release 1.3's masks.
set_routing_layers -signal Metal2-$::env(METAL_TOP_LAYER)
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.05
global_route -guide_file $metal_dir/metal_route.guide -allow_congestion -verbose
detailed_route -output_drc $metal_dir/metal_route_drc.rpt -bottom_routing_layer Metal2 \
  -top_routing_layer $::env(METAL_TOP_LAYER) -verbose 1
# The held nets go back to plain nets without wires before the DEF is written, since only the routed nets are
# taken from it and a special wire of odd width cannot be written.
foreach net [$block getNets] {
  if { [dict exists $changed [$net getName]] || ![$net isSpecial] || [$net getSigType] in {POWER GROUND} } continue
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  $net clearSpecial
}
write_def $metal_dir/metal_routed.def
