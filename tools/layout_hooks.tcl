# Layout tool settings

# Repair hold at the ends that miss the margin alone. The tool otherwise
# also pads ends that meet it narrowly, against crosstalk, which the flow
# prices itself from the extracted couplings at the detailed-route stage.
set repair_hold_options {-hold_missed_only}
