# The layout tool's timing-model writer takes gate inputs that carry one signal as switching
# together, which OpenSTA does not. Its views then read up to 16 ps pessimistic against flat
# timing (make views-timing).
set_joint_inputs 0
