# ----------------------------------------------------------------------------
# amf_top_eco.toml : sign-off of the top with the register replay ECO
# ----------------------------------------------------------------------------

include  = "signoff/amf_top.limits.toml"
name     = "amf_top"
design   = "designs/amf_top_eco.json"
patience = 3

[files]
synth = "build/eco/synth/amf_top.v"
def   = "build/amf_top_eco/final/amf_top.def"
gds   = "build/amf_top_eco/final/amf_top.gds"

# ---------------------------------------------------------------- ECO
# The ECO adds the served flip-flop and four gates to the frozen top's final
# layout (eco/reg_replay.tcl), and every cell of the start keeps its place.
[frozen]
start  = "build/amf_top/final/amf_top.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]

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

# ---------------------------------------------------------------- structure
# The reserved fields of three interface formats (architecture, interface
# formats) are inputs that nothing reads: the ingress request's two bits
# above the word address, the host-memory response's six between status and
# old word, and the put/fence word's two above its address.
[[allow]]
what   = "unread_input"
names  = ["ing0_data[104]", "ing0_data[105]", "ing1_data[104]", "ing1_data[105]",
          "ing2_data[104]", "ing2_data[105]", "ing3_data[104]", "ing3_data[105]"]
reason = "reserved field of the ingress request"

[[allow]]
what   = "unread_input"
names  = ["hm0_rsp_data[64]", "hm0_rsp_data[65]", "hm0_rsp_data[66]", "hm0_rsp_data[67]", "hm0_rsp_data[68]", "hm0_rsp_data[69]",
          "hm1_rsp_data[64]", "hm1_rsp_data[65]", "hm1_rsp_data[66]", "hm1_rsp_data[67]", "hm1_rsp_data[68]", "hm1_rsp_data[69]"]
reason = "reserved field of the host-memory response"

[[allow]]
what   = "unread_input"
names  = ["pf_data[40]", "pf_data[41]"]
reason = "reserved field of the put/fence word"

# ---------------------------------------------------------------- crossings
# Both resets are asserted at once and released through a two-stage
# synchronizer in the clock that they reset. The synchronizers have no
# bypass and are on no scan chain; in shift mode the resets are held
# inactive, so the entries name the functional mode alone.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stage", "u_core_reset.sync_rst_n"]
modes  = ["func"]
reason = "core reset: asynchronous assertion, release synchronized to clk"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_bridge_reset.stage", "u_bridge_reset.sync_rst_n"]
modes  = ["func"]
reason = "register reset: asynchronous assertion, release synchronized to reg_clk"

# The register access is a four-phase handshake: request is synchronized
# into clk and done back into reg_clk, each by two flip-flops.
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_bridge.request", "u_reg_file.done"]
reason = "handshake of the register access"

# The access fields are held from before request rises until done has come
# back, and the core copies them on the clock gate that request_sync opens.
# The read data is loaded only by an access that is not yet served, and
# holds from then until request falls, through a core reset too, so it is
# stable whenever the clock gate that done_sync opens takes it.
[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge.access_write", "u_reg_bridge.access_addr", "u_reg_bridge.access_wdata"]
to     = ["u_reg_file.copy_write", "u_reg_file.copy_addr", "u_reg_file.copy_wdata"]
reason = "access fields, held through the handshake and copied behind request_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_file.core_rdata"]
to     = ["u_reg_bridge.reg_rdata"]
reason = "read data, held from the access until request falls and taken behind done_sync"

# ---------------------------------------------------------------- power
[power]
workload = "test=workload_hit_storm"
