# TIMING INPUTS
# What the own timing checks share in reading their inputs: the antenna diodes that a SPEF names, and the
# parasitic annotation of the loaded design. Each check's session defines its own fault procedure.

# The netlist writer leaves out antenna diodes, which are physical cells, so the timer does not find their pins in
# the SPEF. Returns the names that the SPEF itself gives the diode cell, as a dict.
proc spef_antenna_diodes {spef} {
  set indices {}
  set diodes {}
  set handle [open $spef]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*(\d+) (ANTENNA_\d+)$} $line -> index name]} {
      dict set indices $index $name
    } elseif {[regexp {^\*I \*(\d+):\w+ I \*D sg13g2_antennanp$} $line -> index] && [dict exists $indices $index]} {
      dict set diodes [dict get $indices $index] 1
    }
  }
  close $handle
  return $diodes
}

# Every loaded net must be annotated. A pad's outside pin and its port share a net with no wire. The timer's report
# of unannotated drivers is written to the given file and read back line by line.
proc check_annotation {report} {
  report_parasitic_annotation -report_unannotated > $report
  set handle [open $report]
  set section ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
      continue
    }
    if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} {
      fault "unparsed line in $report: $line"
      continue
    }
    if {[get_ports -quiet $name] ne ""} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      fault "unannotated driver $name is not in the netlist"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    if {[get_ports -quiet -of_objects $net] ne ""} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0} {
      fault "net [get_full_name $net] has no parasitics ($section driver $name)"
    }
  }
  close $handle
}
