# laypnr times one signal that drives several inputs of a gate as switching together, where the sign-off timer
# takes one input at a time; the models are written the sign-off way so that they agree with the flat layout
set_joint_inputs 0
