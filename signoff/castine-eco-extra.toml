include = ["signoff/castine.limits.toml", "signoff/castine.common.toml"]

# The kit's extra rules on release 1.3's layout, which the release bar leaves out above 10,000 cells. Only the
# decks are run with this configuration; the design and files are those of castine-eco.toml.
design = "$build/eco/design.json"

[vars]
build = "build"

[files]
synth = "$build/eco/synth/castine_chip.v"
def = "$build/eco/layout/6_final.def"
gds = "$build/eco/layout/6_final.gds"

[decks]
extra_rules = true
