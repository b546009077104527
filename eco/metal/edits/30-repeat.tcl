# READS OF A REPEAT
# The elastic buffer's line tracking takes rd_req & !probe_retried, so a repeated line neither moves cur_line
# nor counts as a new line. The read itself and its SRAM request keep rd_req.
set rd_req [metal::q u_core.u_vout.u_fetch.rd_req]
set retried [metal::register u_core.u_vout.u_fetch.probe_retried]
# _35962_ is the layout's inverter of probe_retried.
set not_retried [metal::net_of [metal::inst _35962_] Y]
if { [metal::net_of [metal::inst _35962_] A] ne [metal::net_of $retried Q] } { error "metal: _35962_ does not invert probe_retried" }

# The enables of cur_valid, cur_field and cur_line, and the two gates of read_new_line, on rd_req or its buffer
set probe_loads {{clockgate$_329 GATE} {clockgate$_330 GATE} {_21253_ B} {_36076_ D}}
set place [metal::middle {*}[lmap load $probe_loads { metal::inst [lindex $load 0] }]]
metal::gate and2 $place metal_rd_probe A $rd_req B $not_retried
metal::move metal_rd_probe $probe_loads
