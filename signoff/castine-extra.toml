include = ["signoff/castine.limits.toml", "signoff/castine.common.toml", "signoff/castine.frozen.toml"]

# The kit's extra rules, which the release bar leaves out above 10,000 cells, run once on the release
# layout with this configuration.
[decks]
extra_rules = true
