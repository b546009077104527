source [file join [file dirname [info script]] corner_rc.tcl]

# ROUTING RESOURCES
# Metal2 carries the pin escapes of every row and crowds first, so global routing keeps most of it free for the
# detailed router. Metal3 keeps less in reserve: the channel mouths between the SRAMs are crossed only by Metal3
# and Metal5, and at half of Metal3 the coef_v and coef_y channel overflowed by 153 tracks (6 at 0.3). At 0.3 its
# east end still lacked a track in each of four gcells, and at 0.25 in none.
# The line stores' read data runs up and down beside the column on Metal2 and Metal4 to the vertical filter. At 0.65
# and 0.15 the gcells there were the only ones over capacity, by 1 to 3 tracks, and still by 2 with the column on
# the gcell grid. No standard cell has a pin on Metal4, so it keeps the smallest reserve.
# Set here rather than at the floorplan, so that placement does not spread cells by them.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.15

# Beside the column's east edge the line stores' read data, the elastic buffer's control and the output fetch all
# run north and south on Metal2. In trial layouts one gcell edge lacked a track at the edge itself, and with a band
# three gcells wide six edges lacked one to two tracks 36 to 65 um east of it. A band ten gcells wide keeps a
# smaller reserve.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_east 0
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    set column_east [expr {max($column_east, [[$inst getBBox] xMax])}]
  }
}
set core [$block getCoreArea]
set band [expr {10 * 7.2}]
set_global_routing_region_adjustment \
  [list [expr {double($column_east) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
        [expr {double($column_east) / $dbu + $band}] [expr {double([$core yMax]) / $dbu}]] \
  -layer Metal2 -adjustment 0.45

# The channel mouths at both ends of the column are crossed by every wire that leaves a channel, on Metal3 and
# Metal5. At the east mouth of the coef_v and coef_y channel seven gcell edges lacked one or two tracks in trial
# layouts, so three gcells at each end of every channel keep smaller reserves on those layers.
set column_west [$core xMax]
set srams {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    set column_west [expr {min($column_west, [[$inst getBBox] xMin])}]
    lappend srams [list [[$inst getBBox] yMin] [[$inst getBBox] yMax] [$inst getOrient]]
  }
}
set srams [lsort -integer -index 0 $srams]
set mouth [expr {3 * 7.2}]
set channel_height 80.0
for {set index 0} {$index < [llength $srams]} {incr index} {
  lassign [lindex $srams $index] bottom top orient
  if {$orient ne "MX"} continue
  set channel_top [expr {double($top) / $dbu + $channel_height}]
  if {$index + 1 < [llength $srams]} {
    set channel_top [expr {min($channel_top, double([lindex $srams $index+1 0]) / $dbu)}]
  }
  foreach x [list [expr {double($column_west) / $dbu}] [expr {double($column_east) / $dbu}]] {
    set box [list [expr {$x - $mouth}] [expr {double($top) / $dbu}] [expr {$x + $mouth}] $channel_top]
    set_global_routing_region_adjustment $box -layer Metal3 -adjustment 0.1
    set_global_routing_region_adjustment $box -layer Metal5 -adjustment 0.05
  }
}
set_routing_layers -signal Metal2-Metal5
