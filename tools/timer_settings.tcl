# laypnr times the inputs of a gate that carry one signal as switching
# together, and the sign-off timer one by one. Time them one by one, as
# sign-off does: otherwise some late paths of release 1.2 read up to 26 ps
# slower than in its sign-off run.
set_joint_inputs 0
