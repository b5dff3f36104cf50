include = "signoff/runoff_lane.limits.toml"
design = "designs/runoff_lane.json"

# The lane is release 1.2's, taken from the rebuild of that release that
# the top's ECO starts from (make start), after its post-route ECO on the
# current constraints; its synthesis is release 1.2's
[files]
synth = "build/start/build/synth/runoff_lane/runoff_lane.v"
def = "build/runoff_lane_eco/final.def"
gds = "build/runoff_lane_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/runoff_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/runoff_lane_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]
# The kit's view without its power (scripts/sram_power_view.py): it charges
# every clock edge, enabled or not, while power.macro_mw gives the
# specification's rule
lib = "build/sram/fakeram_256x64.lib"

# The top keeps 0.55 ns of every cycle for its own registers and wires
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are put in after the floorplan and the first global placement"

[power]
workload = "test=workload"

# SRAM power by the specification's rule, at the highest enable duty of the
# rotation buffer in the workload run (0.190): 3 mW x 0.190 + 0.05 mW x 0.810
macro_mw.fakeram_256x64 = 0.61
