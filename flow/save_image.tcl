set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach lef [glob $platform/lef/RM_IHPSG13_1P_*.lef] { read_lef $lef }
read_def $::env(DEF_FILE)

# The supply grid would cover the cells, so it is left out of the picture.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
# HIGHLIGHT_NETS, where set, names nets by glob patterns to be drawn highlighted over the cells, without the other
# nets' wires.
if {[info exists ::env(HIGHLIGHT_NETS)]} {
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  foreach pattern $::env(HIGHLIGHT_NETS) {
    select -type Net -name $pattern -highlight 0
  }
}
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
# The picture is drawn by the GUI, which stays open after an error: end the session in every case.
set failed [catch {save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -width 600 $::env(IMAGE_FILE)} message]
if {$failed} { puts stderr $message }
exit $failed
