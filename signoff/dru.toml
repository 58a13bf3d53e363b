# Llanes-DRU sign-off configuration
include = ["signoff/dru.limits.toml", "signoff/dru.common.toml"]
design = "design.json"

[files]
synth = "build/dru/synth/dru.v"
def = "build/dru/final/dru.def"
gds = "build/dru/final/dru.gds"

# views of the base layout, written by make views and kept in views/f25/,
# since views/ holds those of the ECO layout from release 1.5
[[rebuilt]]
committed = "views/f25/dru.lef"
built = "build/dru/views/dru.lef"

[[rebuilt]]
committed = "views/f25/dru.*.lib"
built = "build/dru/views/dru.*.lib"
