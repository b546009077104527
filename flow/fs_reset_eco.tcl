# FRAME-STORE PIN RESET ECO
# Release 1.8's layout takes 9.9 ns with the constraints' derates from vin_rst_n's fall to fs_drop's fall, and 10.3 ns
# from core_rst_n's, where the interface specification gives 9 ns. No stage had timed the path. Repair had strung a
# chain of 17 buffers, most of them the smallest, on the 1.7 mm from the frame-store port's reset synchronizer to the
# clear pins of the two pad flops, and the gate that joins the two resets takes each reset at the end of its shared
# tree, 11 and 8 buffers after the pad. This stage times the path (flow/fs_reset_paths.tcl, set by FS_RESET_TIMING),
# takes the chain out, and draws three repeater chains on straight lines: from the synchronizer's output to the pad
# flops' clear pins, and from each reset pad to its input of the gate, which is sized up. The reset trees keep their
# other loads. Every other cell keeps its master and place.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_common.tcl]
if {![info exists ::env(FS_RESET_TIMING)] || !$::env(FS_RESET_TIMING)} {
  error "ECO: the frame-store pin reset stage needs FS_RESET_TIMING"
}
load_eco_design

set eco_dir $::env(ECO_DIR)
set block [ord::get_db_block]

proc report_fs_reset_paths { label } {
  puts "ECO frame-store pin resets $label"
  report_checks -path_delay max -from $::fs_reset_pins -to $::fs_pin_nodes -group_path_count 4 \
    -endpoint_path_count 2 -unique_paths_to_endpoint -format end -digits 3
  report_checks -path_delay max -from $::fs_reset_pins -to $::fs_pin_nodes -fields {slew cap fanout} -digits 3
}

report_eco_timing before
report_fs_reset_paths before

set instances [eco_instances]

# CHAIN
# From the pad flops' clear pins back towards the synchronizer, each buffer whose output net feeds nothing but the
# next buffer of the chain or these clear pins is taken out. The walk stops at the first driver that is not a
# buffer or whose net also feeds other loads, where the branch to the port's other flops begins.
proc clear_pin {flop} {
  foreach pin [get_pins -of_objects $flop -filter "direction==input"] {
    foreach edge [get_timing_edges -from $pin] {
      if {[$edge role] eq "Reg Set/Clr"} {
        return $pin
      }
    }
  }
  error "ECO: [get_full_name $flop] has no clear pin"
}
set pad_flop_clears [lmap flop [lrange $::fs_reset_flops 1 end] {get_full_name [clear_pin $flop]}]
set chain {}
set net [get_nets -of_objects [get_pins [lindex $pad_flop_clears 0]]]
set allowed [lsort $pad_flop_clears]
while {1} {
  set loads {}
  set driver {}
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      lappend loads [get_full_name $pin]
    }
  }
  if {$driver eq "" || [lsort $loads] ne $allowed} {
    break
  }
  set cell [get_cells -of_objects $driver]
  if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
    break
  }
  lappend chain [get_full_name $cell]
  set input [get_pins -of_objects $cell -filter "direction==input"]
  set allowed [list [get_full_name $input]]
  set net [get_nets -of_objects $input]
}
puts "ECO buffers taken out of the pad flops' clear net: [llength $chain]"
foreach name $chain {
  puts "  $name [[[$block findInst $name] getMaster] getName]"
}
if {![llength $chain]} {
  error "ECO: no buffer found on the pad flops' clear net"
}

# REPEATERS
# Each repeater chain runs on the straight line from its source to the centre of its loads, with a repeater at
# the source and one every FS_RESET_SEGMENT um after it, so that each drives one segment of wire. The chain is
# built from the loads back, and its first repeater is then moved onto the source pin's net.
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
proc pin_inst {pin} {
  return [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
}
proc repeater_chain {source loads tag} {
  set block [ord::get_db_block]
  lassign [inst_center [pin_inst $source]] sx sy
  set lx 0.0
  set ly 0.0
  foreach pin $loads {
    lassign [inst_center [pin_inst $pin]] x y
    set lx [expr {$lx + $x / [llength $loads]}]
    set ly [expr {$ly + $y / [llength $loads]}]
  }
  set length [expr {abs($lx - $sx) + abs($ly - $sy)}]
  set count [expr {max(1, int(ceil($length / $::env(FS_RESET_SEGMENT))))}]
  puts [format "ECO chain %s: %d x %s from %s (%.1f %.1f) to %d loads at (%.1f %.1f), %.0f um" $tag $count \
          $::env(FS_RESET_BUFFER) [get_full_name $source] $sx $sy [llength $loads] $lx $ly $length]
  for {set k [expr {$count - 1}]} {$k >= 0} {incr k -1} {
    set t [expr {double($k) / $count}]
    set buffer [insert_buffer -buffer_cell $::env(FS_RESET_BUFFER) -load_pins $loads -buffer_name $tag \
                  -net_name ${tag}_net -location [list [expr {$sx + $t * ($lx - $sx)}] [expr {$sy + $t * ($ly - $sy)}]]]
    set loads [get_pins -of_objects $buffer -filter "direction==input"]
  }
  set iterm [$block findITerm [get_full_name $loads]]
  $iterm disconnect
  $iterm connect [$block findNet [get_full_name [get_nets -of_objects $source]]]
}

# EDITS
# The nets that lose a load or a buffer are noted by name before the edits, since removing a buffer joins two nets.
set edited_nets {}
foreach name $chain {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend edited_nets [[$iterm getNet] getName]
    }
  }
}
set sync_q [get_pins -of_objects [lindex $::fs_reset_flops 0] -filter "direction==output"]
set sync_clear [clear_pin [lindex $::fs_reset_flops 0]]
set both_gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $sync_clear] -filter "direction==output"]]
set gate_inputs {}
foreach port {core_rst_n vin_rst_n} {
  set inputs {}
  foreach pin [get_pins -of_objects $both_gate -filter "direction==input"] {
    if {$port in [lmap start [get_fanin -to $pin -flat -startpoints_only] {get_full_name $start}]} {
      lappend inputs $pin
    }
  }
  if {[llength $inputs] != 1} {
    error "ECO: [llength $inputs] inputs of [get_full_name $both_gate] come from $port"
  }
  dict set gate_inputs $port $inputs
  lappend edited_nets [get_full_name [get_nets -of_objects $inputs]]
}
puts "ECO gate of both resets: [get_full_name $both_gate] [get_full_name [get_lib_cells -of_objects $both_gate]]"

remove_fillers
global_route -start_incremental
set count [llength [$block getInsts]]
remove_buffers {*}$chain
if {[llength [$block getInsts]] != $count - [llength $chain]} {
  error "ECO: removing [llength $chain] buffers left [expr {$count - [llength [$block getInsts]]}] fewer cells"
}
repeater_chain $sync_q [get_pins $pad_flop_clears] fs_reset_clear
# Each reset pin's input pad is the cell on the pin's net that has an output, which the bond pad has not.
foreach port {core_rst_n vin_rst_n} {
  set outputs {}
  foreach pin [get_pins -of_objects [get_nets $port]] {
    lappend outputs {*}[get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction==output"]
  }
  if {[llength $outputs] != 1} {
    error "ECO: $port has [llength $outputs] pad outputs"
  }
  repeater_chain [lindex $outputs 0] [dict get $gate_inputs $port] fs_reset_$port
}
replace_cell [get_full_name $both_gate] $::env(FS_RESET_GATE)
estimate_parasitics -global_routing
report_fs_reset_paths "after the edits, global-route estimates"

set changed [legalize_changed $instances]

# ROUTING
# Every net on a changed cell is routed again, and so is every net that lost a chain buffer or a load.
set touched [eco_cell_nets $changed]
foreach name [concat $edited_nets [lmap pin $pad_flop_clears {[[$block findITerm $pin] getNet] getName}]] {
  set net [$block findNet $name]
  if { $net ne "NULL" } {
    dict set touched $name $net
  }
}
route_touched $eco_dir $touched

write_eco_outputs $eco_dir $touched
report_fs_reset_paths "after, sign-off parasitics and rerouted nets"
