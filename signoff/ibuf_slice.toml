include = "signoff/ibuf_slice.limits.toml"
design = "designs/ibuf_slice.json"
patience = 2

[files]
synth = "build/flow/results/asap7/ibuf_slice/base/1_2_yosys.v"
odb = "build/flow/results/asap7/ibuf_slice/base/6_final.odb"
gds = "build/flow/results/asap7/ibuf_slice/base/6_final.gds"

# Buffer SRAMs and descriptor and class tables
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
sdc = ["constraints/ibuf_slice.sdc"]
vars = { IBUF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ibuf_slice.sdc"]
vars = { IBUF_MODE = "shift" }

# Port budgets, derived from the top's budgets and its floorplan

# Ingress: the top's 450 ps at the die edge, plus about 130 ps for the port buffer, the wire and
# the clock derates that the top's port paths do not share with the slice's tree (top-route-7)
[[timing.port]]
name = "in_*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
input_ns = [0.0, 0.58]
output_ns = [0.0, 0.5]

# Slice reset comes from a register of its own in the spine, beside the slice
[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
input_ns = [0.0, 0.25]

# Offer and take cross the spine in a cycle of their own, as in the slice's constraints
[[timing.port]]
name = "offer_*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
output_ns = [0.0, 0.88]

[[timing.port]]
name = "take*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
input_ns = [0.0, 0.65]

# The top's 8-to-1 uplink multiplexer sits before its output register
[[timing.port]]
name = "ro_*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
output_ns = [0.0, 0.78]

# Configuration bus to and from registers in the spine
[[timing.port]]
name = "cfg_*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.7]

# Egress bus: the top's 610 ps in and 450 ps out, with a channel of at most 12 um between slices
[[timing.port]]
name = "pt_in_*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
input_ns = [0.0, 0.666]

[[timing.port]]
name = "pt_out_*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
output_ns = [0.0, 0.5]

# Scan and test controls, as at the top
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = "test_mode"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
input_pct = [0, 30]

[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Test mode at the slice pins
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "The slice has no test clock mux and no reset bypass, so nothing inside reads test_mode. The pin is kept so that the slice's test controls match the top's, and the chains are stitched without it."

# Scan flops and their chains
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace the plain flops after the floorplan. After detailed placement, eight chains are stitched by location, each from a buffered scan_in bit to a buffered scan_out bit in place of the RTL's tie to 0."
