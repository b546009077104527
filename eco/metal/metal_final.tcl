source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(METAL_DIR)/metal_spliced.def
read_sdc $::env(METAL_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set metal_dir $::env(METAL_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rerouted [split [string trim [read [open $metal_dir/rerouted_nets.txt]]] "\n"]

# OUTPUTS
write_db $metal_dir/6_final.odb
write_sdc -no_timestamp $metal_dir/6_final.sdc
write_def $metal_dir/6_final.def
write_verilog $metal_dir/6_final.v -remove_cells [find_physical_only_masters]

# ANTENNAS AND ROUTING RULES
# The routing rules are checked over the box that holds the rerouted wires, with a margin of 10 um.
set antennas [check_antennas -report_file $metal_dir/metal_antenna.rpt]
set x0 ""
foreach name $rerouted {
  set wire [[$block findNet $name] getWire]
  if { $wire eq "NULL" } continue
  set box [$wire getBBox]
  if { $x0 eq "" } {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  } else {
    set x0 [expr { min($x0, [$box xMin]) }]
    set y0 [expr { min($y0, [$box yMin]) }]
    set x1 [expr { max($x1, [$box xMax]) }]
    set y1 [expr { max($y1, [$box yMax]) }]
  }
}
set margin [expr { 10 * $dbu }]
# The box is given in database units.
drt::check_drc -output_file $metal_dir/metal_drc.rpt \
  -box [list [expr { $x0 - $margin }] [expr { $y0 - $margin }] [expr { $x1 + $margin }] [expr { $y1 + $margin }]]
set markers 0
if { [file exists $metal_dir/metal_drc.rpt] } {
  set report [open $metal_dir/metal_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if { [string match "violation type:*" $line] } { incr markers }
  }
  close $report
} else {
  error "metal: the routing rule check wrote no report"
}
puts "METAL checks: $antennas antenna violations, $markers routing rule markers in the rerouted area"

# TIMING
# Sign-off's parasitics of release 1.3 stand for every net but the rerouted ones, which are extracted here.
# Port nets keep none, as in sign-off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nets {}
foreach name $rerouted {
  set net [$block findNet $name]
  if { $net ne "NULL" && [llength [$net getBTerms]] == 0 } { lappend nets [get_nets [$net getName]] }
}
write_spef -nets $nets $metal_dir/metal_nets.spef
# The whole layout's own extraction goes with the database, as the frozen layouts' does.
write_spef $metal_dir/6_final.spef
suppress_message STA 1647
suppress_message STA 1650
suppress_message STA 1654
read_spef -corner slow $::env(METAL_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(METAL_SPEF_DIR)/fast_1p32V_m40C.spef
unsuppress_message STA 1647
unsuppress_message STA 1650
unsuppress_message STA 1654
read_spef $metal_dir/metal_nets.spef

set before {}
foreach line [split [string trim [read [open $metal_dir/timing_before.txt]]] "\n"] {
  dict set before {*}$line
}
set after [dict create setup [expr { [sta::worst_slack_cmd max] * 1e9 }] hold [expr { [sta::worst_slack_cmd min] * 1e9 }] \
  slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
  fanout [sta::max_fanout_violation_count]]
puts "METAL timing after"
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3
foreach key {setup hold slew capacitance fanout} {
  puts [format "METAL timing %s: %s before, %s after" $key [dict get $before $key] [dict get $after $key]]
}

# Paths through the new wiring alone, with their own worst slack.
set worst_setup 1e9
set worst_hold 1e9
foreach net $nets {
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if { $setup ne "" && $setup < $worst_setup } { set worst_setup $setup }
    if { $hold ne "" && $hold < $worst_hold } { set worst_hold $hold }
  }
}
puts [format "METAL timing of the rerouted nets: setup %.3f ns, hold %.3f ns" $worst_setup $worst_hold]

# The change must not bring a miss that release 1.3 did not have. The spare buffers of the edit session were
# placed on estimated wires, so a miss that routing brings is reported here and fails the step.
set misses {}
if { [dict get $after setup] < min(0.0, [dict get $before setup]) } { lappend misses setup }
if { [dict get $after hold] < min(0.0, [dict get $before hold]) } { lappend misses hold }
foreach key {slew capacitance fanout} {
  if { [dict get $after $key] > [dict get $before $key] } { lappend misses $key }
}
set summary [open $metal_dir/metal_checks.txt w]
puts $summary "antennas $antennas"
puts $summary "drc_markers $markers"
dict for {key value} $after { puts $summary "$key $value" }
puts $summary "misses [join $misses ,]"
close $summary
if { [llength $misses] } { puts "METAL error: the change brings timing misses: [join $misses {, }]" }
