# The model writer times the inputs of a gate that share a source as switching together. The block's
# reconvergent paths reach such inputs tens of picoseconds apart, so that made the models up to 14 ps
# pessimistic against the netlist (out_ready hold, minimum period), where the timer of sign-off and
# this tool's own reports time each input on its own.
set_joint_inputs 0
