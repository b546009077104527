set modes {func shift bist capture}
set corners {slow_1p08V_125C fast_1p32V_m40C}
set script [file normalize [info script]]
source [file join [file dirname $script] sta_inputs.tcl]

# DRIVER
# Each mode and corner is timed in a session of its own, which runs this script again, because one timing
# session holds one set of constraints.
if {![info exists ::env(RESET_TIMING_MODE)]} {
  foreach name {NETLIST SPEF_DIR PLATFORM_DIR PDK_ROOT OUT_DIR} {
    if {![info exists ::env($name)]} {
      puts "FAIL reset timing: $name is not set"
      exit 1
    }
  }
  set out_dir $::env(OUT_DIR)
  file mkdir $out_dir
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
  set failures {}
  set rows {}
  set paths {}
  set flops {}
  set started [clock seconds]

  foreach corner $corners {
    set diodes {}
    foreach mode $modes {
      set log $out_dir/$mode.$corner.log
      set ::env(RESET_TIMING_MODE) $mode
      set ::env(RESET_TIMING_CORNER) $corner
      set session_start [clock seconds]
      set code [catch {exec timeout 1800 [info nameofexecutable] -no_init -no_splash -threads $threads -exit $script \
                         >& $log}]
      set seconds [expr {[clock seconds] - $session_start}]

      # Session log
      # Every line is the session's own or a known reader warning, and anything else fails as unparsed.
      set row [dict create setup - hold - recovery - through_setup - removal - through_hold - endpoints - \
                 seconds $seconds]
      set missing {}
      set complete 0
      set faults 0
      set handle [open $log]
      while {[gets $handle line] >= 0} {
        if {[regexp {^result worst (setup|hold) (clear|through) (\S+)$} $line -> check kind slack]} {
          set key [dict get {setup,clear recovery setup,through through_setup hold,clear removal hold,through
                             through_hold} $check,$kind]
          dict set row $key $slack
        } elseif {[regexp {^result total (setup|hold) (\S+)$} $line -> check slack]} {
          dict set row $check $slack
        } elseif {[regexp {^result endpoints (\d+) (\d+)$} $line -> setup_ends hold_ends]} {
          dict set row endpoints "$setup_ends/$hold_ends"
          set complete 1
        } elseif {[regexp {^result path (setup|hold) (\S+) (\d+) (\d+) (\S+) (\S+) (\S+)$} $line -> check slack depth \
                     tree start clear end]} {
          lappend paths [format "%-8s %-16s %-5s %7s ns  depth %2d (%2d to the clear pin)  %s -> %s -> %s" \
                           $mode $corner $check $slack $depth $tree $start $clear $end]
        } elseif {[regexp {^result flop (\S+) (\S+) (\d+)$} $line -> flop clock count]} {
          dict set flops $flop "$clock, $count clear pins"
        } elseif {[regexp {^fail (.*)$} $line -> message]} {
          lappend failures "$mode $corner: $message"
          incr faults
        } elseif {[regexp {^Warning 16(48|50): \S+ line \d+, (instance|net) (ANTENNA_\d+)(:\w+)? not found\.$} $line \
                     -> number kind name]} {
          # The netlist writer leaves out antenna diodes, which are physical cells, so their pins in the SPEF
          # are not found. Only names that the SPEF itself gives the diode cell pass.
          lappend missing $name
        } else {
          lappend failures "$mode $corner: unparsed line in $log: $line"
        }
      }
      close $handle
      if {!$complete || ($code && !$faults)} {
        lappend failures "$mode $corner: the timing session ended without its results ($log)"
      }

      # Antenna diodes in the SPEF
      if {[llength $missing]} {
        if {![dict size $diodes]} {
          set diodes [spef_antenna_diodes $::env(SPEF_DIR)/$corner.spef]
        }
        foreach name [lsort -unique $missing] {
          if {![dict exists $diodes $name]} {
            lappend failures "$mode $corner: $name of the SPEF is not in the netlist"
          }
        }
      }
      lappend rows [list $mode $corner $row]
    }
  }

  # Table
  dict for {flop text} $flops {
    puts "$flop ($text)"
  }
  puts ""
  puts [format "%-8s %-16s %9s %9s %9s %9s %9s %9s %9s %7s" mode corner "setup ns" "hold ns" recovery \
          "via Q" removal "via Q" endpoints seconds]
  foreach entry $rows {
    lassign $entry mode corner row
    puts [format "%-8s %-16s %9s %9s %9s %9s %9s %9s %9s %7s" $mode $corner [dict get $row setup] \
            [dict get $row hold] [dict get $row recovery] [dict get $row through_setup] [dict get $row removal] \
            [dict get $row through_hold] [dict get $row endpoints] [dict get $row seconds]]
  }
  puts ""
  foreach path $paths {
    puts $path
  }
  puts ""
  foreach failure $failures {
    puts "FAIL $failure"
  }
  set elapsed [expr {[clock seconds] - $started}]
  if {[llength $failures]} {
    puts "FAIL reset timing: [llength $failures] faults in [llength $rows] sessions, $elapsed s"
    exit 1
  }
  puts "PASS reset timing: [llength $rows] sessions, $elapsed s"
  exit 0
}

# SESSION
set faults 0
proc fault {message} {
  incr ::faults
  puts "fail $message"
}

set mode $::env(RESET_TIMING_MODE)
set corner $::env(RESET_TIMING_CORNER)
set out_dir $::env(OUT_DIR)

# INPUTS
# The kit's fast SRAM views are at -55 C, as in the layout flow.
set views [dict get {
  slow_1p08V_125C {io slow_1p08V_3p0V_125C sram slow_1p08V_125C}
  fast_1p32V_m40C {io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C}
} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib
set libraries [list $lib_dir/sg13g2_stdcell_$corner.lib \
                 $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_[dict get $views io].lib \
                 flow/views/bondpad_70x70.lib]
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  lappend libraries $lib_dir/${sram}_[dict get $views sram].lib
}
set spef $::env(SPEF_DIR)/$corner.spef
set sdc constraints/castine_$mode.sdc
foreach file [concat $libraries [list $::env(NETLIST) $spef $sdc]] {
  if {![file isfile $file]} {
    fault "missing input $file"
    exit 1
  }
}

# DESIGN
foreach library $libraries {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design castine_chip
read_spef $spef
read_sdc $sdc
set_propagated_clock [all_clocks]

# The specification's margins are set again over the mode's own, so that the check does not rest on the SDC.
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Clear arcs and their checks
set sta_recovery_removal_checks_enabled 1
set sta_preset_clear_arcs_enabled 1

# PARASITICS
set report $out_dir/$mode.$corner.annotation.rpt
check_annotation $report

# CROSSED-RESET FLOPS
# The output register of each synchronizer that samples the other side's reset pin is the one whose loads lie
# outside the synchronizer.
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set flops {}
foreach instance {u_core.u_vin_port.u_rst_rd u_core.u_elastic.u_request.u_rst_sync u_core.u_ring_node.u_link_core_rst} {
  set stages {}
  foreach cell [get_cells -quiet $instance.*] {
    if {[dict exists $registers [get_full_name $cell]]} {
      lappend stages [get_full_name $cell]
    }
  }
  set outputs {}
  foreach stage $stages {
    foreach pin [get_fanout -from [get_pins -of_objects [get_cells $stage] -filter "direction==output"] -flat \
                   -endpoints_only -trace_arcs timing] {
      if {[get_full_name [get_cells -of_objects $pin]] ni $stages} {
        lappend outputs $stage
        break
      }
    }
  }
  if {[llength $outputs] != 1} {
    fault "$instance has [llength $stages] registers and [llength $outputs] output registers"
    continue
  }
  lappend flops [lindex $outputs 0]
}

# CLEAR FAN-OUT
# The clear pins below each flop, and every endpoint that the cleared registers' outputs reach.
set clears {}
set reached {}
foreach flop $flops {
  set output [get_pins -of_objects [get_cells $flop] -filter "direction==output"]
  dict set clears $flop {}
  dict set reached $flop {}
  set cleared {}
  foreach pin [get_fanout -from $output -flat -endpoints_only -trace_arcs timing] {
    foreach edge [get_timing_edges -from $pin] {
      if {[$edge role] eq "Reg Set/Clr"} {
        dict lappend clears $flop [get_full_name $pin]
        lappend cleared [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==output"]
        break
      }
    }
  }
  if {![llength [dict get $clears $flop]]} {
    fault "$flop clears no register"
    continue
  }
  foreach pin [get_fanout -from [concat {*}$cleared] -flat -endpoints_only -trace_arcs timing] {
    dict lappend reached $flop [get_full_name $pin]
  }
}

# PATHS THROUGH CLEAR PINS
# Cells between the start and the end of a path, and before the clear pin that it passes. The timer frees its
# paths at the next search, so each is read here.
proc path_figures {path_end clear_pins} {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [$path_end pin]]
  set points [lmap pin [lreverse [[$path_end path] pins]] {get_full_name $pin}]
  set depth 0
  set tree ""
  set clear $end
  foreach name [lrange $points [expr {[lsearch -exact $points $start] + 1}] end-1] {
    if {$tree eq "" && [dict exists $clear_pins $name]} {
      set clear $name
      set tree $depth
    }
    if {[get_property [get_pins $name] direction] eq "output"} {
      incr depth
    }
  }
  if {$tree eq ""} {
    set tree $depth
  }
  return [list [$path_end slack] $depth $tree $clear $end]
}

set all_clears {}
dict for {flop pins} $clears {
  foreach pin $pins {
    dict set all_clears $pin $flop
  }
}
set worst {}
set endpoints {setup 0 hold 0}
foreach flop [dict keys $clears] {
  set pins [dict get $clears $flop]
  if {![llength $pins]} {
    continue
  }
  foreach {delay check} {max setup min hold} {
    set checked {}
    set path_ends [find_timing_paths -from [get_cells $flop] -through [get_pins $pins] -path_delay $delay \
                     -group_path_count 1000000 -endpoint_path_count 1 -unconstrained]
    if {![llength $path_ends]} {
      fault "no $check path from $flop through its [llength $pins] clear pins"
      continue
    }
    if {$check eq "setup"} {
      set clock [get_property [lindex $path_ends 0] startpoint_clock]
      puts "result flop $flop [expr {$clock eq "" ? "none" : [get_name $clock]}] [llength $pins]"
    }
    foreach path_end $path_ends {
      set end [get_full_name [$path_end pin]]
      if {[$path_end is_unconstrained]} {
        fault "unconstrained $check path from $flop to $end"
        continue
      }
      dict incr endpoints $check
      set kind [expr {[dict exists $all_clears $end] ? "clear" : "through"}]
      dict set checked $end 1
      if {![dict exists $worst $check,$kind] || [$path_end slack] < [lindex [dict get $worst $check,$kind] 0]} {
        dict set worst $check,$kind [concat [path_figures $path_end $all_clears] [list $flop]]
      }
    }
    foreach pin $pins {
      if {![dict exists $checked $pin]} {
        fault "the [expr {$check eq "setup" ? "recovery" : "removal"}] check at $pin is not timed"
      }
    }
    if {$check eq "setup"} {
      foreach pin [dict get $reached $flop] {
        if {![dict exists $checked $pin]} {
          fault "no setup path is timed from $flop through a clear pin to $pin"
        }
      }
    }
  }
}

# RESULTS
foreach check {setup hold} {
  set total ""
  foreach kind {clear through} {
    if {![dict exists $worst $check,$kind]} {
      puts "result worst $check $kind -"
      continue
    }
    set figures [dict get $worst $check,$kind]
    puts "result worst $check $kind [sta::format_time [lindex $figures 0] 3]"
    if {$total eq "" || [lindex $figures 0] < [lindex $total 0]} {
      set total $figures
    }
  }
  if {$total eq ""} {
    fault "no $check path through a clear pin"
    continue
  }
  lassign $total slack depth tree clear end flop
  set shown [sta::format_time $slack 3]
  puts "result total $check $shown"
  puts "result path $check $shown $depth $tree $flop $clear $end"
  if {$slack < 0} {
    fault "$check slack $shown ns from $flop through $clear to $end"
  }
}
puts "result endpoints [dict get $endpoints setup] [dict get $endpoints hold]"

# Worst paths for reading
if {[dict size $all_clears]} {
  set report $out_dir/$mode.$corner.paths.rpt
  set all_flops [get_cells [dict keys $clears]]
  set all_pins [get_pins [dict keys $all_clears]]
  report_checks -from $all_flops -through $all_pins -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -sort_by_slack -format full_clock_expanded -fields {fanout slew cap} -digits 3 > $report
  report_checks -from $all_flops -through $all_pins -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -sort_by_slack -format full_clock_expanded -fields {fanout slew cap} -digits 3 >> $report
}
exit [expr {$faults > 0}]
