# Flat timing reads the assembled design as the sign-off does: two inputs of a gate on one net are timed one
# arc at a time (run lane-16). laypnr's default times them as switching together, which read the lane's
# AO32 arcs up to 10 ps slow.
set_joint_inputs 0
