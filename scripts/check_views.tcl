set views $::env(VIEWS_DIR)
set step $::env(VIEW_STEP)
set platform $::env(PLATFORM_DIR)
set faults {}
set allowed_messages {}

proc fault {text} {
  lappend ::faults $text
  puts "FAULT $text"
}

# Runs one read and fails it on a Tcl error or on any warning or error that the reader prints.
proc read_view {label script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} error]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$code} {
    fault "$label: $error"
  }
  set count 0
  foreach line [split $text "\n"] {
    if {![regexp {^(Warning|Error)|^\[(WARNING|ERROR) ([A-Z]+-[0-9]+)\]} $line -> - - id]} {
      continue
    }
    if {$id ni $::allowed_messages} {
      incr count
    }
  }
  if {$count > 0} {
    fault "$label: $count warning or error lines"
  }
}

# Finds a port or pin by the name that a report prints. get_pins reads brackets inside an instance name as a
# bus index, so a pin is found through its instance.
proc find_object {name} {
  set divider [string last "/" $name]
  if {$divider < 0} {
    return [get_ports -quiet [string map {\\ ""} $name]]
  }
  set instance [sta::find_instance [string range $name 0 $divider-1]]
  if {$instance eq "NULL"} {
    return ""
  }
  set pin_name [string range $name $divider+1 end]
  foreach pin [get_pins -of_objects $instance] {
    if {[get_name $pin] eq $pin_name} {
      return $pin
    }
  }
  return ""
}

proc finish {} {
  if {[llength $::faults] > 0} {
    puts "VIEWS $::label FAIL ([llength $::faults] faults)"
    exit 1
  }
  puts "VIEWS $::label PASS"
  exit 0
}

# KIT LIBERTY
# The SRAMs' fast view is characterized at -55 C, the nearest to the kit's fast corner.
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set kit_corners {
  slow_1p08V_125C {stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C}
  typ_1p20V_25C   {stdcell typ_1p20V_25C io typ_1p2V_3p3V_25C sram typ_1p20V_25C}
  fast_1p32V_m40C {stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C}
}

proc read_kit_liberty {corner} {
  if {![dict exists $::kit_corners $corner]} {
    fault "no kit Liberty is known for corner $corner"
    finish
  }
  set names [dict get $::kit_corners $corner]
  set files [list $::platform/lib/sg13g2_stdcell_[dict get $names stdcell].lib \
    $::platform/lib/sg13g2_io_[dict get $names io].lib]
  foreach sram $::srams {
    lappend files $::platform/lib/${sram}_[dict get $names sram].lib
  }
  foreach file $files {
    read_view "Liberty [file tail $file]" { read_liberty $file }
  }
}

proc read_netlist {} {
  read_view "netlist" {
    read_verilog $::views/castine_chip.v
    link_design castine_chip
  }
  if {[catch {get_cells -quiet *}]} {
    fault "castine_chip did not link"
    finish
  }
}

# PLACER VIEWS
# The placer reads LEF and the netlist only, so every master warns that it has no Liberty (ORD-2011).
if {$step eq "placement"} {
  set label "placement"
  set allowed_messages {ORD-2011}
  set lef $platform/lef
  foreach file [list $lef/sg13g2_tech.lef $lef/sg13g2_stdcell.lef $lef/sg13g2_io.lef] {
    read_view "LEF [file tail $file]" { read_lef $file }
  }
  foreach sram $srams {
    read_view "LEF $sram" { read_lef $lef/$sram.lef }
  }
  read_view "LEF castine_chip" { read_lef $views/castine_chip.lef }
  read_netlist

  set block [ord::get_db_block]
  set instances [llength [$block getInsts]]
  set netlist_cells [llength [get_cells *]]
  if {$instances != $netlist_cells} {
    fault "$netlist_cells netlist cells but $instances placed instances"
  }
  puts "linked $instances instances"

  # CHIP ABSTRACT
  set master [[ord::get_db] findMaster castine_chip]
  if {$master eq "NULL" || $master eq ""} {
    fault "the chip LEF defines no castine_chip"
    finish
  }
  set abstract_pins [dict create]
  foreach mterm [$master getMTerms] {
    dict set abstract_pins [$mterm getName] $mterm
  }
  set ports {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    lappend ports $name
    if {![dict exists $abstract_pins $name]} {
      fault "port $name is missing from the chip LEF"
      continue
    }
    set mterm [dict get $abstract_pins $name]
    if {[$mterm getIoType] ne [$bterm getIoType]} {
      fault "port $name is [$bterm getIoType] in the netlist and [$mterm getIoType] in the chip LEF"
    }
    set shapes 0
    foreach mpin [$mterm getMPins] {
      incr shapes [llength [$mpin getGeometry]]
    }
    if {$shapes == 0} {
      fault "port $name has no shape in the chip LEF"
    }
  }
  set supplies {}
  dict for {name mterm} $abstract_pins {
    if {$name in $ports} {
      continue
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies $name
    } else {
      fault "chip LEF pin $name is not a port of the netlist"
    }
  }
  puts "chip LEF [$master getType] [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um,\
    [llength $ports] ports, supplies [lsort $supplies]"
  finish
}

# CHIP LIBERTY
if {$step eq "liberty"} {
  set corner $::env(VIEW_CORNER)
  set short [lindex [split $corner _] 0]
  set label "liberty $corner"
  read_kit_liberty $corner
  read_netlist
  read_view "Liberty castine_chip_$short.lib" { read_liberty $views/castine_chip_$short.lib }
  set cell [get_lib_cells -quiet castine_chip/castine_chip]
  if {$cell eq ""} {
    fault "castine_chip_$short.lib defines no castine_chip"
    finish
  }

  set model_pins [dict create]
  foreach pin [get_lib_pins -of_objects $cell] {
    dict set model_pins [get_name $pin] [get_property $pin direction]
  }
  # A bus of the model matches by its base name.
  set ports {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    lappend ports $name [regsub {\[[0-9]+\]$} $name ""]
    if {![dict exists $model_pins $name]} {
      fault "port $name is missing from castine_chip_$short.lib"
    } elseif {[dict get $model_pins $name] ne [get_property $port direction]} {
      fault "port $name is [get_property $port direction] in the netlist and [dict get $model_pins $name] in the model"
    }
  }
  dict for {name direction} $model_pins {
    if {$name ni $ports} {
      fault "model pin $name is not a port of the netlist"
    }
  }
  puts "castine_chip_$short.lib: [llength [get_ports *]] ports checked against [dict size $model_pins] model pins"
  finish
}

# TIMING VIEWS
if {$step ne "timing"} {
  set label $step
  fault "unknown step $step"
  finish
}
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set label "timing $mode $corner"
read_kit_liberty $corner
read_netlist

set unmodelled {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![info exists model($master)]} {
    set model($master) [expr {[get_lib_cells -quiet */$master] ne ""}]
  }
  if {!$model($master)} {
    lappend unmodelled "[get_full_name $cell] ($master)"
  }
}
if {[llength $unmodelled] > 0} {
  fault "[llength $unmodelled] cells without a timing model: [lrange $unmodelled 0 9]"
}
if {[llength $faults] > 0} {
  finish
}

read_view "SPEF castine_chip_$corner.spef" { read_spef $views/castine_chip_$corner.spef }
read_view "SDC castine_chip_$mode.sdc" { read_sdc $views/castine_chip_$mode.sdc }
# The mode constraints leave the clocks ideal, as synthesis reads them. The netlist holds the built tree, so the
# clocks are propagated here.
set_propagated_clock [all_clocks]

# PARASITICS
# A driver with no load needs no parasitics, and a port that sits on its pad cell's own pin has no wire.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unloaded 0
set pad_nets 0
set missing {}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found ([0-9]+) (partially )?unannotated drivers} $line -> count partial]} {
    set section [expr {$partial eq "" ? "unannotated" : "partial"}]
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {$section eq "partial"} {
    lappend missing "$name (partial)"
    continue
  }
  if {$section ne "unannotated"} {
    fault "parasitic annotation line not understood: $line"
    continue
  }
  set object [find_object $name]
  if {$object eq ""} {
    lappend missing $name
    continue
  }
  if {[string first "/" $name] >= 0} {
    set driver $object
    set net [get_nets -quiet -of_objects $object]
  } else {
    set driver ""
    set net [get_nets -quiet [get_full_name $object]]
  }
  if {$net eq "NULL"} {
    set net ""
  }
  if {$driver ne "" && $net eq ""} {
    incr unloaded
    continue
  }
  if {$net eq ""} {
    lappend missing $name
    continue
  }
  set net_pins [get_pins -quiet -of_objects $net]
  set net_ports [get_ports -quiet -of_objects $net]
  if {$driver ne "" && [llength $net_pins] == 1 && [llength $net_ports] == 0} {
    incr unloaded
    continue
  }
  set pad_pins 0
  foreach pin $net_pins {
    if {[get_name $pin] eq "pad" && [string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr pad_pins
    }
  }
  if {[llength $net_ports] == 1 && [llength $net_pins] == 1 && $pad_pins == 1} {
    incr pad_nets
    continue
  }
  lappend missing $name
}
if {$section eq ""} {
  fault "report_parasitic_annotation gave no count"
}
puts "parasitics: $unloaded unloaded drivers and $pad_nets port-to-pad nets without wires"
if {[llength $missing] > 0} {
  fault "[llength $missing] loaded nets without parasitics: [lrange $missing 0 9]"
}

# CONSTRAINTS
# check_setup also lists the forwarded clock ports, which are generated clock sources, and reset synchronizer
# inputs that only a reset pin reaches under set_max_delay. An endpoint passes as a clock source or when the timer
# finds a bounded path to it.
sta::redirect_string_begin
check_setup -verbose
set setup_report [sta::redirect_string_end]
puts -nonewline $setup_report
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set section ""
foreach line [split $setup_report "\n"] {
  if {[regexp {^Warning: There (is|are) [0-9]+ (.*)\.$} $line -> - section]} {
    if {[regexp {loop|generated clock} $section]} {
      fault "check_setup: $line"
    }
    continue
  }
  if {![string match "unconstrained endpoint*" $section] || [string trim $line] eq ""} {
    continue
  }
  set name [string trim $line]
  if {$name in $clock_sources} {
    puts "endpoint $name: generated clock source"
    continue
  }
  set pin [find_object $name]
  set paths {}
  if {$pin ne ""} {
    set paths [find_timing_paths -to $pin -path_delay max]
  }
  if {[llength $paths] > 0} {
    set path [lindex $paths 0]
    puts "endpoint $name: bounded from [get_full_name [get_property $path startpoint]], slack [get_property $path slack]"
    continue
  }
  fault "unconstrained endpoint $name"
}

# SLACK
report_checks -path_delay max -format end
report_checks -path_delay min -format end
set setup [worst_slack -max]
set hold [worst_slack -min]
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
  fault "no constrained path (setup $setup, hold $hold)"
}
puts [format "VIEWS slack %s %s setup %.4f hold %.4f" $mode $corner $setup $hold]
finish
