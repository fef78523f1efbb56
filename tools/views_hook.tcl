# TIMING MODELS
# By default the timer lets the inputs of a gate that carry one signal switch
# together, and its models then come out up to 37 ps pessimistic at outputs
# behind such gates. Each input is timed alone here, as OpenSTA times the top.
set_joint_inputs 0
