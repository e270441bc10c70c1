include = ["signoff/ibuf_top.limits.toml", "signoff/ibuf_top.bumps.toml"]
design = "designs/ibuf_top.json"
patience = 4

[files]
synth = "build/flow/results/asap7/ibuf_top/base/1_2_yosys.v"
odb = "build/flow/results/asap7/ibuf_top/base/6_final.odb"
gds = "build/flow/results/asap7/ibuf_top/base/6_final.gds"

# Hardened slice, placed eight times
[[macro]]
name = "ibuf_slice"
lef = "build/flow/ibuf_slice/final_views/ibuf_slice.lef"
gds = "build/flow/results/asap7/ibuf_slice/base/6_final.gds"
lib = { slow = "build/flow/ibuf_slice/final_views/ibuf_slice_slow.lib", typical = "build/flow/ibuf_slice/final_views/ibuf_slice_typical.lib", fast = "build/flow/ibuf_slice/final_views/ibuf_slice_fast.lib" }
report = "build/signoff/ibuf_slice/report.json"

# Memories inside the slice
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ibuf_top.sdc"]
vars = { IBUF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ibuf_top.sdc"]
vars = { IBUF_MODE = "shift" }

# Reset pins are asynchronous, and both edges pass a two-register synchronizer in their own domain
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, synchronized on both edges"

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties scan_out low until the chains are stitched after placement"

# The AXI4-Lite slave answers OKAY (2'b00) or SLVERR (2'b10) only, so bit 0 of each response is 0,
# and it ignores the protection inputs, as the interface specification states.
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "The slave answers only OKAY (2'b00) or SLVERR (2'b10), so bit 0 of each response is always 0."

[[allow]]
what = "unread_input"
names = ["s_axi_arprot[0]", "s_axi_arprot[1]", "s_axi_arprot[2]", "s_axi_awprot[0]", "s_axi_awprot[1]", "s_axi_awprot[2]"]
reason = "The slave ignores the AXI protection attributes, as the interface specification states."

# Bump feed points, written by the grid stage
[[rebuilt]]
committed = "signoff/ibuf_top.bumps.toml"
built = "build/flow/results/asap7/ibuf_top/base/bump_sources.toml"
