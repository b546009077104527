# LINE GAP AT THE INPUT FIFO
# read_hold = pix_eol & (pix_valid | scaler_hold > 27), and the FIFO reads as empty while it is set.
# The layout escapes the brackets of bus bits in cell names.
set hold_names [lmap bit {2 3 4 5} { format {u_core.scaler_hold\[%d\]} $bit }]
set hold_place [metal::middle {*}[lmap name $hold_names { metal::register $name }]]
lassign [lmap name $hold_names { metal::q $name }] hold_2 hold_3 hold_4 hold_5

# scaler_hold > 27 is hold_5 | (hold_4 & hold_3 & hold_2)
metal::gate nand2 $hold_place metal_hold_43_n A $hold_4 B $hold_3
metal::gate inv $hold_place metal_hold_43 A metal_hold_43_n
metal::gate a21oi $hold_place metal_gap_window_n A1 metal_hold_43 A2 $hold_2 B1 $hold_5
metal::gate inv $hold_place metal_gap_window A metal_gap_window_n

# read_hold beside the pixel registers
set pixel_place [metal::middle [metal::register u_core.u_vin_port.pix_valid] [metal::register u_core.u_vin_port.pix_eol]]
metal::gate o21ai $pixel_place metal_read_hold_n A1 [metal::q u_core.u_vin_port.pix_valid] A2 metal_gap_window \
  B1 [metal::q u_core.u_vin_port.pix_eol]
metal::gate inv $pixel_place metal_read_hold A metal_read_hold_n
# The FIFO's pointers lie west of the SRAM column, so a buffer drives the run there.
metal::gate buf $pixel_place metal_read_hold_west A metal_read_hold

# FIFO EMPTY
# _20759_ is the a21oi that compares the read pointer with the synchronized write pointer, high when no word is
# present, beside the pointers. One of its loads is a buffer that carries it across the column to the read
# side's registers. Every load takes empty | read_hold: those beside the pointers from an OR there, and those of
# the crossing buffer on the east side from an OR beside the pixel registers, so that the read side's paths
# cross the column once, as before.
set empty_driver [metal::inst _20759_]
set empty [metal::net_of $empty_driver Y]
lassign [metal::place_of $empty_driver] west_x west_y
set west_loads {}
set east_loads {}
proc metal::far { inst_name x y } {
  lassign [metal::place_of [metal::inst $inst_name]] load_x load_y
  return [expr { abs($load_x - $x) + abs($load_y - $y) > 300 }]
}
foreach load [metal::loads $empty] {
  set crossing_net ""
  set inst [metal::inst [lindex $load 0]]
  if { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
    set out [metal::net_of $inst X]
    foreach far_load [metal::loads $out] {
      if { [metal::far [lindex $far_load 0] $west_x $west_y] } { set crossing_net $out }
    }
  }
  if { $crossing_net eq "" } {
    lappend west_loads $load
    continue
  }
  foreach far_load [metal::loads $crossing_net] {
    if { [metal::far [lindex $far_load 0] $west_x $west_y] } { lappend east_loads $far_load } else { lappend west_loads $far_load }
  }
  set east_net $crossing_net
}
if { ![info exists east_net] || [llength $east_loads] == 0 } { error "metal: the FIFO empty net has no copy across the column" }
metal::gate or2 [metal::place_of $empty_driver] metal_fifo_empty A $empty B metal_read_hold_west
metal::move metal_fifo_empty $west_loads
# One OR2 of the smallest drive took 0.59 ns for all five east loads at the slow corner. It keeps the load that
# starts the dropped-word count (_20998_, an a21oi of the read side's discard term), whose paths from the
# crossed reset reach INPUT_DROPPED, and a NOR2 with an inverter takes the others, as no other OR2 lies within
# reach.
set count_load [lsearch -inline -index 0 $east_loads _20998_]
if { $count_load eq "" } { error "metal: _20998_ is not a load of the FIFO empty copy" }
metal::gate or2 $pixel_place metal_fifo_empty_east A $east_net B metal_read_hold
metal::move metal_fifo_empty_east [list $count_load]
metal::gate nor2 $pixel_place metal_fifo_empty_east_n A $east_net B metal_read_hold
metal::gate inv $pixel_place metal_fifo_empty_east_2 A metal_fifo_empty_east_n
metal::move metal_fifo_empty_east_2 [lsearch -all -inline -not -index 0 $east_loads _20998_]
