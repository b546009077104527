set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach lef [glob $platform/lef/RM_IHPSG13_1P_*.lef] { read_lef $lef }
read_def $::env(DEF_FILE)

# The supply grid, the other wires and the fill would cover the change, so they are left out of the picture.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# The picture is drawn by the GUI, which stays open after an error: end the session in every case.
set failed [catch {
  # HIGHLIGHTS
  # Used spares in the first group, rerouted nets in the second. The names keep their escaped brackets, so the
  # lines are split on spaces and not read as Tcl lists.
  set changes [open $::env(CHANGES_FILE)]
  set spares 0
  set nets 0
  foreach line [split [read $changes] "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if { [lindex $fields 0] eq "spare" } {
      gui::highlight_inst [lindex $fields 2] 0
      incr spares
    } elseif { [lindex $fields 0] eq "rerouted" } {
      gui::highlight_net [lindex $fields 1] 1
      incr nets
    }
  }
  close $changes
  puts "metal_image.tcl: $spares spares and $nets nets highlighted"

  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -width 1200 $::env(IMAGE_FILE)
} message]
if {$failed} { puts stderr $message }
exit $failed
