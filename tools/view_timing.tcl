# Router settings for the session that writes a Liberty view (flow/timing_view.tcl sources this file
# just before write_timing_model).
#
# laypnr times a gate's inputs that carry one signal as switching together (set_joint_inputs 1, its
# default), which can make an arc faster than any one arc of the cell's Liberty. The sign-off's
# timer, OpenSTA in OpenROAD, times every arc alone. On release 3.1's layout the OAI22xp5 arc B2 to
# Y rising on the issue_warp[1] hold path at FF took 8.8 ps in the view session with joint inputs
# and 13.2 ps with each arc alone, and the view read 4.8 ps less hold on that port than flat timing
# in the sign-off's timer. With each arc alone the views read back within 1 ps on every port.
set_joint_inputs 0
