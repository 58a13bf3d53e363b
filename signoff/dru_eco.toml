# Llanes-DRU sign-off configuration of ECO E1 (release 1.5)
include = ["signoff/dru.limits.toml", "signoff/dru.common.toml"]
name = "dru-eco"
design = "build/dru/e1/design.json"

# the patched RTL resynthesized, and the base layout changed in its metal
[files]
synth = "build/dru/e1/synth/dru.v"
def = "build/dru/e1/layout/dru.def"
gds = "build/dru/e1/layout/dru.gds"

# a metal-only change of the base layout's final DEF
[frozen]
start = "build/dru/final/dru.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "V7", "V8", "M9"]
reason = "the border rule of the speckle bit is made on spare cells and signal wires of M1 to M7 only, and the supply grid above M7 is held"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the 304 nets that the change touches, and ten neighbours whose wires the
# router moved, which the run record of E1 names
[[goal]]
figure = "nets_rerouted"
max = 314

# hand-off views of the ECO layout, written by make eco-views and copied
# into views/ by make release-views
[[rebuilt]]
committed = "views/dru.lef"
built = "build/dru/e1/views/dru.lef"

[[rebuilt]]
committed = "views/dru.*.lib"
built = "build/dru/e1/views/dru.*.lib"
