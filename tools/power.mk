# Simulator of the power script

# Gate-level bench runs without timing. The script sets FILE_LIST and
# PLUSARGS in the environment and runs the command through bash.
POWER_SIM = poppy sim --timescale 1ns/1ps --seed 1 -nospecify --threads 4 --build-threads 4 \
  -f "$$FILE_LIST" --top runoff_tb $$PLUSARGS

# Activity of the design between FROM_PS and TO_PS, as SAIF. The run stops
# at TO_PS, so the simulator ends with exit code 1 there.
POWER_SIM_ACTIVITY = $(POWER_SIM) --activity "$$ACTIVITY" --activity-scope runoff_tb.dut \
  --activity-from "$$FROM_PS" -timeout "$$TO_PS"

export POWER_SIM POWER_SIM_ACTIVITY
