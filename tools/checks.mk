# Simulator of the project's own checks

# Four-state runs of the checks on sources. The check scripts set
# FILE_LIST and TOP in the environment and run the command through bash.
CHECK_SIM = poppy sim --timescale 1ns/1ps --seed 1 -f "$$FILE_LIST" --top "$$TOP"

# Gate-level runs take cell models without timing
CHECK_SIM_NETLIST = poppy sim --timescale 1ns/1ps --seed 1 -nospecify -f "$$FILE_LIST" --top "$$TOP"

export CHECK_SIM CHECK_SIM_NETLIST
