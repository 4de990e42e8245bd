include = ["signoff/fltx.limits.toml", "signoff/verification.toml", "signoff/faults.toml", "signoff/views.toml"]
design = "design.json"

# release 1.3: a new layout of the 1.2 function with gated memory clocks
[vars]
run = "main"
synth_run = "main"
stage = "final"

[files]
synth = "build/flow/$synth_run/1_synth.v"
def = "build/flow/$run/$stage.def"
gds = "build/flow/$run/$stage.gds"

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

# the write side's reset as the FIFO holds it leaves from one flip-flop
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_fifo.wr_reset_sent_n*"]
reason = "the write side's held reset, brought into the read side to stop and clear it"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.u_fifo.storage*"]
reason = "FIFO words written on mac_clk; the core-side read register loads one only once the synchronized write pointer has passed it"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.u_fifo.wr_restart*"]
reason = "the write side's restart point after a core reset; the read side loads it at every edge while the write side's stop flag shows high through its synchronizer, it changes only at the flag's rise or while the flag is up, and the flag stays up at least 7 ns after its last change"

# reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axil_rst_n", "mac_rst_n"]
modes = ["func"]
reason = "each pin clears its reset synchronizers asynchronously, which release on their own clocks; core_rst_n also clears one on mac_clk for the FIFO's write side and a second one on core_clk that marks each fall"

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

# supply feed points on the M9 straps, written by scripts/feed_points.py
# from the final DEF: bumps on a checkerboard, the rails alternating along x
# at a fifth of the die and the rows at a quarter, each on the nearest strap
# of its rail
[power]
sources.VDD = [
  ["M9", 13.078, 19.6], ["M9", 55.078, 19.6], ["M9", 97.078, 19.6], ["M9", 145.078, 19.6], ["M9", 187.078, 19.6],
  ["M9", 13.078, 58.7], ["M9", 55.078, 58.7], ["M9", 97.078, 58.7], ["M9", 145.078, 58.7], ["M9", 187.078, 58.7],
  ["M9", 13.078, 97.9], ["M9", 55.078, 97.9], ["M9", 97.078, 97.9], ["M9", 145.078, 97.9], ["M9", 187.078, 97.9],
  ["M9", 13.078, 137.0], ["M9", 55.078, 137.0], ["M9", 97.078, 137.0], ["M9", 145.078, 137.0], ["M9", 187.078, 137.0],
]
sources.VSS = [
  ["M9", 34.078, 19.6], ["M9", 76.078, 19.6], ["M9", 118.078, 19.6], ["M9", 166.078, 19.6], ["M9", 208.078, 19.6],
  ["M9", 34.078, 58.7], ["M9", 76.078, 58.7], ["M9", 118.078, 58.7], ["M9", 166.078, 58.7], ["M9", 208.078, 58.7],
  ["M9", 34.078, 97.9], ["M9", 76.078, 97.9], ["M9", 118.078, 97.9], ["M9", 166.078, 97.9], ["M9", 208.078, 97.9],
  ["M9", 34.078, 137.0], ["M9", 76.078, 137.0], ["M9", 118.078, 137.0], ["M9", 166.078, 137.0], ["M9", 208.078, 137.0],
]
