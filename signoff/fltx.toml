include = ["signoff/fltx.limits.toml", "signoff/verification.toml"]
design = "design.json"

[vars]
run = "main"

[files]
synth = "build/flow/$run/1_synth.v"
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

[[crossing]]
scheme = "synchroniser"
from = ["u_mac_reset.u_sync.stable*", "u_core_reset.u_sync.stable*"]
reason = "each side's functional reset, brought into the other side to stop and clear it"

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

# supply feed points on the M9 straps, about 45 um apart on each rail
[power]
sources.VDD = [
  ["M9", 29.6, 25.0], ["M9", 72.8, 25.0], ["M9", 116.0, 25.0], ["M9", 159.2, 25.0],
  ["M9", 29.6, 75.0], ["M9", 72.8, 75.0], ["M9", 116.0, 75.0], ["M9", 159.2, 75.0],
  ["M9", 29.6, 125.0], ["M9", 72.8, 125.0], ["M9", 116.0, 125.0], ["M9", 159.2, 125.0],
]
sources.VSS = [
  ["M9", 48.6, 25.0], ["M9", 91.8, 25.0], ["M9", 135.0, 25.0], ["M9", 178.2, 25.0],
  ["M9", 48.6, 75.0], ["M9", 91.8, 75.0], ["M9", 135.0, 75.0], ["M9", 178.2, 75.0],
  ["M9", 48.6, 125.0], ["M9", 91.8, 125.0], ["M9", 135.0, 125.0], ["M9", 178.2, 125.0],
]
