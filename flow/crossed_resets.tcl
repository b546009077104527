# CROSSED-RESET PATHS
# The input read side, the request path and the ring node take the other side's reset at a core_clk edge, so the
# registers that these three reset flops clear start synchronous paths, through their clear pins and clear-to-output
# arcs, into other core_clk registers. The timer follows clear-to-output arcs only when asked, and then follows them
# on every reset tree. Every other reset asserts asynchronously from its pin, so the arcs of the clear and preset
# pins outside the three cones are disabled again, which leaves them as the flow times them by default.
set crossed_reset_flops {}
foreach instance {u_core.u_vin_port.u_rst_rd u_core.u_elastic.u_request.u_rst_sync u_core.u_ring_node.u_link_core_rst} {
  set flop [get_cells -quiet $instance.sync_q*]
  if {[llength $flop] != 1} {
    error "crossed resets: $instance has [llength $flop] output flops"
  }
  lappend crossed_reset_flops $flop
}

set crossed_clears {}
foreach flop $crossed_reset_flops {
  set output [get_pins -of_objects $flop -filter "direction==output"]
  foreach pin [get_fanout -from $output -flat -endpoints_only -trace_arcs timing] {
    dict set crossed_clears [get_full_name $pin] 1
  }
}

# Clear and preset arcs
set crossed_kept 0
set crossed_disabled 0
foreach cell [all_registers -cells] {
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    foreach edge [get_timing_edges -from $pin] {
      if {[$edge role] ne "Reg Set/Clr"} {
        continue
      }
      if {[dict exists $crossed_clears [get_full_name $pin]]} {
        incr crossed_kept
      } else {
        set_disable_timing -from [get_property $pin lib_pin_name] $cell
        incr crossed_disabled
      }
      break
    }
  }
}
if {!$crossed_kept} {
  error "crossed resets: no clear pin found below [llength $crossed_reset_flops] reset flops"
}

# The flow sources its hooks inside procedures, so the timer's variable is named in the global namespace.
set ::sta_preset_clear_arcs_enabled 1
puts "crossed resets: $crossed_kept clear arcs timed, $crossed_disabled disabled"
