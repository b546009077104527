source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

set metal_dir $::env(METAL_DIR)
set block [ord::get_db_block]

# PARASITICS
# Timing before the change is read on sign-off's extraction of release 1.3's layout.
read_spef -corner slow $::env(METAL_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(METAL_SPEF_DIR)/fast_1p32V_m40C.spef
puts "METAL timing before"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set timing [open $metal_dir/timing_before.txt w]
puts $timing "setup [format %.6f [expr { [sta::worst_slack_cmd max] * 1e9 }]]"
puts $timing "hold [format %.6f [expr { [sta::worst_slack_cmd min] * 1e9 }]]"
puts $timing "slew [sta::max_slew_violation_count]"
puts $timing "capacitance [sta::max_capacitance_violation_count]"
puts $timing "fanout [sta::max_fanout_violation_count]"
close $timing

# START
proc cell_state { inst } {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

set start {}
set ties {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [cell_state $inst]
  if { [[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi} } {
    set out [lindex [$inst getITerms] 0]
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } { set out $iterm }
    }
    dict set ties [$inst getName] [expr { [$out getNet] eq "NULL" ? "" : [[$out getNet] getName] }]
  }
}

# EDITS
# The edit list only joins pins to nets and makes nets. A pin on another net leaves it first.
namespace eval metal {
  variable changed {}
  variable opened {}
  variable added_nets {}
  variable connections 0
}

proc metal::add_net { name } {
  variable added_nets
  if { [[ord::get_db_block] findNet $name] ne "NULL" } { error "metal: net $name exists" }
  odb::dbNet_create [ord::get_db_block] $name
  lappend added_nets $name
}

proc metal::connect { name pin net } {
  variable changed
  variable opened
  variable connections
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if { $inst eq "NULL" } { error "metal: no cell $name" }
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } { error "metal: $name has no pin $pin" }
  set target [$block findNet $net]
  if { $target eq "NULL" } { error "metal: no net $net" }
  # Spare cells are dont_touch, which keeps them from repair. They stay so once connected.
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    if { [$old getSigType] in {POWER GROUND} } { error "metal: $name/$pin is a supply pin" }
    dict set changed [$old getName] 1
    $iterm disconnect
  } else {
    lappend opened [list $name $pin]
  }
  $iterm connect $target
  $inst setDoNotTouch $held
  dict set changed $net 1
  incr connections
}

source $::env(METAL_EDITS)

# CHECKS
# The change is on the metal layers alone: every cell of release 1.3 stays as it was, tie cells too.
set problems {}
set now {}
foreach inst [$block getInsts] {
  dict set now [$inst getName] [cell_state $inst]
}
foreach name [dict keys $now] {
  if { ![dict exists $start $name] } { lappend problems "cell $name added" }
}
foreach name [dict keys $start] {
  if { ![dict exists $now $name] } {
    lappend problems "cell $name removed"
    continue
  }
  lassign [dict get $start $name] master location orient status
  lassign [dict get $now $name] new_master new_location new_orient new_status
  if { $master ne $new_master } { lappend problems "cell $name resized from $master to $new_master" }
  if { $location ne $new_location || $orient ne $new_orient || $status ne $new_status } {
    lappend problems "cell $name moved"
  }
}
dict for {name net} $ties {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set tie_net [expr { [$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName] }]
      if { $tie_net ne $net } { lappend problems "tie cell $name left its net $net" }
    }
  }
}
if { [llength $problems] } {
  foreach problem $problems { puts "METAL error: $problem" }
  error "metal: the edits change [llength $problems] cells"
}

# Every changed net keeps a driver, and no input is left open by the edits.
set changed [lsort [dict keys $metal::changed]]
foreach name $changed {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { incr drivers } else { incr loads }
  }
  incr drivers [llength [$net getBTerms]]
  if { $drivers != 1 } { lappend problems "net $name has $drivers drivers" }
}
if { [llength $problems] } {
  foreach problem $problems { puts "METAL error: $problem" }
  error "metal: [llength $problems] changed nets are not driven once"
}
puts "METAL edits: $metal::connections connections, [llength $metal::added_nets] nets added,\
  [llength $changed] nets changed, 0 cells added, removed, moved or resized"

# TIMING OF THE EDITS
# The changed nets have no wires yet, so the router's program estimates them from the pins' places, over
# sign-off's parasitics of every other net.
proc metal::figures {} {
  return [dict create setup [expr { [sta::worst_slack_cmd max] * 1e9 }] hold [expr { [sta::worst_slack_cmd min] * 1e9 }] \
    slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
}

# A miss is a worst slack that the edits made worse than release 1.3's own and below zero, a changed net's
# load whose hold slack lies below the hold margin, or more slew, capacitance or fanout violations than
# release 1.3 had. Slack is compared to the picosecond.
proc metal::misses { before now } {
  set misses {}
  if { [dict get $now setup] < min(0.0, [dict get $before setup]) - 0.001 } { lappend misses setup }
  if { [dict get $now hold] < min(0.0, [dict get $before hold]) - 0.001 ||
       [lindex [metal::worst_hold_load] 1] < $::env(METAL_HOLD_MARGIN) } { lappend misses hold }
  foreach key {slew capacitance fanout} {
    if { [dict get $now $key] > [dict get $before $key] } { lappend misses $key }
  }
  return $misses
}

# The load of a changed net with the least hold slack, as {pin slack}. Pin slack comes in ns.
proc metal::worst_hold_load {} {
  variable changed
  set worst {"" 1e9}
  foreach name [dict keys $changed] {
    foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
      if { [$iterm isOutputSignal] || [$iterm isClocked] || [[$iterm getMTerm] getSigType] eq "CLOCK" } continue
      set slack [get_property [sta::db_to_sta_pin $iterm] slack_min]
      if { $slack ne "" && $slack < [lindex $worst 1] } { set worst [list $iterm $slack] }
    }
  }
  return $worst
}

set before {}
foreach line [split [string trim [read [open $metal_dir/timing_before.txt]]] "\n"] {
  dict set before {*}$line
}
set now [metal::figures]
puts "METAL timing of the edits: [dict get $now setup] ns setup, [dict get $now hold] ns hold,\
  [dict get $now slew] slew, [dict get $now capacitance] capacitance, [dict get $now fanout] fanout violations"

# REPAIR
# Only free spare buffers are used. A hold miss at a pin of a changed net gets a buffer in front of that pin.
# A setup, slew, capacitance or fanout miss on a changed net moves the net's loads that lie farther than the
# median from its driver behind a buffer placed among them.
proc metal::free_buffers {} {
  set free {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match spare_buf_* [$inst getName]] } continue
    if { [[$inst findITerm X] getNet] eq "NULL" } { lappend free $inst }
  }
  return $free
}

proc metal::nearest_buffer { x y } {
  set best ""
  foreach inst [metal::free_buffers] {
    lassign [$inst getLocation] bx by
    set gap [expr { abs($bx - $x) + abs($by - $y) }]
    if { $best eq "" || $gap < $best_gap } {
      set best $inst
      set best_gap $gap
    }
  }
  if { $best eq "" } { error "metal: no free spare buffer is left for the repair" }
  return $best
}

proc metal::insert_buffer { net_name loads } {
  variable repairs
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] lx ly
    incr x $lx
    incr y $ly
  }
  set buffer [metal::nearest_buffer [expr { $x / [llength $loads] }] [expr { $y / [llength $loads] }]]
  set name [$buffer getName]
  incr repairs
  set out ${name}_net
  metal::add_net $out
  metal::connect $name A $net_name
  metal::connect $name X $out
  foreach iterm $loads {
    metal::connect [[$iterm getInst] getName] [[$iterm getMTerm] getName] $out
  }
  puts "METAL repair: $name on $net_name drives [llength $loads] pins"
}

proc metal::far_loads { net } {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { set driver $iterm } else { lappend loads $iterm }
  }
  if { $driver eq "" || [llength $loads] < 2 } { return $loads }
  lassign [[$driver getInst] getLocation] dx dy
  set ranked {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] lx ly
    lappend ranked [list [expr { abs($lx - $dx) + abs($ly - $dy) }] $iterm]
  }
  set ranked [lsort -integer -index 0 $ranked]
  return [lmap entry [lrange $ranked [expr { [llength $ranked] / 2 }] end] { lindex $entry 1 }]
}

namespace eval metal { variable repairs 0 }
set repair_limit $::env(METAL_REPAIR_LIMIT)
set misses [metal::misses $before $now]
set buffered {}
while { [llength $misses] && $metal::repairs < $repair_limit } {
  set mended 0
  if { "hold" in $misses } {
    # A pin that a buffer already feeds is not given a second one.
    set pin [lindex [metal::worst_hold_load] 0]
    if { $pin ne "" && ![dict exists $buffered $pin] } {
      metal::insert_buffer [[$pin getNet] getName] [list $pin]
      dict set buffered $pin 1
      set mended 1
    }
  } else {
    set candidates {}
    if { "setup" in $misses } {
      set path [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set db_pin [sta::sta_to_db_pin $pin]
        if { $db_pin eq "NULL" || [$db_pin getNet] eq "NULL" } continue
        if { [dict exists $metal::changed [[$db_pin getNet] getName]] } { lappend candidates [$db_pin getNet] }
      }
    } else {
      # A fanout miss names the changed nets with more than eight loads, and a slew or capacitance miss the
      # longest changed net.
      set longest ""
      foreach name [dict keys $metal::changed] {
        set net [[ord::get_db_block] findNet $name]
        set loads 0
        foreach iterm [$net getITerms] { if { ![$iterm isOutputSignal] } { incr loads } }
        if { $loads > 8 } { lappend candidates $net }
        set box [$net getTermBBox]
        set span [expr { [$box dx] + [$box dy] }]
        if { $loads > 0 && ($longest eq "" || $span > $longest_span) } {
          set longest $net
          set longest_span $span
        }
      }
      if { ![llength $candidates] && $longest ne "" } { lappend candidates $longest }
    }
    # The candidate with the most pins is split first.
    set best ""
    foreach net $candidates {
      set count [llength [$net getITerms]]
      if { $best eq "" || $count > $best_count } {
        set best $net
        set best_count $count
      }
    }
    if { $best ne "" && $best_count >= 2 } {
      metal::insert_buffer [$best getName] [metal::far_loads $best]
      set mended 1
    }
  }
  if { !$mended } break
  set now [metal::figures]
  set misses [metal::misses $before $now]
}
if { [llength $misses] } {
  puts "METAL error: the edits leave timing misses that spare buffers did not mend: [join $misses {, }]"
  error "metal: timing misses after [set metal::repairs] spare buffers"
}
puts "METAL repair: $metal::repairs spare buffers; [dict get $now setup] ns setup, [dict get $now hold] ns hold"

# OUTPUTS
set changed [lsort [dict keys $metal::changed]]
# The changed nets lose their wires. Every other net keeps its wiring for the routing session, which holds it.
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } { odb::dbWire_destroy $wire }
}
set listing [open $metal_dir/changed_nets.txt w]
foreach name $changed { puts $listing $name }
close $listing
# Pins that had no net in release 1.3, such as spare outputs, for the routing session.
set listing [open $metal_dir/opened_pins.txt w]
foreach entry $metal::opened { puts $listing $entry }
close $listing
write_def $metal_dir/metal_patched.def
