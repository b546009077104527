# PAD ORDER
# North and south run west to east, east and west run south to north.
# vin_clk takes the southernmost west site and fs_drop and fs_repeat the westernmost south sites, so the
# vin_clk branch to the handshake flops stays short. The four sites nearest the northeast corner carry signals.
# core_clk stays near the middle of the edge. Four sites further east, above the corridor west of the keep-out,
# the always-running trunk was no cheaper (0.826 mW against 0.812 mW in two layouts of the same RTL), and its
# root and first buffers took tracks in the corridor, the east strip's only way north.
set pad_order(west) {
  vin_clk vin_valid
  vin_data_0 vin_data_1 vin_data_2 vin_data_3 vin_data_4 vin_data_5 vin_data_6 vin_data_7 vin_data_8 vin_data_9
  vdd_w0 vss_w0
  vin_data_10 vin_data_11 vin_data_12 vin_data_13 vin_data_14 vin_data_15 vin_data_16 vin_data_17 vin_data_18 vin_data_19
}
set pad_order(south) {
  fs_drop fs_repeat iovdd_s0 vdd_s0 vss_s0
  adc_clk adc_data_0 adc_data_1 adc_data_2 adc_data_3 adc_data_4
  vdd_s1 vss_s1
  adc_data_5 adc_data_6 adc_data_7 adc_data_8 adc_data_9
}
set pad_order(east) {
  dac_cs_n dac_mosi dac_sclk iovdd_e0 iovss_e0
  vout_data_0 vout_data_1 iovdd_e1 iovss_e1 vout_data_2 vout_data_3
  vdd_e0 vss_e0
  vout_clk vout_data_4 iovdd_e2 iovss_e2 vout_data_5 iovdd_e3 iovss_e3
  vout_data_6 vout_data_7 vout_data_8 vout_data_9
}
set pad_order(north) {
  iovdd_n0 iovss_n0 test_mode scan_en vin_rst_n
  vdd_n0 vss_n0
  core_rst_n core_clk iovdd_n1 iovss_n1 ring_rst_n iovdd_n2 iovss_n2
  ring_clk ring_frame ring_din ring_dout
}

# PAD SUPPLIES
# The pad ring joins these nets by abutment, so they are named before the pads are placed.
add_global_connection -net VDD -inst_pattern u_pad_.* -pin_pattern {^vdd$} -power
add_global_connection -net VSS -inst_pattern u_pad_.* -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -inst_pattern u_pad_.* -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -inst_pattern u_pad_.* -pin_pattern {^iovss$} -ground
global_connect

# PAD ROWS
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pad_master [$db findMaster sg13g2_IOPadIn]
set corner_master [$db findMaster sg13g2_Corner]
set bond_master [$db findMaster bondpad_70x70]
set pad_width [expr {double([$pad_master getWidth]) / $dbu}]
set pad_depth [expr {double([$pad_master getHeight]) / $dbu}]
set corner_size [expr {double([$corner_master getWidth]) / $dbu}]
set bond_size [expr {double([$bond_master getHeight]) / $dbu}]
set seal_ring 70.0
set ring_offset [expr {$bond_size + $seal_ring}]

make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $corner_size -height $corner_size
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $ring_offset

# PAD PLACEMENT
# Pads are spread evenly along each side, so every pair of neighbours has an IO filler between them.
set die [$block getDieArea]
set side_length(north) [expr {double([$die dx]) / $dbu}]
set side_length(south) $side_length(north)
set side_length(east) [expr {double([$die dy]) / $dbu}]
set side_length(west) $side_length(east)
foreach side {north south east west} {
  set names $pad_order($side)
  set count [llength $names]
  if {[llength [lsort -unique $names]] != $count} { error "pads.tcl: a pad is listed twice on the $side side" }
  set start [expr {$ring_offset + $corner_size}]
  set span [expr {$side_length($side) - 2 * $start}]
  set gap [expr {($span - $count * $pad_width) / ($count + 1)}]
  if {$gap < 1.0} { error "pads.tcl: the $side side is $span um long, too short for $count pads" }
  set row IO_[string toupper $side]
  for {set i 0} {$i < $count} {incr i} {
    set name u_pad_[lindex $names $i]
    if {[$block findInst $name] eq "NULL"} { error "pads.tcl: the netlist has no pad $name" }
    set location [expr {floor($start + $gap * ($i + 1) + $pad_width * $i)}]
    place_pad -row $row -location $location $name
  }
}

set placed 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[string match PAD* $type] && $type ne "PAD_SPACER"} {
    if {![$inst isPlaced]} { error "pads.tcl: [$inst getName] has no place in the pad order" }
    incr placed
  }
}
puts "pads.tcl: $placed pads placed"

# CORNERS, FILLERS AND BOND PADS
place_corners sg13g2_Corner
foreach side {north south east west} {
  place_io_fill -row IO_[string toupper $side] sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 u_pad_* -offset [list 5.0 [expr {-$bond_size}]]
remove_io_rows

# PORTS
# Each signal port is one pin on Metal5, the top signal layer, over its pad's own pin at the outer edge of the
# ring. The bond pad beyond it meets the pad in their own metal.
set metal5 [[$db getTech] findLayer Metal5]
set ported 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
  set pad_pin NULL
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      set pad_pin $iterm
    }
  }
  if {$pad_pin eq "NULL"} { error "pads.tcl: port [$bterm getName] reaches no pad" }
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  set box [$pad_pin getBBox]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  $bpin setPlacementStatus FIRM
  incr ported
}
puts "pads.tcl: $ported ports on Metal5 at their pads"
