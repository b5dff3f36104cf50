include = "signoff/runoff.limits.toml"
design = "designs/runoff.json"

[files]
synth = "build/synth/runoff/runoff.v"
def = "$top_results/final.def"
gds = "$top_results/final.gds"

# The top's results, the lane's and the constraints: the ECOs' and the
# current ones, or with -D top_results=build/start/build/runoff
# -D lane_results=build/start/build/runoff_lane
# -D constraints=build/start/source/constraints the start's and release 1.2's,
# whose timing and wiring must equal release 1.2's
[vars]
top_results = "build/runoff"
lane_results = "build/runoff_lane_eco"
constraints = "constraints"

# The top is release 1.2's routed database with a functional ECO
# (flow/top/function_eco.tcl). Only the patch's cells may differ.
[frozen]
start = "build/start/build/runoff/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # Removed: gates and buffers of the changed endpoints' old cones, which
  # drive nothing once the new cones take their place
  "_28259_",
  "_28522_",
  "_28873_",
  "_28874_",
  "_28875_",
  "_28905_",
  "_28921_",
  "_28922_",
  "_28923_",
  "_28924_",
  "_28925_",
  "rebuffer1385",
  "rebuffer1387",
  "rebuffer1388",
  "rebuffer4665",
  # Moved: the registers that gain an asynchronous clear, whose wider cell
  # is legalized beside its old place when its old place cannot take it
  "prm_tready$_DFF_P_",
  "u_ingress.img_tready$_DFF_P_",
  "u_ratio_unit.u_out.rat_tvalid$_DFF_P_",
  # Added to the clock tree: the view counter's clock gate, the buffer
  # after it, its 13 flops, and the prompt FIFO's two room flags
  "u_ingress.u_beat_gate.u_icg",
  "u_ingress.u_beat_gate.u_icg_clkbuf",
  "u_ingress.view_beat[0]$_DFF_P_",
  "u_ingress.view_beat[1]$_DFF_P_",
  "u_ingress.view_beat[2]$_DFF_P_",
  "u_ingress.view_beat[3]$_DFF_P_",
  "u_ingress.view_beat[4]$_DFF_P_",
  "u_ingress.view_beat[5]$_DFF_P_",
  "u_ingress.view_beat[6]$_DFF_P_",
  "u_ingress.view_beat[7]$_DFF_P_",
  "u_ingress.view_beat[8]$_DFF_P_",
  "u_ingress.view_beat[9]$_DFF_P_",
  "u_ingress.view_beat[10]$_DFF_P_",
  "u_ingress.view_beat[11]$_DFF_P_",
  "u_ingress.view_beat[12]$_DFF_P_",
  "u_prompt_fifo.in_room_one$_DFF_P_",
  "u_prompt_fifo.in_room_two$_DFF_P_",
]
reason = "cells of the functional ECO of release 1.3 (runs/function_eco.rst)"

[[mode]]
name = "func"
sdc = ["$constraints/runoff_func.sdc"]

[[mode]]
name = "shift"
sdc = ["$constraints/runoff_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]
# The kit's view without its power (scripts/sram_power_view.py): it charges
# every clock edge, enabled or not, while power.macro_mw gives the
# specification's rule
lib = "build/sram/fakeram_256x64.lib"

[[macro]]
name = "runoff_lane"
lef = "$lane_results/runoff_lane.lef"
gds = "$lane_results/final.gds"
lib = { slow = "$lane_results/runoff_lane_slow.lib", typical = "$lane_results/runoff_lane_typical.lib", fast = "$lane_results/runoff_lane_fast.lib" }
# the lane's sign-off run at this grade; without it sign-off takes the
# lane's latest run, which may be the 1.1 GHz grade's
report = "build/signoff/runoff_lane/report.json"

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
# (a checkerboard); each 16 um pad lands on the M9 straps of its rail under
# it, each of those given as three points along the pad
sources.VDD = [
  ["M9", 19.850, 28.675],
  ["M9", 19.850, 35.675],
  ["M9", 19.850, 42.675],
  ["M9", 25.850, 28.675],
  ["M9", 25.850, 35.675],
  ["M9", 25.850, 42.675],
  ["M9", 19.850, 128.675],
  ["M9", 19.850, 135.675],
  ["M9", 19.850, 142.675],
  ["M9", 25.850, 128.675],
  ["M9", 25.850, 135.675],
  ["M9", 25.850, 142.675],
  ["M9", 19.850, 228.675],
  ["M9", 19.850, 235.675],
  ["M9", 19.850, 242.675],
  ["M9", 25.850, 228.675],
  ["M9", 25.850, 235.675],
  ["M9", 25.850, 242.675],
  ["M9", 67.850, 78.675],
  ["M9", 67.850, 85.675],
  ["M9", 67.850, 92.675],
  ["M9", 73.850, 78.675],
  ["M9", 73.850, 85.675],
  ["M9", 73.850, 92.675],
  ["M9", 67.850, 178.675],
  ["M9", 67.850, 185.675],
  ["M9", 67.850, 192.675],
  ["M9", 73.850, 178.675],
  ["M9", 73.850, 185.675],
  ["M9", 73.850, 192.675],
  ["M9", 115.850, 28.675],
  ["M9", 115.850, 35.675],
  ["M9", 115.850, 42.675],
  ["M9", 121.850, 28.675],
  ["M9", 121.850, 35.675],
  ["M9", 121.850, 42.675],
  ["M9", 127.850, 28.675],
  ["M9", 127.850, 35.675],
  ["M9", 127.850, 42.675],
  ["M9", 115.850, 128.675],
  ["M9", 115.850, 135.675],
  ["M9", 115.850, 142.675],
  ["M9", 121.850, 128.675],
  ["M9", 121.850, 135.675],
  ["M9", 121.850, 142.675],
  ["M9", 127.850, 128.675],
  ["M9", 127.850, 135.675],
  ["M9", 127.850, 142.675],
  ["M9", 115.850, 228.675],
  ["M9", 115.850, 235.675],
  ["M9", 115.850, 242.675],
  ["M9", 121.850, 228.675],
  ["M9", 121.850, 235.675],
  ["M9", 121.850, 242.675],
  ["M9", 127.850, 228.675],
  ["M9", 127.850, 235.675],
  ["M9", 127.850, 242.675],
  ["M9", 169.850, 78.675],
  ["M9", 169.850, 85.675],
  ["M9", 169.850, 92.675],
  ["M9", 175.850, 78.675],
  ["M9", 175.850, 85.675],
  ["M9", 175.850, 92.675],
  ["M9", 169.850, 178.675],
  ["M9", 169.850, 185.675],
  ["M9", 169.850, 192.675],
  ["M9", 175.850, 178.675],
  ["M9", 175.850, 185.675],
  ["M9", 175.850, 192.675],
  ["M9", 217.850, 28.675],
  ["M9", 217.850, 35.675],
  ["M9", 217.850, 42.675],
  ["M9", 223.850, 28.675],
  ["M9", 223.850, 35.675],
  ["M9", 223.850, 42.675],
  ["M9", 217.850, 128.675],
  ["M9", 217.850, 135.675],
  ["M9", 217.850, 142.675],
  ["M9", 223.850, 128.675],
  ["M9", 223.850, 135.675],
  ["M9", 223.850, 142.675],
  ["M9", 217.850, 228.675],
  ["M9", 217.850, 235.675],
  ["M9", 217.850, 242.675],
  ["M9", 223.850, 228.675],
  ["M9", 223.850, 235.675],
  ["M9", 223.850, 242.675],
  ["M9", 265.850, 78.675],
  ["M9", 265.850, 85.675],
  ["M9", 265.850, 92.675],
  ["M9", 271.850, 78.675],
  ["M9", 271.850, 85.675],
  ["M9", 271.850, 92.675],
  ["M9", 277.850, 78.675],
  ["M9", 277.850, 85.675],
  ["M9", 277.850, 92.675],
  ["M9", 265.850, 178.675],
  ["M9", 265.850, 185.675],
  ["M9", 265.850, 192.675],
  ["M9", 271.850, 178.675],
  ["M9", 271.850, 185.675],
  ["M9", 271.850, 192.675],
  ["M9", 277.850, 178.675],
  ["M9", 277.850, 185.675],
  ["M9", 277.850, 192.675],
  ["M9", 319.850, 28.675],
  ["M9", 319.850, 35.675],
  ["M9", 319.850, 42.675],
  ["M9", 325.850, 28.675],
  ["M9", 325.850, 35.675],
  ["M9", 325.850, 42.675],
  ["M9", 319.850, 128.675],
  ["M9", 319.850, 135.675],
  ["M9", 319.850, 142.675],
  ["M9", 325.850, 128.675],
  ["M9", 325.850, 135.675],
  ["M9", 325.850, 142.675],
  ["M9", 319.850, 228.675],
  ["M9", 319.850, 235.675],
  ["M9", 319.850, 242.675],
  ["M9", 325.850, 228.675],
  ["M9", 325.850, 235.675],
  ["M9", 325.850, 242.675],
  ["M9", 367.850, 78.675],
  ["M9", 367.850, 85.675],
  ["M9", 367.850, 92.675],
  ["M9", 373.850, 78.675],
  ["M9", 373.850, 85.675],
  ["M9", 373.850, 92.675],
  ["M9", 367.850, 178.675],
  ["M9", 367.850, 185.675],
  ["M9", 367.850, 192.675],
  ["M9", 373.850, 178.675],
  ["M9", 373.850, 185.675],
  ["M9", 373.850, 192.675],
  ["M9", 415.850, 28.675],
  ["M9", 415.850, 35.675],
  ["M9", 415.850, 42.675],
  ["M9", 421.850, 28.675],
  ["M9", 421.850, 35.675],
  ["M9", 421.850, 42.675],
  ["M9", 427.850, 28.675],
  ["M9", 427.850, 35.675],
  ["M9", 427.850, 42.675],
  ["M9", 415.850, 128.675],
  ["M9", 415.850, 135.675],
  ["M9", 415.850, 142.675],
  ["M9", 421.850, 128.675],
  ["M9", 421.850, 135.675],
  ["M9", 421.850, 142.675],
  ["M9", 427.850, 128.675],
  ["M9", 427.850, 135.675],
  ["M9", 427.850, 142.675],
  ["M9", 415.850, 228.675],
  ["M9", 415.850, 235.675],
  ["M9", 415.850, 242.675],
  ["M9", 421.850, 228.675],
  ["M9", 421.850, 235.675],
  ["M9", 421.850, 242.675],
  ["M9", 427.850, 228.675],
  ["M9", 427.850, 235.675],
  ["M9", 427.850, 242.675],
  ["M9", 469.850, 78.675],
  ["M9", 469.850, 85.675],
  ["M9", 469.850, 92.675],
  ["M9", 475.850, 78.675],
  ["M9", 475.850, 85.675],
  ["M9", 475.850, 92.675],
  ["M9", 469.850, 178.675],
  ["M9", 469.850, 185.675],
  ["M9", 469.850, 192.675],
  ["M9", 475.850, 178.675],
  ["M9", 475.850, 185.675],
  ["M9", 475.850, 192.675],
  ["M9", 517.850, 28.675],
  ["M9", 517.850, 35.675],
  ["M9", 517.850, 42.675],
  ["M9", 523.850, 28.675],
  ["M9", 523.850, 35.675],
  ["M9", 523.850, 42.675],
  ["M9", 517.850, 128.675],
  ["M9", 517.850, 135.675],
  ["M9", 517.850, 142.675],
  ["M9", 523.850, 128.675],
  ["M9", 523.850, 135.675],
  ["M9", 523.850, 142.675],
  ["M9", 517.850, 228.675],
  ["M9", 517.850, 235.675],
  ["M9", 517.850, 242.675],
  ["M9", 523.850, 228.675],
  ["M9", 523.850, 235.675],
  ["M9", 523.850, 242.675],
]
sources.VSS = [
  ["M9", 16.850, 78.675],
  ["M9", 16.850, 85.675],
  ["M9", 16.850, 92.675],
  ["M9", 22.850, 78.675],
  ["M9", 22.850, 85.675],
  ["M9", 22.850, 92.675],
  ["M9", 16.850, 178.675],
  ["M9", 16.850, 185.675],
  ["M9", 16.850, 192.675],
  ["M9", 22.850, 178.675],
  ["M9", 22.850, 185.675],
  ["M9", 22.850, 192.675],
  ["M9", 64.850, 28.675],
  ["M9", 64.850, 35.675],
  ["M9", 64.850, 42.675],
  ["M9", 70.850, 28.675],
  ["M9", 70.850, 35.675],
  ["M9", 70.850, 42.675],
  ["M9", 76.850, 28.675],
  ["M9", 76.850, 35.675],
  ["M9", 76.850, 42.675],
  ["M9", 64.850, 128.675],
  ["M9", 64.850, 135.675],
  ["M9", 64.850, 142.675],
  ["M9", 70.850, 128.675],
  ["M9", 70.850, 135.675],
  ["M9", 70.850, 142.675],
  ["M9", 76.850, 128.675],
  ["M9", 76.850, 135.675],
  ["M9", 76.850, 142.675],
  ["M9", 64.850, 228.675],
  ["M9", 64.850, 235.675],
  ["M9", 64.850, 242.675],
  ["M9", 70.850, 228.675],
  ["M9", 70.850, 235.675],
  ["M9", 70.850, 242.675],
  ["M9", 76.850, 228.675],
  ["M9", 76.850, 235.675],
  ["M9", 76.850, 242.675],
  ["M9", 118.850, 78.675],
  ["M9", 118.850, 85.675],
  ["M9", 118.850, 92.675],
  ["M9", 124.850, 78.675],
  ["M9", 124.850, 85.675],
  ["M9", 124.850, 92.675],
  ["M9", 118.850, 178.675],
  ["M9", 118.850, 185.675],
  ["M9", 118.850, 192.675],
  ["M9", 124.850, 178.675],
  ["M9", 124.850, 185.675],
  ["M9", 124.850, 192.675],
  ["M9", 166.850, 28.675],
  ["M9", 166.850, 35.675],
  ["M9", 166.850, 42.675],
  ["M9", 172.850, 28.675],
  ["M9", 172.850, 35.675],
  ["M9", 172.850, 42.675],
  ["M9", 166.850, 128.675],
  ["M9", 166.850, 135.675],
  ["M9", 166.850, 142.675],
  ["M9", 172.850, 128.675],
  ["M9", 172.850, 135.675],
  ["M9", 172.850, 142.675],
  ["M9", 166.850, 228.675],
  ["M9", 166.850, 235.675],
  ["M9", 166.850, 242.675],
  ["M9", 172.850, 228.675],
  ["M9", 172.850, 235.675],
  ["M9", 172.850, 242.675],
  ["M9", 214.850, 78.675],
  ["M9", 214.850, 85.675],
  ["M9", 214.850, 92.675],
  ["M9", 220.850, 78.675],
  ["M9", 220.850, 85.675],
  ["M9", 220.850, 92.675],
  ["M9", 226.850, 78.675],
  ["M9", 226.850, 85.675],
  ["M9", 226.850, 92.675],
  ["M9", 214.850, 178.675],
  ["M9", 214.850, 185.675],
  ["M9", 214.850, 192.675],
  ["M9", 220.850, 178.675],
  ["M9", 220.850, 185.675],
  ["M9", 220.850, 192.675],
  ["M9", 226.850, 178.675],
  ["M9", 226.850, 185.675],
  ["M9", 226.850, 192.675],
  ["M9", 268.850, 28.675],
  ["M9", 268.850, 35.675],
  ["M9", 268.850, 42.675],
  ["M9", 274.850, 28.675],
  ["M9", 274.850, 35.675],
  ["M9", 274.850, 42.675],
  ["M9", 268.850, 128.675],
  ["M9", 268.850, 135.675],
  ["M9", 268.850, 142.675],
  ["M9", 274.850, 128.675],
  ["M9", 274.850, 135.675],
  ["M9", 274.850, 142.675],
  ["M9", 268.850, 228.675],
  ["M9", 268.850, 235.675],
  ["M9", 268.850, 242.675],
  ["M9", 274.850, 228.675],
  ["M9", 274.850, 235.675],
  ["M9", 274.850, 242.675],
  ["M9", 316.850, 78.675],
  ["M9", 316.850, 85.675],
  ["M9", 316.850, 92.675],
  ["M9", 322.850, 78.675],
  ["M9", 322.850, 85.675],
  ["M9", 322.850, 92.675],
  ["M9", 316.850, 178.675],
  ["M9", 316.850, 185.675],
  ["M9", 316.850, 192.675],
  ["M9", 322.850, 178.675],
  ["M9", 322.850, 185.675],
  ["M9", 322.850, 192.675],
  ["M9", 364.850, 28.675],
  ["M9", 364.850, 35.675],
  ["M9", 364.850, 42.675],
  ["M9", 370.850, 28.675],
  ["M9", 370.850, 35.675],
  ["M9", 370.850, 42.675],
  ["M9", 376.850, 28.675],
  ["M9", 376.850, 35.675],
  ["M9", 376.850, 42.675],
  ["M9", 364.850, 128.675],
  ["M9", 364.850, 135.675],
  ["M9", 364.850, 142.675],
  ["M9", 370.850, 128.675],
  ["M9", 370.850, 135.675],
  ["M9", 370.850, 142.675],
  ["M9", 376.850, 128.675],
  ["M9", 376.850, 135.675],
  ["M9", 376.850, 142.675],
  ["M9", 364.850, 228.675],
  ["M9", 364.850, 235.675],
  ["M9", 364.850, 242.675],
  ["M9", 370.850, 228.675],
  ["M9", 370.850, 235.675],
  ["M9", 370.850, 242.675],
  ["M9", 376.850, 228.675],
  ["M9", 376.850, 235.675],
  ["M9", 376.850, 242.675],
  ["M9", 418.850, 78.675],
  ["M9", 418.850, 85.675],
  ["M9", 418.850, 92.675],
  ["M9", 424.850, 78.675],
  ["M9", 424.850, 85.675],
  ["M9", 424.850, 92.675],
  ["M9", 418.850, 178.675],
  ["M9", 418.850, 185.675],
  ["M9", 418.850, 192.675],
  ["M9", 424.850, 178.675],
  ["M9", 424.850, 185.675],
  ["M9", 424.850, 192.675],
  ["M9", 466.850, 28.675],
  ["M9", 466.850, 35.675],
  ["M9", 466.850, 42.675],
  ["M9", 472.850, 28.675],
  ["M9", 472.850, 35.675],
  ["M9", 472.850, 42.675],
  ["M9", 466.850, 128.675],
  ["M9", 466.850, 135.675],
  ["M9", 466.850, 142.675],
  ["M9", 472.850, 128.675],
  ["M9", 472.850, 135.675],
  ["M9", 472.850, 142.675],
  ["M9", 466.850, 228.675],
  ["M9", 466.850, 235.675],
  ["M9", 466.850, 242.675],
  ["M9", 472.850, 228.675],
  ["M9", 472.850, 235.675],
  ["M9", 472.850, 242.675],
  ["M9", 514.850, 78.675],
  ["M9", 514.850, 85.675],
  ["M9", 514.850, 92.675],
  ["M9", 520.850, 78.675],
  ["M9", 520.850, 85.675],
  ["M9", 520.850, 92.675],
  ["M9", 526.850, 78.675],
  ["M9", 526.850, 85.675],
  ["M9", 526.850, 92.675],
  ["M9", 514.850, 178.675],
  ["M9", 514.850, 185.675],
  ["M9", 514.850, 192.675],
  ["M9", 520.850, 178.675],
  ["M9", 520.850, 185.675],
  ["M9", 520.850, 192.675],
  ["M9", 526.850, 178.675],
  ["M9", 526.850, 185.675],
  ["M9", 526.850, 192.675],
]
