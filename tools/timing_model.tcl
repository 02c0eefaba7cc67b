# Sourced by the model step of flow/handoff.tcl, ahead of write_timing_model.
#
# laypnr times the inputs of a gate that carry one signal as switching together
# (set_joint_inputs 1, its default), and so gives such a gate a shorter early delay.
# OpenSTA, the timer of the sign-off command and of the chip level, times each input
# on its own. With the default, the model of release 1.3 gave cap_ready 5.6 ps less
# hold slack at SS than the flat block: the falling output of _084343_ (OAI22x1)
# took 12.2 ps early, where OpenSTA computes 16.9 (run 28). The model is written as
# the chip level will time the block, so its inputs are timed one by one.
proc time_as_signoff_timer {} {
  set_joint_inputs 0
}
