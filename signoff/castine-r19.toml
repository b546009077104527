include = ["signoff/castine.limits.toml", "signoff/castine.common.toml"]
name = "castine"

# Release 1.9 is release 1.8's final layout with the paths from the reset pins to fs_drop and fs_repeat drawn again by
# an ECO stage. make applies the patches of eco/, eco/metal/, eco/release-1.5/, eco/release-1.6/ and eco/release-1.7/
# in that order to a copy under the build folder, lays the copy out as release 1.7 with the flow, which times the
# crossed-reset paths, and its ECO stage, draws the grid of that layout again as release 1.8, and then repairs the
# reset paths to the frame-store pins, each in a folder of its own. The netlist of synthesis is release 1.7's.
design = "$build/release-1.7/design.json"

[vars]
build = "build"

[files]
synth = "$build/release-1.7/synth/castine_chip.v"
def = "$build/release-1.9/flow/6_final.def"
gds = "$build/release-1.9/flow/6_final.gds"

[decks]
extra_rules = false

# The input's activity toggle runs on vin_clk through an input reset, so it takes the core's synchronized
# reset, and that reset's release reaches it from core_clk.
[[crossing]]
scheme = "other"
from = ["u_core.u_vin_port.u_rst_core.sync_q"]
to = ["u_core.u_vin_port.vin_toggle"]
reason = "the toggle only marks vin_clk edges for the loss detector; a release inside its recovery window moves the first toggle by one vin_clk edge, and the toggle reaches the core through its own two flops"

# The request path's record of a stopped vin_clk clears the frame-store port's stop synchronizer at once, while
# vin_clk is stopped, and is released through its two flops on vin_clk.
[[crossing]]
scheme = "reset"
from = ["u_core.u_elastic.u_request.clock_stopped"]
reason = "a level set while vin_clk is missing and cleared only at the next launch; it clears the two flops of the port's stop synchronizer and is released through them, and the port reads their output only when it decides on a toggle, at the fourth vin_clk edge after that toggle's launch at the earliest"

[[extra_bench]]
top = "castine_extra_tb"
files = ["$build/release-1.7/src/tb/tb_vout_monitor.sv", "$build/release-1.7/src/tb/tb_spi_dac.sv", "$build/release-1.7/src/tb/tb_reference.sv", "$build/release-1.7/src/tests/extra/castine_extra_tb.sv"]
plusargs = ["+test=loss_regain", "+test=field_edges", "+test=stream_stop_1", "+test=stream_stop_3", "+test=sparse_words", "+test=shut_sections", "+test=field_cut", "+test=vin_reset", "+test=late_field", "+test=ref_edges", "+test=late_field_match", "+test=stream_stop_row", "+test=first_row", "+test=first_row_2", "+test=first_row_12", "+test=stream_stop_next_row", "+test=line_end_28", "+test=line_end_29", "+test=line_end_30", "+test=late_after_loss", "+test=late_after_core_reset", "+test=core_reset_dropped", "+test=core_reset_reply", "+test=late_after_reset_20", "+test=vin_reset_shown", "+test=bist_late_reload", "+test=older_line_gap", "+test=older_line_parity", "+test=idle_gap_pacing", "+test=open_row_flush", "+test=open_row_cut", "+test=last_whole_word", "+test=request_while_stopped", "+test=reference_renumbered", "+test=clock_phases_reset", "+test=first_words_reset", "+test=cut_underrun", "+test=bist_done_cleared", "+test=drop_at_stop", "+test=field_at_stop", "+test=field_lead_slow"]
