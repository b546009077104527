include = ["signoff/castine.limits.toml", "signoff/castine.common.toml"]
name = "castine"

# Release 1.4 is release 1.3's routed layout with a metal-only ECO. make applies the release 1.4 patches of
# eco/metal/ after release 1.3's to a copy under the build folder, synthesizes that copy as the reference, and
# rewires release 1.3's spare cells on its final database by script.
design = "$build/metal/design.json"

[vars]
build = "build"

[files]
synth = "$build/metal/synth/castine_chip.v"
def = "$build/metal/layout/6_final.def"
gds = "$build/metal/layout/6_final.gds"

# The start is release 1.3's final routed layout. No cell changes: the base layers with their fill, and the
# upper masks (Metal5, TopMetal1, TopMetal2 and the vias to and between them) stay as they are.
[frozen]
start = "$build/eco/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# ECO TARGETS
# From the design plan (Release 1.4 ECO, Targets): spare cells rewired, no cell changed.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 150

[decks]
extra_rules = false

# The input's activity toggle runs on vin_clk through an input reset, so it takes the core's synchronized
# reset, and that reset's release reaches it from core_clk.
[[crossing]]
scheme = "other"
from = ["u_core.u_vin_port.u_rst_core.sync_q"]
to = ["u_core.u_vin_port.vin_toggle"]
reason = "the toggle only marks vin_clk edges for the loss detector; a release inside its recovery window moves the first toggle by one vin_clk edge, and the toggle reaches the core through its own two flops"

[[extra_bench]]
top = "castine_extra_tb"
files = ["$build/metal/src/tb/tb_vout_monitor.sv", "$build/metal/src/tb/tb_spi_dac.sv", "$build/metal/src/tb/tb_reference.sv", "$build/metal/src/tests/extra/castine_extra_tb.sv"]
plusargs = ["+test=loss_regain", "+test=field_edges", "+test=stream_stop_1", "+test=stream_stop_3", "+test=sparse_words", "+test=shut_sections", "+test=field_cut", "+test=vin_reset", "+test=late_field", "+test=ref_edges", "+test=late_field_match", "+test=stream_stop_row", "+test=first_row", "+test=first_row_2", "+test=first_row_12", "+test=stream_stop_next_row", "+test=line_end_28", "+test=line_end_29", "+test=line_end_30", "+test=late_after_loss", "+test=late_after_core_reset", "+test=core_reset_dropped", "+test=core_reset_reply", "+test=late_after_reset_20", "+test=vin_reset_shown", "+test=bist_late_reload"]
