# FRAME-STORE PIN RESETS
# A fall of core_rst_n or vin_rst_n clears the frame-store port's reset synchronizer at once, and its output clears
# the two pad flops of fs_drop and fs_repeat, so both pins fall without a clock. The interface specification gives
# 9 ns from either reset pin's fall to both pins low (Requests; Resets). The timer follows clear-to-output arcs only
# where the crossed-reset hook keeps them, so this hook keeps them on these three flops as well and bounds the path
# from the two reset pins to the two pins. It runs after flow/crossed_resets.tcl. The flow sources its hooks inside
# procedures, so what the ECO stage reads again is set in the global namespace.
if {![info exists ::sta_preset_clear_arcs_enabled] || !$::sta_preset_clear_arcs_enabled} {
  error "frame-store pin resets: the crossed-reset hook has not run"
}
set ::fs_reset_limit 9.0
set ::fs_reset_port u_core.u_elastic.u_request.u_fs_port
set ::fs_reset_pins [get_ports {core_rst_n vin_rst_n}]
set ::fs_pins [get_ports {fs_drop fs_repeat}]

# Clear-to-output arcs of the synchronizer's output flop and of the two pad flops
set ::fs_reset_flops {}
foreach pattern [list $::fs_reset_port.u_rst_sync.sync_q* $::fs_reset_port.fs_drop* $::fs_reset_port.fs_repeat*] {
  set flop [get_cells -quiet $pattern]
  if {[llength $flop] != 1} {
    error "frame-store pin resets: $pattern names [llength $flop] cells"
  }
  set clear {}
  foreach pin [get_pins -of_objects $flop -filter "direction==input"] {
    foreach edge [get_timing_edges -from $pin] {
      if {[$edge role] eq "Reg Set/Clr"} {
        set clear [get_property $pin lib_pin_name]
      }
    }
  }
  if {$clear eq ""} {
    error "frame-store pin resets: [get_full_name $flop] has no clear pin"
  }
  unset_disable_timing -from $clear $flop
  lappend ::fs_reset_flops $flop
}

# Bound
# The timer takes a pin's output delay off any bound that ends at the pin itself, so the bound ends at the pins
# on each pin's net: the output pad's pin that drives it and the bond pad's. These are the same node as the pin,
# whose own end is then dropped from the reset pins, where the crossing bound would otherwise judge it against
# the output delay of a vin_clk output.
set ::fs_pin_nodes {}
foreach port $::fs_pins {
  set nodes [get_pins -quiet -of_objects [get_nets [get_full_name $port]]]
  if {![llength $nodes]} {
    error "frame-store pin resets: no pad pin on [get_full_name $port]"
  }
  lappend ::fs_pin_nodes {*}$nodes
}
set_false_path -from $::fs_reset_pins -to $::fs_pins
set_max_delay $::fs_reset_limit -from $::fs_reset_pins -to $::fs_pin_nodes
puts "frame-store pin resets: clear arcs of [llength $::fs_reset_flops] flops timed, bound $::fs_reset_limit ns on\
  [llength $::fs_pin_nodes] pad pins"
