# Llanes-DRU sign-off settings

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

# the set-up's copy narrows the supply strips of the kit's view
[[macro]]
name = "fakeregfile_128x64"
lef = "build/dru/setup/lef/fakeregfile_128x64.lef"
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
reason = "Gray-coded pointers of the descriptor FIFO, each through a three-stage dru_sync in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_desc_cdc.g_entry*"]
reason = "FIFO entries written on clk_pix and read on clk_fab only after the synchronized write pointer shows them"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_pix_n", "rst_fab_n"]
reason = "asynchronous reset pins, each released through dru_reset_sync in its own domain and seen by the other domain only through a two-stage dru_sync"

# test mode; scan_en changes between shift and capture and is timed as an
# input of clk_pix in mode shift
[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test mode, set before the clocks start and held for the whole test"

# drivers and loads of every port, from the interface description
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# stream ports keep their functional budgets while the chains shift
[[timing.port]]
name = "s_left_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "s_right_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "m_pix_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "m_desc_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.625]

# reserved port bits of the interface description
[[allow]]
what = "constant_output"
names = ["m_pix_tdata[26]", "m_pix_tdata[27]", "m_pix_tdata[28]", "m_pix_tdata[29]", "m_pix_tdata[30]", "m_pix_tdata[31]"]
reason = "bits 31:26 of an output pixel are zero by the interface description"

# scan ports: functional budgets as the SDC gives them, and the shift budgets
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 4.0]

# registers that synthesis merges
[[retimed]]
registers = ["u_median.*", "u_subpixel.*"]
reason = "synthesis joins equal and complementary registers of the median's rank compares and the fitter's partial products, which the register-by-register check cannot pair; the equivalence check of make equiv proves the placed netlist equal to the RTL"
