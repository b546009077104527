set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach lef [glob $platform/lef/RM_IHPSG13_1P_*.lef] { read_lef $lef }
read_def $::env(DEF_FILE)

# The supply grid, the wires and the fill would cover the cells, so they are left out of the picture.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# The picture is drawn by the GUI, which stays open after an error: end the session in every case.
set failed [catch {
  # HIGHLIGHTS
  # Cells of the patch and of the repair in the first group, spares in the second. The names keep their
  # escaped brackets, so the lines are split on spaces and not read as Tcl lists.
  set changes [open $::env(CHANGES_FILE)]
  set patch 0
  foreach line [split [read $changes] "\n"] {
    lassign [regexp -all -inline {\S+} $line] kind master name
    if { $kind in {added repair} } {
      gui::highlight_inst $name 0
      incr patch
    } elseif { $kind eq "spare" } {
      gui::highlight_inst $name 1
    }
  }
  close $changes
  puts "eco_image.tcl: $patch patch cells highlighted"

  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -width 1200 $::env(IMAGE_FILE)
} message]
if {$failed} { puts stderr $message }
exit $failed
