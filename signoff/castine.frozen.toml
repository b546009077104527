# The design of release 1.2 and its layout, as make rebuilds them. The ECO's configuration names its own.
design = "design.json"

[vars]
build = "build"

[files]
synth = "$build/synth/castine_chip.v"
def = "$build/flow/6_final.def"
gds = "$build/flow/6_final.gds"
