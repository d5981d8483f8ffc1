# Router settings for the session that writes a Liberty view (flow/timing_view.tcl sources this file
# just before write_timing_model).
#
# laypnr times a gate's inputs that carry one signal as switching together (set_joint_inputs 1, its
# default), which can make an arc faster than any one arc of the cell's Liberty. The sign-off's
# timer, OpenSTA in OpenROAD, times every arc alone, and so do the views with this setting.
set_joint_inputs 0
