# QUERIES
# The edits name registers, pins and nets of release 1.3's layout, and take spare cells by kind near a place.
namespace eval metal {
  variable taken {}
  variable reach 150
}

proc metal::inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } { error "metal: no cell $name" }
  return $inst
}

# A register by its RTL name, which synthesis extends with the kind of flop
proc metal::register { name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_name [$inst getName]
    if { [$inst findITerm CLK] eq "NULL" } continue
    if { $inst_name eq $name || [string first "$name\$" $inst_name] == 0 } { lappend found $inst }
  }
  if { [llength $found] != 1 } { error "metal: [llength $found] registers named $name" }
  return [lindex $found 0]
}

proc metal::net_of { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } { error "metal: [$inst getName]/$pin is on no net" }
  return [[$iterm getNet] getName]
}

proc metal::q { name } { return [metal::net_of [metal::register $name] Q] }

# Every pin on a net other than its driver, as instance and pin names
proc metal::loads { net_name } {
  set net [[ord::get_db_block] findNet $net_name]
  if { $net eq "NULL" } { error "metal: no net $net_name" }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } { lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] }
  }
  return $loads
}

proc metal::place_of { inst } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# SPARES
# The nearest spare of a kind whose output drives nothing, within reach of the place given in um
proc metal::spare { kind x y } {
  variable taken
  variable reach
  set best ""
  set best_distance $reach
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![regexp "^spare_${kind}_\[0-9\]+\$" $name] || [dict exists $taken $name] } continue
    set used 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } { set used 1 }
    }
    if { $used } continue
    lassign [metal::place_of $inst] spare_x spare_y
    set distance [expr { abs($spare_x - $x) + abs($spare_y - $y) }]
    if { $distance < $best_distance } {
      set best $name
      set best_distance $distance
    }
  }
  if { $best eq "" } { error "metal: no free spare $kind within $reach um of ($x, $y)" }
  dict set taken $best 1
  puts "METAL spare: $best for $kind at [format %.0f $best_distance] um from ([format %.0f $x], [format %.0f $y])"
  return $best
}

# The middle of the cells given, for a spare that joins them
proc metal::middle { args } {
  set xs {}
  set ys {}
  foreach inst $args {
    lassign [metal::place_of $inst] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]
}

# A gate from a spare: its output on a new net, its inputs on the nets given as pin and net pairs
proc metal::gate { kind place output args } {
  lassign $place x y
  set name [metal::spare $kind $x $y]
  metal::add_net $output
  foreach {pin net} $args { metal::connect $name $pin $net }
  set out_pin [expr { $kind in {and2 or2 buf mux2} ? "X" : "Y" }]
  metal::connect $name $out_pin $output
  return $name
}

# Moves each load pin given onto a net
proc metal::move { net loads } {
  foreach load $loads {
    lassign $load inst_name pin
    metal::connect $inst_name $pin $net
  }
}

# The first of the nets given with fewer loads than the kit's fanout limit of 8
proc metal::with_room { nets } {
  foreach net_name $nets {
    if { [llength [metal::loads $net_name]] < 8 } { return $net_name }
  }
  error "metal: no net with room among $nets"
}

# SPARE FLOPS
# A spare flop takes a state bit on the clock leaf given and the first reset net of those given that has room,
# and joins the scan chain after the nearest flop on the same leaf: it takes that flop's successor's scan
# input, and the successor takes the spare's output. Its scan enable is that of the nearest flop whose scan
# enable net has room.
proc metal::flop { place output data clock reset } {
  lassign $place x y
  set name [metal::spare flop $x $y]
  metal::add_net $output
  metal::connect $name D $data
  metal::connect $name CLK $clock
  metal::connect $name RESET_B [metal::with_room $reset]
  metal::connect $name Q $output

  set spare [metal::inst $name]
  set before ""
  set best 1e9
  foreach iterm [[[ord::get_db_block] findNet $clock] getITerms] {
    set inst [$iterm getInst]
    if { [$inst getName] eq $name || [$inst findITerm SCD] eq "NULL" } continue
    set successor [metal::scan_successor $inst]
    if { $successor eq "" } continue
    lassign [metal::place_of $inst] flop_x flop_y
    set distance [expr { abs($flop_x - $x) + abs($flop_y - $y) }]
    if { $distance < $best } {
      set best $distance
      set before $inst
      set after $successor
    }
  }
  if { $before eq "" } { error "metal: no scan flop with a successor on $clock" }
  metal::connect $name SCD [metal::net_of $after SCD]
  set enables {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getName] eq $name || [$inst findITerm SCE] eq "NULL" || [[$inst findITerm SCE] getNet] eq "NULL" } continue
    if { [string match spare_* [$inst getName]] } continue
    lassign [metal::place_of $inst] flop_x flop_y
    lappend enables [list [expr { abs($flop_x - $x) + abs($flop_y - $y) }] [metal::net_of $inst SCE]]
  }
  set enables [lmap entry [lsort -real -index 0 $enables] { lindex $entry 1 }]
  metal::connect $name SCE [metal::with_room [concat [list [metal::net_of $before SCE]] [lrange $enables 0 200]]]
  metal::connect [$after getName] SCD $output
  puts "METAL scan: $name after [$before getName], before [$after getName]"
  return $name
}

# The flop whose scan input the given flop's output drives, directly or through buffers
proc metal::scan_successor { inst } {
  set net [[$inst findITerm Q] getNet]
  for { set depth 0 } { $depth < 4 && $net ne "NULL" } { incr depth } {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } continue
      set load [$iterm getInst]
      if { [[$iterm getMTerm] getName] eq "SCD" } { return $load }
      if { [string match sg13g2_buf_* [[$load getMaster] getName]] || [string match sg13g2_dlygate* [[$load getMaster] getName]] } {
        set next [[$load findITerm X] getNet]
      }
    }
    set net $next
  }
  return ""
}
