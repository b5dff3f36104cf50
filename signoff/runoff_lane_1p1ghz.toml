# The 1.1 GHz speed grade of the lane: the same layout, files and checks as
# signoff/runoff_lane.toml, against the grade's limits. PERIOD gives the
# functional constraints the grade's period (909 ps); shift keeps 10 ns.
include = "signoff/runoff_lane_1p1ghz.limits.toml"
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
vars = { PERIOD = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/runoff_lane_shift.sdc"]
vars = { PERIOD = "909" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]
# The kit's view without its power (scripts/sram_power_view.py): it charges
# every clock edge, enabled or not, while power.macro_mw gives the
# specification's rule
lib = "build/sram/fakeram_256x64.lib"

# The top keeps 55% of every cycle for its own registers and wires: 0.50 ns
# of the grade's 0.909 ns
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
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
# the workload at the grade's period
workload = "test=workload +period_ns=0.909"

# SRAM power by the specification's rule at this grade: 3 mW at full duty at
# 1.0 GHz is 3 pJ an access, so an SRAM accessed every cycle at 1.1 GHz
# counts 3.3 mW, scaled by its enable duty, and 0.05 mW otherwise. At the
# highest enable duty of the rotation buffer in the workload run (0.190):
# 3.3 mW x 0.190 + 0.05 mW x 0.810
macro_mw.fakeram_256x64 = 0.67
