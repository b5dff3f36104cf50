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

[[crossing]]
scheme = "other"
from = ["mbist_start"]
modes = ["shift"]
reason = "in scan shift the synchronizer's flops take the chain, and the tester holds the pin"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are put in after the floorplan and the first global placement"

[power]
workload = "test=workload"
