# FIELD SHOWN
# Set at the line step of the field request line, cleared at the step into a picture line whose
# picture is off. The flop takes the line-step clock and reset of picture_on, so it needs no hold.
set picture_on [metal::register u_core.u_vout.u_timing.picture_on]
set picture_line [metal::register u_core.u_vout.u_timing.picture_line]
set shown_place [metal::place_of $picture_on]

# next_picture & picture_on_next, the D of picture_line
set picture_kept [metal::net_of $picture_line D]
metal::gate xnor2 $shown_place metal_shown_keep \
  A [metal::q u_core.u_vout.u_timing.next_picture] B $picture_kept
set hold_gate [metal::gate and2 $shown_place metal_shown_hold A metal_shown_keep]
metal::gate or2 $shown_place metal_shown_next \
  A [metal::q u_core.u_vout.u_timing.next_fs_req] B metal_shown_hold
metal::flop $shown_place metal_field_shown metal_shown_next \
  [metal::net_of $picture_on CLK] [metal::net_of $picture_on RESET_B]
metal::connect $hold_gate B metal_field_shown

# FIELD COUNTED
# field_shown as it was at the start of the kept field, on the elastic write-side clock
set drop_sent [metal::register u_core.u_elastic.drop_sent]
# !overrun, the nand2 that feeds the overrun count's gate, drop_sent and the drop request
set overrun_n [metal::inst eco_21378_]
set counted_place [metal::place_of $drop_sent]

# field_restart, field_first & (recentre | field_keep), from release 1.3's ECO logic
set field_restart eco_01776_
set counted_mux [metal::gate mux2 $counted_place metal_counted_next \
  S $field_restart A1 metal_field_shown]
# Any register of the write-side block gives the reset, since drop_sent's net is full.
set block_resets [lmap name {drop_sent field_open recentre field_cut write_active} {
  metal::net_of [metal::register u_core.u_elastic.$name] RESET_B }]
metal::flop $counted_place metal_field_counted metal_counted_next [metal::net_of $drop_sent CLK] $block_resets
metal::connect $counted_mux A0 metal_field_counted
# The overrun gate lies about 500 um away, beyond the flop's drive.
metal::gate buf $counted_place metal_field_counted_far A metal_field_counted

# OVERRUN GATING
# The field flags are steady over a line, so they join the late overrun term in the last gate.
set overrun_place [metal::place_of $overrun_n]
metal::gate and2 $overrun_place metal_overrun_allowed A metal_field_shown B metal_field_counted_far
metal::gate and2 $overrun_place metal_overrun_b A [metal::net_of $overrun_n B] B metal_overrun_allowed
metal::connect [$overrun_n getName] B metal_overrun_b
