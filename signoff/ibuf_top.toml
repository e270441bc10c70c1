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
