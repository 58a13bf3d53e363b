# Llanes-DRU sign-off configuration
include = ["signoff/dru.limits.toml", "signoff/dru.common.toml"]
design = "design.json"

[files]
synth = "build/dru/synth/dru.v"
def = "build/dru/final/dru.def"
gds = "build/dru/final/dru.gds"

# hand-off views of the final layout, written by make views and copied into
# views/ by make release-views
[[rebuilt]]
committed = "views/dru.lef"
built = "build/dru/views/dru.lef"

[[rebuilt]]
committed = "views/dru.*.lib"
built = "build/dru/views/dru.*.lib"
