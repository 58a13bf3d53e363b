# Llanes-DRU sign-off configuration
include = "signoff/dru.limits.toml"
design = "design.json"

[files]
synth = "build/dru/synth/dru.v"
def = "build/dru/place/dru.def"
gds = "build/dru/final/dru.gds"

# functional timing first, then scan shift
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# kit memories with own simulation models
[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; the RTL leaves scan_in unread and ties scan_out low"

# descriptor FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_desc_cdc.wr_gray", "u_desc_cdc.rd_gray"]
reason = "Gray-coded pointers of the descriptor FIFO, each through a two-stage dru_sync in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_desc_cdc.g_entry*"]
reason = "FIFO entries written on clk_pix and read on clk_fab only after the synchronized write pointer shows them"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_pix_n", "rst_fab_n"]
reason = "asynchronous reset pins, each released through dru_reset_sync in every domain that it resets"

# test controls
[[crossing]]
scheme = "static"
from = ["scan_en", "test_mode"]
reason = "test controls, set before the clocks start and held for the whole test"
