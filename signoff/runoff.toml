include = "signoff/runoff.limits.toml"
design = "designs/runoff.json"

[files]
synth = "build/synth/runoff/runoff.v"
def = "build/runoff/final.def"
gds = "build/runoff/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/runoff_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/runoff_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "runoff_lane"
lef = "build/runoff_lane/runoff_lane.lef"
gds = "build/runoff_lane/final.gds"
lib = { slow = "build/runoff_lane/runoff_lane_slow.lib", typical = "build/runoff_lane/runoff_lane_typical.lib", fast = "build/runoff_lane/runoff_lane_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "an outside pin that clears the reset synchronizer at once and is released through its stages"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_start"]
modes = ["func"]
reason = "an outside pin without a clock, taken in by a two-stage synchronizer"

[[allow]]
what = "unread_input"
names = ["prm_tlast"]
reason = "views are framed by count, so the prompt stream's last flag is taken and not used"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are put in after the floorplan and the first global placement"

[power]
workload = "test=workload"

# SRAM power by the specification's rule, at the prompt FIFO's enable duty in
# the workload run (0.249): 3 mW x 0.249 + 0.05 mW x 0.751
macro_mw.fakeram_256x64 = 0.78

# The bumps of both rails, from scripts/bump_sources.tcl on the final DEF:
# one 50 um array over the block with the rails alternating along both axes
# (a checkerboard), each bump as three points along its rail's M9 strap
# under the pad
sources.VDD = [
  ["M9", 22.350, 27.875],
  ["M9", 22.350, 34.875],
  ["M9", 22.350, 41.875],
  ["M9", 22.350, 127.875],
  ["M9", 22.350, 134.875],
  ["M9", 22.350, 141.875],
  ["M9", 22.350, 227.875],
  ["M9", 22.350, 234.875],
  ["M9", 22.350, 241.875],
  ["M9", 72.350, 77.875],
  ["M9", 72.350, 84.875],
  ["M9", 72.350, 91.875],
  ["M9", 72.350, 177.875],
  ["M9", 72.350, 184.875],
  ["M9", 72.350, 191.875],
  ["M9", 122.350, 27.875],
  ["M9", 122.350, 34.875],
  ["M9", 122.350, 41.875],
  ["M9", 122.350, 127.875],
  ["M9", 122.350, 134.875],
  ["M9", 122.350, 141.875],
  ["M9", 122.350, 227.875],
  ["M9", 122.350, 234.875],
  ["M9", 122.350, 241.875],
  ["M9", 172.350, 77.875],
  ["M9", 172.350, 84.875],
  ["M9", 172.350, 91.875],
  ["M9", 172.350, 177.875],
  ["M9", 172.350, 184.875],
  ["M9", 172.350, 191.875],
  ["M9", 222.350, 27.875],
  ["M9", 222.350, 34.875],
  ["M9", 222.350, 41.875],
  ["M9", 222.350, 127.875],
  ["M9", 222.350, 134.875],
  ["M9", 222.350, 141.875],
  ["M9", 222.350, 227.875],
  ["M9", 222.350, 234.875],
  ["M9", 222.350, 241.875],
  ["M9", 272.350, 77.875],
  ["M9", 272.350, 84.875],
  ["M9", 272.350, 91.875],
  ["M9", 272.350, 177.875],
  ["M9", 272.350, 184.875],
  ["M9", 272.350, 191.875],
  ["M9", 322.350, 27.875],
  ["M9", 322.350, 34.875],
  ["M9", 322.350, 41.875],
  ["M9", 322.350, 127.875],
  ["M9", 322.350, 134.875],
  ["M9", 322.350, 141.875],
  ["M9", 322.350, 227.875],
  ["M9", 322.350, 234.875],
  ["M9", 322.350, 241.875],
  ["M9", 372.350, 77.875],
  ["M9", 372.350, 84.875],
  ["M9", 372.350, 91.875],
  ["M9", 372.350, 177.875],
  ["M9", 372.350, 184.875],
  ["M9", 372.350, 191.875],
  ["M9", 422.350, 27.875],
  ["M9", 422.350, 34.875],
  ["M9", 422.350, 41.875],
  ["M9", 422.350, 127.875],
  ["M9", 422.350, 134.875],
  ["M9", 422.350, 141.875],
  ["M9", 422.350, 227.875],
  ["M9", 422.350, 234.875],
  ["M9", 422.350, 241.875],
  ["M9", 472.350, 77.875],
  ["M9", 472.350, 84.875],
  ["M9", 472.350, 91.875],
  ["M9", 472.350, 177.875],
  ["M9", 472.350, 184.875],
  ["M9", 472.350, 191.875],
  ["M9", 522.350, 27.875],
  ["M9", 522.350, 34.875],
  ["M9", 522.350, 41.875],
  ["M9", 522.350, 127.875],
  ["M9", 522.350, 134.875],
  ["M9", 522.350, 141.875],
  ["M9", 522.350, 227.875],
  ["M9", 522.350, 234.875],
  ["M9", 522.350, 241.875],
]
sources.VSS = [
  ["M9", 18.750, 77.875],
  ["M9", 18.750, 84.875],
  ["M9", 18.750, 91.875],
  ["M9", 18.750, 177.875],
  ["M9", 18.750, 184.875],
  ["M9", 18.750, 191.875],
  ["M9", 68.750, 27.875],
  ["M9", 68.750, 34.875],
  ["M9", 68.750, 41.875],
  ["M9", 68.750, 127.875],
  ["M9", 68.750, 134.875],
  ["M9", 68.750, 141.875],
  ["M9", 68.750, 227.875],
  ["M9", 68.750, 234.875],
  ["M9", 68.750, 241.875],
  ["M9", 118.750, 77.875],
  ["M9", 118.750, 84.875],
  ["M9", 118.750, 91.875],
  ["M9", 118.750, 177.875],
  ["M9", 118.750, 184.875],
  ["M9", 118.750, 191.875],
  ["M9", 168.750, 27.875],
  ["M9", 168.750, 34.875],
  ["M9", 168.750, 41.875],
  ["M9", 168.750, 127.875],
  ["M9", 168.750, 134.875],
  ["M9", 168.750, 141.875],
  ["M9", 168.750, 227.875],
  ["M9", 168.750, 234.875],
  ["M9", 168.750, 241.875],
  ["M9", 218.750, 77.875],
  ["M9", 218.750, 84.875],
  ["M9", 218.750, 91.875],
  ["M9", 218.750, 177.875],
  ["M9", 218.750, 184.875],
  ["M9", 218.750, 191.875],
  ["M9", 268.750, 27.875],
  ["M9", 268.750, 34.875],
  ["M9", 268.750, 41.875],
  ["M9", 268.750, 127.875],
  ["M9", 268.750, 134.875],
  ["M9", 268.750, 141.875],
  ["M9", 268.750, 227.875],
  ["M9", 268.750, 234.875],
  ["M9", 268.750, 241.875],
  ["M9", 318.750, 77.875],
  ["M9", 318.750, 84.875],
  ["M9", 318.750, 91.875],
  ["M9", 318.750, 177.875],
  ["M9", 318.750, 184.875],
  ["M9", 318.750, 191.875],
  ["M9", 368.750, 27.875],
  ["M9", 368.750, 34.875],
  ["M9", 368.750, 41.875],
  ["M9", 368.750, 127.875],
  ["M9", 368.750, 134.875],
  ["M9", 368.750, 141.875],
  ["M9", 368.750, 227.875],
  ["M9", 368.750, 234.875],
  ["M9", 368.750, 241.875],
  ["M9", 418.750, 77.875],
  ["M9", 418.750, 84.875],
  ["M9", 418.750, 91.875],
  ["M9", 418.750, 177.875],
  ["M9", 418.750, 184.875],
  ["M9", 418.750, 191.875],
  ["M9", 468.750, 27.875],
  ["M9", 468.750, 34.875],
  ["M9", 468.750, 41.875],
  ["M9", 468.750, 127.875],
  ["M9", 468.750, 134.875],
  ["M9", 468.750, 141.875],
  ["M9", 468.750, 227.875],
  ["M9", 468.750, 234.875],
  ["M9", 468.750, 241.875],
  ["M9", 518.750, 77.875],
  ["M9", 518.750, 84.875],
  ["M9", 518.750, 91.875],
  ["M9", 518.750, 177.875],
  ["M9", 518.750, 184.875],
  ["M9", 518.750, 191.875],
]
