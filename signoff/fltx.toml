include = ["signoff/fltx.limits.toml", "signoff/verification.toml", "signoff/faults.toml", "signoff/views.toml"]
design = "design.json"

# release 1.3: a new layout of the 1.2 function with gated memory clocks
[vars]
run = "main"
synth_run = "main"

[files]
synth = "build/flow/$synth_run/1_synth.v"
def = "build/flow/$run/final.def"
gds = "build/flow/$run/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# memories from the build's release, timed by their typical view
[[macro]]
name = "fakeram7_256x32"
lef = "build/memories/fakeram7_256x32.lef"
lib = { typical = "build/memories/fakeram7_256x32.lib" }
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
lef = "build/memories/fakeram7_64x28.lef"
lib = { typical = "build/memories/fakeram7_64x28.lib" }
model = ["tb/models/fakeram7_64x28.sv"]

# crossings with mac_clk, all inside the payload FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_fifo.wr_gray*", "u_ingress.u_fifo.rd_gray*"]
reason = "FIFO pointers in Gray code, each taken by a two-stage synchronizer on the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_fifo.wr_stopped*", "u_ingress.u_fifo.rd_stopped*"]
reason = "stop flags of the FIFO's stop and clear handshake"

# the reset as the FIFO holds it leaves each side from one flip-flop
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_fifo.wr_reset_sent_n*", "u_ingress.u_fifo.rd_reset_sent_n*"]
reason = "each side's held reset, brought into the other side to stop and clear it"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.u_fifo.storage*"]
reason = "FIFO words written on mac_clk; the core-side read register loads one only once the synchronized write pointer has passed it"

# reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axil_rst_n", "mac_rst_n"]
modes = ["func"]
reason = "each pin clears its reset synchronizer asynchronously, which releases on its own clock"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops become scan flip-flops after the floorplan and are stitched by place after global placement; the RTL ties scan_out low"

# responses are OKAY or SLVERR only, so their low bits stay 0
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers OKAY (0) or SLVERR (2), so bit 0 of bresp and rresp is always 0"

# inputs that the register map leaves unused
[[allow]]
what = "unread_input"
names = ["s_axil_awprot", "s_axil_arprot", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]",
  "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "the protection bits are ignored, and no register has a field above bit 23"

# supply feed points on the M9 straps: bumps about 44 um apart on each rail
# in x and 40 um in y, the two rails offset by 22 um; x counts from the die's
# west edge, 3.024 um from the core
[power]
sources.VDD = [
  ["M9", 13.024, 19.8], ["M9", 55.024, 19.8], ["M9", 103.024, 19.8], ["M9", 145.024, 19.8], ["M9", 187.024, 19.8],
  ["M9", 13.024, 59.3], ["M9", 55.024, 59.3], ["M9", 103.024, 59.3], ["M9", 145.024, 59.3], ["M9", 187.024, 59.3],
  ["M9", 13.024, 98.9], ["M9", 55.024, 98.9], ["M9", 103.024, 98.9], ["M9", 145.024, 98.9], ["M9", 187.024, 98.9],
  ["M9", 13.024, 138.4], ["M9", 55.024, 138.4], ["M9", 103.024, 138.4], ["M9", 145.024, 138.4], ["M9", 187.024, 138.4],
]
sources.VSS = [
  ["M9", 28.024, 19.8], ["M9", 82.024, 19.8], ["M9", 124.024, 19.8], ["M9", 166.024, 19.8], ["M9", 208.024, 19.8],
  ["M9", 28.024, 59.3], ["M9", 82.024, 59.3], ["M9", 124.024, 59.3], ["M9", 166.024, 59.3], ["M9", 208.024, 59.3],
  ["M9", 28.024, 98.9], ["M9", 82.024, 98.9], ["M9", 124.024, 98.9], ["M9", 166.024, 98.9], ["M9", 208.024, 98.9],
  ["M9", 28.024, 138.4], ["M9", 82.024, 138.4], ["M9", 124.024, 138.4], ["M9", 166.024, 138.4], ["M9", 208.024, 138.4],
]
