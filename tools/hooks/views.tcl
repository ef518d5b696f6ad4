# laypnr times the inputs of a gate that carry one signal as switching together (set_joint_inputs 1, its default).
# On an a22oi_1 behind pwrite, with A1 and B2 both from the register write decode, that made the early edge 33 ps
# faster than the library's arcs give one input at a time, and the slow view asked 40 ps more hold at pwrite than
# OpenSTA's flat timing. Sign-off's timer takes the arcs one input at a time, and the views time the block as it
# does.
set_joint_inputs 0
