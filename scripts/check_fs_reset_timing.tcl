# FRAME-STORE PIN RESET TIMING
# The interface specification gives 9 ns from the fall of core_rst_n or vin_rst_n to fs_drop and fs_repeat low
# (Requests; Resets), at the slow corner with the constraints' derates, as every timed figure at the pins. The
# check times each of the four paths from a reset pin's fall to a frame-store pin's fall on the netlist and
# sign-off's slow parasitics, through every clear-to-output arc, and fails where one takes longer than the limit,
# or where a path, a parasitic or a line of the session's log is missing or not understood.
set corner slow_1p08V_125C
set limit 9.0
set resets {core_rst_n vin_rst_n}
set pins {fs_drop fs_repeat}
set script [file normalize [info script]]
source [file join [file dirname $script] sta_inputs.tcl]

# DRIVER
# The session runs in a program of its own, and every line of its log is read.
if {![info exists ::env(FS_RESET_SESSION)]} {
  foreach name {NETLIST SPEF PLATFORM_DIR PDK_ROOT OUT_DIR} {
    if {![info exists ::env($name)]} {
      puts "FAIL frame-store pin reset timing: $name is not set"
      exit 1
    }
  }
  set out_dir $::env(OUT_DIR)
  file mkdir $out_dir
  set log $out_dir/session.log
  set ::env(FS_RESET_SESSION) 1
  set code [catch {exec timeout 1200 [info nameofexecutable] -no_init -no_splash -exit $script >& $log}]
  set failures {}
  set rows {}
  set missing {}
  set complete 0
  set handle [open $log]
  while {[gets $handle line] >= 0} {
    if {[regexp {^result path (\S+) (\S+) (\S+) (\d+) (\S+)$} $line -> reset pin arrival cells verdict]} {
      lappend rows [list $reset $pin $arrival $cells $verdict]
    } elseif {[regexp {^result complete$} $line]} {
      set complete 1
    } elseif {[regexp {^fail (.*)$} $line -> message]} {
      lappend failures $message
    } elseif {[regexp {^Warning 16(48|50): \S+ line \d+, (instance|net) (ANTENNA_\d+)(:\w+)? not found\.$} $line \
                 -> number kind name]} {
      # The netlist writer leaves out antenna diodes, which are physical cells, so their pins in the SPEF are not
      # found. Only names that the SPEF itself gives the diode cell pass.
      lappend missing $name
    } else {
      lappend failures "unparsed line in $log: $line"
    }
  }
  close $handle
  if {!$complete || ($code && ![llength $failures])} {
    lappend failures "the timing session ended without its results ($log)"
  }
  if {[llength $missing]} {
    set diodes [spef_antenna_diodes $::env(SPEF)]
    foreach name [lsort -unique $missing] {
      if {![dict exists $diodes $name]} {
        lappend failures "$name of the SPEF is not in the netlist"
      }
    }
  }

  puts [format "%-11s %-10s %11s %9s %6s  %s" "reset pin" "pin" "arrival ns" "limit ns" cells result]
  foreach row $rows {
    lassign $row reset pin arrival cells verdict
    puts [format "%-11s %-10s %11s %9s %6s  %s" $reset $pin $arrival $limit $cells $verdict]
  }
  if {[llength $rows] != [llength $resets] * [llength $pins]} {
    lappend failures "[llength $rows] of [expr {[llength $resets] * [llength $pins]}] paths reported"
  }
  foreach failure $failures {
    puts "FAIL $failure"
  }
  if {[llength $failures]} {
    puts "FAIL frame-store pin reset timing: [llength $failures] faults, paths in $out_dir/paths.rpt"
    exit 1
  }
  puts "PASS frame-store pin reset timing: [llength $rows] paths within $limit ns at $corner"
  exit 0
}

# SESSION
set faults 0
proc fault {message} {
  incr ::faults
  puts "fail $message"
}
set out_dir $::env(OUT_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib
set libraries [list $lib_dir/sg13g2_stdcell_$corner.lib \
                 $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                 flow/views/bondpad_70x70.lib]
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  lappend libraries $lib_dir/${sram}_$corner.lib
}
set sdc constraints/castine_func.sdc
foreach file [concat $libraries [list $::env(NETLIST) $::env(SPEF) $sdc]] {
  if {![file isfile $file]} {
    fault "missing input $file"
    exit 1
  }
}

# DESIGN
# The functional constraints give the board's drive and 5 pF load on every pin. Their derates, 0.95 early and 1.05
# late on cells and nets, are set again here, so that the check does not rest on the SDC.
foreach library $libraries {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design castine_chip
read_spef $::env(SPEF)
read_sdc $sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sta_preset_clear_arcs_enabled 1

# PARASITICS
set report $out_dir/annotation.rpt
check_annotation $report

# PATHS
# The arrival at the pin is the time from the reset pin's fall, which has no input delay, to the pin's fall.
set report $out_dir/paths.rpt
set handle [open $report w]
puts $handle "The check reads each path's arrival against $limit ns. The required time and slack below are those of the"
puts $handle "reset pins' crossing bound in the functional constraints, which ends at the pins' output delay and does not"
puts $handle "judge a clear that needs no clock."
close $handle
foreach reset $resets {
  foreach pin $pins {
    set path_ends [find_timing_paths -fall_from [get_ports $reset] -fall_to [get_ports $pin] -path_delay max \
                     -unconstrained]
    if {[llength $path_ends] != 1} {
      fault "[llength $path_ends] paths from the fall of $reset to the fall of $pin"
      continue
    }
    set path_end [lindex $path_ends 0]
    set arrival [$path_end data_arrival_time]
    set cells 0
    foreach point [[$path_end path] pins] {
      # A cell's output pin, not the pin's own port.
      if {[get_property $point direction] eq "output" && [string first / [get_full_name $point]] >= 0} {
        incr cells
      }
    }
    set shown [sta::format_time $arrival 3]
    set verdict [expr {$arrival <= $limit * 1e-9 ? "met" : "missed"}]
    puts "result path $reset $pin $shown $cells $verdict"
    if {$verdict ne "met"} {
      fault "$reset to $pin takes $shown ns, over $limit ns"
    }
    report_checks -fall_from [get_ports $reset] -fall_to [get_ports $pin] -path_delay max -unconstrained \
      -format full -fields {fanout cap slew} -digits 3 >> $report
  }
}
puts "result complete"
exit [expr {$faults > 0}]
