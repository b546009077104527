source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. flow scan_clocks.tcl]

set eco_dir $::env(ECO_DIR)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
# Timing is judged on the sign-off extraction of the frozen layout, with our own extraction for the nets that
# the patch reroutes.
read_spef -corner slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef

proc report_eco_timing { label } {
  puts "ECO timing $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -group_path_count 1 -digits 3
}

report_eco_timing before
# STA gives slack in seconds.
set setup_before [expr { [sta::worst_slack_cmd max] * 1e9 }]
set hold_before [expr { [sta::worst_slack_cmd min] * 1e9 }]
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]
set fanout_before [sta::max_fanout_violation_count]

# START CELLS
# Fill is taken out and put back by the flow's own commands, so the start cells are those that remain.
remove_fillers
set start {}
set start_masters {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [$inst getLocation]
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# EDITS
namespace eval eco {
  variable added {}
  variable removed {}
  variable registers {}
  variable clocks {}
  variable near {}
  variable touched {}
}

proc eco::inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } { error "eco: no cell $name" }
  return $inst
}

proc eco::net { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net eq "NULL" } { error "eco: no net $name" }
  return $net
}

proc eco::add_cell { name master } {
  variable added
  set cell [[ord::get_db] findMaster $master]
  if { $cell eq "NULL" } { error "eco: no master $master" }
  if { [[ord::get_db_block] findInst $name] ne "NULL" } { error "eco: cell $name exists" }
  odb::dbInst_create [ord::get_db_block] $cell $name
  lappend added $name
}

proc eco::add_net { name } {
  if { [[ord::get_db_block] findNet $name] ne "NULL" } { error "eco: net $name exists" }
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco::connect { name pin net } {
  variable touched
  set iterm [[eco::inst $name] findITerm $pin]
  if { $iterm eq "NULL" } { error "eco: $name has no pin $pin" }
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect [eco::net $net]
  dict set touched $net 1
}

# The net is connected now, and the buffered copy of it whose driver lies nearest is chosen once the cells are
# placed.
proc eco::connect_near { name pin net } {
  variable near
  eco::connect $name $pin $net
  lappend near [list $name $pin $net]
}

proc eco::clock { name net } {
  variable clocks
  lappend clocks [list $name $net]
}

proc eco::register { name } {
  variable registers
  lappend registers $name
}

proc eco::remove_cell { name } {
  variable removed
  variable touched
  set inst [eco::inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set touched [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
  lappend removed $name
}

proc eco::location { inst } {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# The driver of an input and the loads of an output, where they are placed.
proc eco::neighbours { inst } {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if { $neighbour eq $inst || !([$iterm isOutputSignal] || [$other isOutputSignal]) } continue
      if { [$neighbour isPlaced] } { lappend points [eco::location $neighbour] }
    }
  }
  return $points
}

proc eco::driver_distance { net inst } {
  lassign [eco::location $inst] x y
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lassign [eco::location [$iterm getInst]] dx dy
      return [expr { abs($dx - $x) + abs($dy - $y) }]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found dx dy
    if { $found } { return [expr { abs($dx - $x) + abs($dy - $y) }] }
  }
  return 1e12
}

proc eco::nearest { nets inst } {
  set best ""
  foreach net $nets {
    set distance [eco::driver_distance $net $inst]
    if { $best eq "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# A net and its copies through buffers, delay cells and inverters, as {net inverted depth} triples. The clock
# trees are built of buffers and inverters, and the reset trees also hold delay cells of the hold repair.
proc eco::tree { net } {
  set found {}
  set nets [list $net 0]
  for { set depth 0 } { [llength $nets] } { incr depth } {
    set next {}
    foreach {net inverted} $nets {
      lappend found $net $inverted $depth
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] } {
          set out [[$inst findITerm X] getNet]
          if { $out ne "NULL" } { lappend next $out $inverted }
        } elseif { [string match sg13g2_inv_* $master] } {
          set out [[$inst findITerm Y] getNet]
          if { $out ne "NULL" } { lappend next $out [expr { !$inverted }] }
        }
      }
    }
    set nets $next
  }
  return $found
}

proc eco::fanout { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } { incr count }
  }
  return $count
}

proc eco::driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return NULL
}

source $::env(ECO_EDITS)

# Nets that lost every pin with the removed cells go too, except the clock nets that pins are moved onto below.
set clock_targets {}
foreach entry $eco::clocks {
  dict set clock_targets [lindex $entry 1] 1
}
foreach name [dict keys $eco::touched] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    dict unset eco::touched $name
  } elseif { [dict exists $clock_targets $name] } {
    continue
  } elseif { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
    dict unset eco::touched $name
  }
}
foreach name [dict keys $clock_targets] {
  set driver [eco::driver [eco::net $name]]
  if { $driver eq "NULL" && [llength [[eco::net $name] getBTerms]] == 0 } {
    error "eco: clock net $name lost its driver with the removed cells"
  }
}
puts "ECO patch: [llength $eco::added] cells added, [llength $eco::removed] removed,\
  [llength $eco::registers] registers added"

# PLACEMENT OF THE PATCH
# Each new cell starts at the mean of its placed neighbours, in rounds, so that a cone is placed from its ends
# inwards. Legalization then moves it to free sites.
set pending $eco::added
while { [llength $pending] } {
  set waiting {}
  foreach name $pending {
    set inst [eco::inst $name]
    set points [eco::neighbours $inst]
    if { [llength $points] == 0 } {
      lappend waiting $name
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      lassign $point x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    $inst setLocation [expr { $sum_x / [llength $points] }] [expr { $sum_y / [llength $points] }]
    $inst setPlacementStatus PLACED
  }
  if { [llength $waiting] == [llength $pending] } {
    error "eco: no placed neighbour for [join $waiting]"
  }
  set pending $waiting
}

foreach entry $eco::near {
  lassign $entry name pin net
  set inst [eco::inst $name]
  set copies {}
  set open {}
  foreach {copy inverted depth} [eco::tree [eco::net $net]] {
    if { $inverted } continue
    lappend copies $copy
    if { [eco::fanout $copy] <= 8 } { lappend open $copy }
  }
  set copy [eco::nearest [expr { [llength $open] ? $open : $copies }] $inst]
  if { [$copy getName] ne $net } { eco::connect $name $pin [$copy getName] }
}

# CLOCKS
# A register or gate that the patch adds or moves goes on the nearest leaf of its gate's tree that is below the
# fanout limit of eight. Where no such leaf lies within 100 um, a copy of the nearest leaf's driver is put beside
# the cell, fed from the nearest net of the tree that has room and the driver's input polarity, so that the new
# leaf keeps the depth and polarity of the others.
proc eco::clocks_registers { net } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] eq "CLK" } { return 1 }
  }
  return 0
}

# Registers of a gate that the patch adds go onto its output, and the gate is moved to their middle before its
# own clock pin is placed on a leaf.
set new_gates {}
foreach name $eco::added {
  set inst [eco::inst $name]
  if { [[$inst getMaster] getName] eq "sg13g2_slgcp_1" } {
    dict set new_gates [[[$inst findITerm GCLK] getNet] getName] $name
  }
}
set later {}
foreach entry $eco::clocks {
  lassign $entry name net
  if { [dict exists $new_gates $net] } {
    eco::connect $name CLK $net
    puts "ECO clock: $name on $net"
  } else {
    lappend later $entry
  }
}
dict for {net name} $new_gates {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[eco::net $net] getITerms] {
    if { [$iterm isOutputSignal] } continue
    lassign [eco::location [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if { $count } { [eco::inst $name] setLocation [expr { $sum_x / $count }] [expr { $sum_y / $count }] }
}

set leaf_reach [expr { 100 * $dbu }]
set leaf_copies 0
foreach entry $later {
  lassign $entry name net
  set inst [eco::inst $name]
  set tree [eco::tree [eco::net $net]]
  set leaves {}
  set open {}
  set levels {}
  foreach {tree_net inverted depth} $tree {
    dict set levels [$tree_net getName] $depth
    if { $inverted || ![eco::clocks_registers $tree_net] } continue
    lappend leaves $tree_net
    if { [eco::fanout $tree_net] < 8 } { lappend open $tree_net }
  }
  set leaf [eco::nearest $open $inst]
  if { [llength $leaves] == 0 } {
    set leaf [eco::net $net]
  } elseif { $leaf eq "" || [eco::driver_distance $leaf $inst] > $leaf_reach } {
    set model [eco::driver [eco::nearest $leaves $inst]]
    set model_inst [$model getInst]
    if { ![string match sg13g2_buf_* [[$model_inst getMaster] getName]] &&
         ![string match sg13g2_inv_* [[$model_inst getMaster] getName]] } {
      # A leaf that a gate drives straight, such as a new gate's, takes the pin as it is.
      if { $leaf eq "" } { set leaf [eco::nearest $leaves $inst] }
    } else {
      foreach iterm [$model_inst getITerms] {
        if { [$iterm isInputSignal] } { set input $iterm }
      }
      set polarity [string match sg13g2_inv_* [[$model_inst getMaster] getName]]
      set level [dict get $levels [[$input getNet] getName]]
      set parents {}
      foreach {tree_net inverted depth} $tree {
        if { $depth == $level && $inverted == $polarity && [eco::fanout $tree_net] < 8 } { lappend parents $tree_net }
      }
      set parent [eco::nearest $parents $inst]
      if { $parent eq "" } { set parent [$input getNet] }
      incr leaf_copies
      set copy_name eco_clock_$leaf_copies
      set copy [odb::dbInst_create $block [$model_inst getMaster] $copy_name]
      set leaf [odb::dbNet_create $block ${copy_name}_net]
      [$copy findITerm [[$input getMTerm] getName]] connect $parent
      [$copy findITerm [[$model getMTerm] getName]] connect $leaf
      $copy setLocation {*}[eco::location $inst]
      $copy setPlacementStatus PLACED
      lappend eco::added $copy_name
      dict set eco::touched [$parent getName] 1
      puts "ECO clock: $copy_name copies [$model_inst getName] from [$parent getName]"
    }
  }
  eco::connect $name CLK [$leaf getName]
  puts "ECO clock: $name on [$leaf getName]"
}

# A gate that the patch adds drives its registers through buffers, one for each group of up to eight by
# location. Driven by the gate alone, six registers spread over the register file saw a clock slew of 166 ps
# at the typical corner, where sign-off allows 150.
dict for {net name} $new_gates {
  set gated [eco::net $net]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if { ![$iterm isOutputSignal] } { lappend sinks [list $iterm {*}[eco::location [$iterm getInst]]] }
  }
  if { [llength $sinks] == 0 } continue
  set sinks [lsort -integer -index 2 [lsort -integer -index 1 $sinks]]
  for { set first 0 } { $first < [llength $sinks] } { incr first 8 } {
    set group [lrange $sinks $first [expr { $first + 7 }]]
    set buffer_name ${name}_leaf_[expr { $first / 8 }]
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] $buffer_name]
    set leaf [odb::dbNet_create $block ${buffer_name}_net]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm X] connect $leaf
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $leaf
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
    $buffer setPlacementStatus PLACED
    lappend eco::added $buffer_name
    dict set eco::touched [$leaf getName] 1
  }
  dict set eco::touched [$gated getName] 1
  puts "ECO clock: $name drives [llength $sinks] pins through [expr { ([llength $sinks] + 7) / 8 }] buffers"
}

# SCAN
# New registers become scan twins by the rules of the scan swap, and each goes into the chain of its domain
# between the nearest scan flop and that flop's successor, with the same scan enable. It never ends a chain.
set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# The scan input that a flop's output reaches, through buffers and hold delays; NULL at a chain's end.
proc eco::successor { inst } {
  set nets [list [[$inst findITerm Q] getNet]]
  for { set depth 0 } { $depth < 8 && [llength $nets] } { incr depth } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } continue
        if { [[$iterm getMTerm] getName] eq "SCD" } { return $iterm }
        set cell [$iterm getInst]
        if { [string match sg13g2_buf_* [[$cell getMaster] getName]] ||
             [string match sg13g2_dlygate* [[$cell getMaster] getName]] } {
          lappend next [[$cell findITerm X] getNet]
        }
      }
    }
    set nets $next
  }
  return NULL
}

foreach name $eco::registers {
  set inst [eco::inst $name]
  set master [[$inst getMaster] getName]
  set domain [scan::domain $inst]
  if { ![dict exists $scan_twin $master] || $domain ni $scan::clock_pads || [scan::reset_synchronizer $inst] } {
    puts "ECO scan: $name stays plain"
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" } { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  set location [$inst getLocation]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
  foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED

  lassign $location x y
  set best ""
  foreach other [$block getInsts] {
    if { $other eq $inst || [[$other getMaster] findMTerm SCD] eq "NULL" } continue
    if { [lsearch -exact $eco::added [$other getName]] >= 0 } continue
    lassign [$other getLocation] ox oy
    set distance [expr { abs($ox - $x) + abs($oy - $y) }]
    if { $best ne "" && $distance >= $best_distance } continue
    if { [scan::domain $other] ne $domain } continue
    set next [eco::successor $other]
    if { $next eq "NULL" } continue
    set best $other
    set best_distance $distance
    set best_next $next
  }
  if { $best eq "" } { error "eco: no scan chain of $domain for $name" }

  set into [$best_next getNet]
  [$inst findITerm SCD] connect $into
  [$inst findITerm SCE] connect [[$best findITerm SCE] getNet]
  $best_next disconnect
  set out [[$inst findITerm Q] getNet]
  if { [scan::drives_clock $inst] } {
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] ${name}_scan_buf]
    set out [odb::dbNet_create $block ${name}_scan_out]
    [$buffer findITerm A] connect [[$inst findITerm Q] getNet]
    [$buffer findITerm X] connect $out
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    lappend eco::added [$buffer getName]
  }
  $best_next connect $out
  foreach net [list $into $out [[$inst findITerm SCE] getNet]] { dict set eco::touched [$net getName] 1 }
  puts "ECO scan: $name after [$best getName], before [[$best_next getInst] getName]"
}

# SPARES
# A bank of spare gates for later metal-only changes, one cluster at each point of a grid over the standard-cell
# rows, clear of the SRAMs, the keep-out and the pads. Their inputs are tied low, a tie cell for every eight pins,
# and they are kept from repair by dont_touch.
set spare_pitch [expr { round($::env(ECO_SPARE_PITCH) * $dbu) }]
set spare_kinds $::env(ECO_SPARE_KINDS)
set core [$block getCoreArea]
# The SRAM column is taken whole, with its pin channels.
set obstacles {}
set column ""
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } continue
  set box [$inst getBBox]
  if { $column eq "" } {
    set column [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $column x0 y0 x1 y1
    set column [list [expr { min($x0, [$box xMin]) }] [expr { min($y0, [$box yMin]) }] \
      [expr { max($x1, [$box xMax]) }] [expr { max($y1, [$box yMax]) }]]
  }
}
lappend obstacles [odb::Rect {*}$column]
foreach blockage [$block getBlockages] { lappend obstacles [$blockage getBBox] }
set clearance [expr { 20 * $dbu }]

proc eco::clear { x y obstacles clearance } {
  foreach box $obstacles {
    if { $x > [$box xMin] - $clearance && $x < [$box xMax] + $clearance &&
         $y > [$box yMin] - $clearance && $y < [$box yMax] + $clearance } {
      return 0
    }
  }
  return 1
}

proc eco::in_row { x y } {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } { return 1 }
  }
  return 0
}

set spares {}
set spare_count {}
set clusters 0
for { set y [expr { [$core yMin] + $spare_pitch / 2 }] } { $y < [$core yMax] } { incr y $spare_pitch } {
  for { set x [expr { [$core xMin] + $spare_pitch / 2 }] } { $x < [$core xMax] } { incr x $spare_pitch } {
    if { ![eco::clear $x $y $obstacles $clearance] || ![eco::in_row $x $y] } continue
    incr clusters
    set pins {}
    foreach {kind master} $spare_kinds {
      dict incr spare_count $kind
      set name spare_${kind}_[dict get $spare_count $kind]
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend spares $name
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } { lappend pins $iterm }
      }
    }
    for { set first 0 } { $first < [llength $pins] } { incr first 8 } {
      dict incr spare_count tielo
      set tie_name spare_tielo_[dict get $spare_count tielo]
      set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] $tie_name]
      set net [odb::dbNet_create $block ${tie_name}_net]
      [$tie findITerm L_LO] connect $net
      foreach iterm [lrange $pins $first [expr { $first + 7 }]] { $iterm connect $net }
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      lappend spares $tie_name
      dict set eco::touched [$net getName] 1
    }
  }
}
foreach name $spares {
  [$block findInst $name] setDoNotTouch 1
}
puts "ECO spares: [llength $spares] cells in $clusters clusters"

# LEGALIZATION
# Every start cell is locked while the new cells are moved to free sites, and set free again after.
proc eco::lock { start } {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc eco::unlock { locked } {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc eco::legalize { start } {
  set locked [eco::lock $start]
  detailed_placement
  eco::unlock $locked
  check_placement -verbose
}

proc eco::moved { start } {
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [dict exists $start $name] && [dict get $start $name] ne [$inst getLocation] } { lappend moved $name }
  }
  return $moved
}

# Repairs in which every start cell is kept from sizing by dont_touch and locked in place. The hold repair
# makes room for its buffers, and without the locks it shifted unloaded tie cells of the frozen layout by a
# site or two. Returns the cells that the commands added or sized.
proc eco::repair { start commands } {
  set block [ord::get_db_block]
  set before {}
  set held {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    if { [dict exists $start [$inst getName]] && ![$inst isDoNotTouch] } {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  set locked [eco::lock $start]
  uplevel #0 $commands
  eco::unlock $locked
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName] } {
      lappend changed $name
    }
  }
  return $changed
}

# DESIGN RULES
# Synthesis leaves fanout to the layout, so nets of the patch can drive more than the limit of eight. They are
# buffered here, before routing; slew and capacitance of the new wires are judged once they are routed.
set fanout_patch [sta::max_fanout_violation_count]
set repaired [eco::repair $start { repair_design }]
puts "ECO design rules: [llength $repaired] cells added or sized; fanout violations $fanout_before before,\
  $fanout_patch after the patch, [sta::max_fanout_violation_count] after repair"

eco::legalize $start
global_connect

# ROUTING
# The wires of every touched net and of every net on a new cell are removed, so that the incremental global
# route gives them guides and the detailed router draws them from the new pins.
proc eco::reroute { names } {
  set block [ord::get_db_block]
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } continue
    set wire [$net getWire]
    if { $wire ne "NULL" } { odb::dbWire_destroy $wire }
    lappend nets $name
  }
  return $nets
}

proc eco::cell_nets { names } {
  set nets {}
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    if { $inst eq "NULL" } continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } { lappend nets [$net getName] }
    }
  }
  return $nets
}

set rerouted [eco::reroute [lsort -unique [concat [dict keys $eco::touched] \
  [eco::cell_nets [concat $eco::added $spares $repaired]]]]]
global_route -end_incremental
detailed_route -output_drc $eco_dir/eco_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# TIMING OF THE PATCH
# The rerouted nets are extracted and read over the sign-off parasitics. Port nets keep none, as in sign-off.
define_process_corner -ext_model_index 0 X
proc eco::annotate { names eco_dir } {
  set block [ord::get_db_block]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  # The sign-off files lack the nets and pins that the patch changed, which the next file supplies, so their
  # warnings are held back here.
  suppress_message STA 1647
  suppress_message STA 1650
  suppress_message STA 1654
  read_spef -corner slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
  read_spef -corner fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
  unsuppress_message STA 1647
  unsuppress_message STA 1650
  unsuppress_message STA 1654
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if { $net ne "NULL" && [llength [$net getBTerms]] == 0 } { lappend nets [get_nets $name] }
  }
  # An empty list makes write_spef write every net.
  if { [llength $nets] > 0 } {
    write_spef -nets $nets $eco_dir/eco_nets.spef
    read_spef $eco_dir/eco_nets.spef
  }
}
eco::annotate $rerouted $eco_dir
report_eco_timing "after the patch"

# TIMING REPAIR
# Where the patch leaves a setup or hold miss, or more slew or capacitance violations than the frozen layout
# had, buffers are put in and new cells sized, and only the nets that the repair changes are rerouted. Each
# margin is cut to the frozen layout's own worst slack, since a wider one would also pad the hundreds of
# untouched SRAM input paths that sign-off reads at about 0.1 ns of hold. The repair commands, with the
# margins below, are in the script that ECO_REPAIR_SCRIPT names.
if { [sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0 ||
     [sta::max_slew_violation_count] > $slew_before || [sta::max_capacitance_violation_count] > $cap_before } {
  global_route -start_incremental
  set setup_margin [expr { max(0.0, min($::env(ECO_SETUP_MARGIN), $setup_before)) }]
  set hold_margin [expr { max(0.0, min($::env(ECO_HOLD_MARGIN), $hold_before)) }]
  puts [format "ECO repair margins: setup %.3f ns, hold %.3f ns" $setup_margin $hold_margin]
  set timing_repaired [eco::repair $start { source $::env(ECO_REPAIR_SCRIPT) }]
  eco::legalize $start
  global_connect
  set repair_nets [eco::reroute [lsort -unique [eco::cell_nets $timing_repaired]]]
  global_route -end_incremental
  detailed_route -output_drc $eco_dir/eco_repair_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  set rerouted [lsort -unique [concat $rerouted $repair_nets]]
  set repaired [lsort -unique [concat $repaired $timing_repaired]]
  eco::annotate $rerouted $eco_dir
  report_eco_timing "after repair"
}
puts "ECO repair: [llength $repaired] cells added or sized"
check_antennas -report_file $eco_dir/eco_antenna.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# REPORT
set moved [eco::moved $start]
set final {}
foreach inst [$block getInsts] { dict set final [$inst getName] 1 }
set start_gone 0
set resized {}
foreach name [dict keys $start] {
  if { ![dict exists $final $name] } {
    incr start_gone
  } elseif { [[[$block findInst $name] getMaster] getName] ne [dict get $start_masters $name] } {
    lappend resized $name
  }
}
puts "ECO cells added: [llength $eco::added] by the patch, [llength $spares] spares, [llength $repaired] by repair"
puts "ECO cells removed: [llength $eco::removed]"
puts "ECO start cells gone: $start_gone"
puts "ECO cells moved: [llength $moved]"
puts "ECO start cells resized: [llength $resized]"
puts "ECO nets rerouted: [llength $rerouted]"
set listing [open $eco_dir/eco_changes.txt w]
foreach name $eco::added { puts $listing "added [[[$block findInst $name] getMaster] getName] $name" }
foreach name $spares { puts $listing "spare [[[$block findInst $name] getMaster] getName] $name" }
foreach name $repaired {
  set inst [$block findInst $name]
  if { $inst ne "NULL" } { puts $listing "repair [[$inst getMaster] getName] $name" }
}
foreach name $eco::removed { puts $listing "removed $name" }
foreach name $moved { puts $listing "moved $name" }
foreach name $resized { puts $listing "resized $name" }
foreach name $rerouted { puts $listing "rerouted $name" }
close $listing

# The removed cells as a [frozen] exception of the sign-off configuration, which counts them as moved.
# The list is committed as signoff/castine-eco.except.toml, and sign-off compares the two.
set except [open $eco_dir/frozen_except.toml w]
puts $except "# Generated by eco/eco.tcl: the start cells that the functional patch removes."
puts $except "\[frozen\]"
puts $except "except = \[[join [lmap name $eco::removed { format '%s' $name }] {, }]\]"
puts $except "reason = \"cells of the frozen layout that the functional patch leaves without loads, removed with their nets\""
close $except

# OUTPUTS
write_db $eco_dir/6_final.odb
write_sdc -no_timestamp $eco_dir/6_final.sdc
write_def $eco_dir/6_final.def
write_verilog $eco_dir/6_final.v -remove_cells [find_physical_only_masters]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_dir/6_final.spef
