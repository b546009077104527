include = ["signoff/castine.limits.toml", "signoff/castine.common.toml", "signoff/castine.frozen.toml"]

# Above 10,000 cells a release leaves the kit's extra rules out, and so do these runs, which keeps the decks
# within the hour. castine-extra.toml runs them.
[decks]
extra_rules = false

# Loss and regain of the input, and the first and last lines of both fields, against the model's cases.
[[extra_bench]]
top = "castine_extra_tb"
files = ["tb/tb_vout_monitor.sv", "tb/tb_spi_dac.sv", "tb/tb_reference.sv", "tests/extra/castine_extra_tb.sv"]
plusargs = ["+test=loss_regain", "+test=field_edges", "+test=stream_stop_1", "+test=stream_stop_3", "+test=sparse_words", "+test=shut_sections", "+test=field_cut", "+test=vin_reset", "+test=late_field", "+test=ref_edges"]
