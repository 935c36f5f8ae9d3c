# TIMING VIEWS
# laypnr times the inputs of a gate that carry one signal as switching together (set_joint_inputs 1, its
# default), which makes such a gate faster at the early corner of a path and slower at the late one. The
# sign-off's timer times them one by one. The block's timing models are held to the routed block as that
# timer sees it, so they are written with the inputs timed one by one.
proc view_timing_settings {} {
  set_joint_inputs 0
}
