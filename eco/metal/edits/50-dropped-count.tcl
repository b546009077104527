# WRITE WAS OPEN
# write_open one vin_clk edge late, on the leaf and reset of its own synchronizer
set write_sync [metal::register u_core.u_vin_port.u_sync_write_open.q]
set write_open [metal::q u_core.u_vin_port.u_sync_write_open.q]
set sync_place [metal::place_of $write_sync]
# Before the new flop, the synchronizer output has one load, the inverter that gives !write_open.
set write_closed [metal::net_of [metal::inst [lindex [metal::loads $write_open] 0 0]] Y]
metal::flop $sync_place metal_write_was_open $write_open \
  [metal::net_of $write_sync CLK] [metal::net_of $write_sync RESET_B]

# DROP RESTART
metal::gate and2 $sync_place metal_drop_restart A metal_write_was_open B $write_closed

# INCREMENT TERM
# nand2 of !write_open and capture_valid, the count's increment term and gate enable
set increment [metal::inst _21488_]
metal::gate nor2 [metal::place_of $increment] metal_count_open A $write_open B metal_write_was_open
metal::connect [$increment getName] A metal_count_open

# CUT END
# !cut_end, the buffered nand3b of !code_seen, the EAV bit and capture_data[16]
set cut_end_n net8067
set cut_end_loads [metal::loads $cut_end_n]
set cut_end_place [metal::middle {*}[lmap load $cut_end_loads { metal::inst [lindex $load 0] }]]
metal::gate or2 $cut_end_place metal_cut_end_n \
  A $cut_end_n B metal_drop_restart
metal::move metal_cut_end_n $cut_end_loads

# DROP TAKE
# Only the count's cone sees the restart as a take: the nor2b of the drop gate enable (_21490_)
# and the hold term of drop_pending[15] (_29732_). drop_value, drop_taken and drop_take_seen keep
# the plain take, because a short core reset can release them before the restart edge.
set drop_take [metal::net_of [metal::register u_core.u_vin_port.drop_take_seen] D]
set take_loads {{_21490_ A} {_29732_ B}}
metal::gate or2 [metal::middle [metal::inst _21490_] [metal::inst _29732_]] metal_drop_take \
  A $drop_take B metal_drop_restart
metal::move metal_drop_take $take_loads
