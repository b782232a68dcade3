# ----------------------------------------------------------------------------
# amf_top.toml : sign-off configuration of the top level
# ----------------------------------------------------------------------------

include  = "signoff/amf_top.limits.toml"
design   = "designs/amf_top.json"
patience = 3

[files]
synth = "build/amf_top/synth/amf_top.v"
def   = "build/amf_top/final/amf_top.def"
gds   = "build/amf_top/final/amf_top.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/amf_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/amf_top.shift.sdc"]

# ---------------------------------------------------------------- hardened slice and macros
[[macro]]
name  = "amf_slice"
lef   = "build/amf_slice/abstract/amf_slice.lef"
gds   = "build/amf_slice/final/amf_slice.gds"
lib   = { slow = "build/amf_slice/abstract/amf_slice_SS.lib", typical = "build/amf_slice/abstract/amf_slice_TT.lib", fast = "build/amf_slice/abstract/amf_slice_FF.lib" }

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
