# ----------------------------------------------------------------------------
# amf_slice.toml : sign-off configuration of the slice partition
# ----------------------------------------------------------------------------

include  = "signoff/amf_slice.limits.toml"
design   = "designs/amf_slice.json"
patience = 2

[files]
synth = "build/amf_slice/synth/amf_slice.v"
def   = "build/amf_slice/final/amf_slice.def"
gds   = "build/amf_slice/final/amf_slice.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/amf_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/amf_slice.shift.sdc"]

# ---------------------------------------------------------------- port budgets
# Derived from the top's paths (constraints document, section 5). Every
# output leaves from a flip-flop, and the top keeps 660 ps after the pin.
[[timing.port]]
name     = "req_*"
modes    = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name     = "rsp_*"
modes    = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.417]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.350]
output_ns = [0.0, 0.660]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.sv"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after the floorplan"

# ---------------------------------------------------------------- power
[power]
workload = "test=workload_hit_storm"
