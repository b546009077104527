include = ["signoff/castine.limits.toml", "signoff/castine.common.toml", "signoff/castine-eco.except.toml"]
name = "castine"

# Release 1.3 is release 1.2's routed layout with a functional ECO. make applies the RTL and test patches of
# eco/ to a copy under the build folder, synthesizes that copy as the reference, and carries the change onto
# the frozen database by script.
design = "$build/eco/design.json"

[vars]
build = "build"

[files]
synth = "$build/eco/synth/castine_chip.v"
def = "$build/eco/layout/6_final.def"
gds = "$build/eco/layout/6_final.gds"

# The start is release 1.2's final routed layout. The cells that the patch removes are listed, with their
# reason, in castine-eco.except.toml, which the ECO script writes from its own edits.
[frozen]
start = "$build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# ECO TARGETS
# From the design plan (Release 1.3 ECO, Targets): the patch's cells, the spare bank and the repair's allowance.
[[goal]]
figure = "cells_added"
max = 1700

[[goal]]
figure = "cells_removed"
max = 250

[[goal]]
figure = "nets_rerouted"
max = 1700

[[goal]]
figure = "cells_moved"
max = 0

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
files = ["$build/eco/src/tb/tb_vout_monitor.sv", "$build/eco/src/tb/tb_spi_dac.sv", "$build/eco/src/tb/tb_reference.sv", "$build/eco/src/tests/extra/castine_extra_tb.sv"]
plusargs = ["+test=loss_regain", "+test=field_edges", "+test=stream_stop_1", "+test=stream_stop_3", "+test=sparse_words", "+test=shut_sections", "+test=field_cut", "+test=vin_reset", "+test=late_field", "+test=ref_edges", "+test=late_field_match", "+test=stream_stop_row", "+test=first_row"]

# The committed list of removed cells is the one that the ECO script wrote.
[[rebuilt]]
committed = "signoff/castine-eco.except.toml"
built = "$build/eco/layout/frozen_except.toml"
