# CORNER PARASITICS
# Sign-off extracts every corner with the kit's rules and then scales capacitance by 1.12 at the slow corner and
# 0.88 at the fast one, while the platform's estimates hold one nominal set for both. The platform's wire and layer
# values are set again for each corner with that scale, so that repair sizes cells for the loads sign-off sees.
set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set platform_lines [split [read $platform_rc] "\n"]
close $platform_rc
foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach line $platform_lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line -> command]} continue
    set options [lrange $line 1 end]
    set index [lsearch -exact $options -capacitance]
    if {$index >= 0} {
      lset options [expr {$index + 1}] [expr {[lindex $options [expr {$index + 1}]] * $scale}]
    }
    $command {*}$options -corner $corner
  }
}

# CROSSED RESETS
if {[info exists ::env(CROSSED_RESET_TIMING)] && $::env(CROSSED_RESET_TIMING)} {
  source [file join [file dirname [info script]] crossed_resets.tcl]
}

# FRAME-STORE PIN RESETS
if {[info exists ::env(FS_RESET_TIMING)] && $::env(FS_RESET_TIMING)} {
  source [file join [file dirname [info script]] fs_reset_paths.tcl]
}
