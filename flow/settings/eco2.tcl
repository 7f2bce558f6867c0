# Settings of the second timing ECO round (flow/eco2.tcl), on the first round's routing. They override those of
# flow/settings/eco.tcl of the same names.
#
# The first round's margins cover the drift of a whole re-route, since a large change is routed whole after it
# (run R17: setup moved by 26.8 ps, hold by 15.9 ps). A change of at most eco_route_changed_limit nets without wires is
# routed beside the kept wires, which come back unchanged (run R18's trial: 137,472 held nets identical), so their
# extracted RC stands and only the nets that the round changes drift, from the calibrated estimate of
# flow/settings/eco.tcl to their routed wires. Single nets' capacitance lay within 0.71 to 1.29 times that estimate
# (10th to 90th percentile). On a net of 50 um, 29% of its estimated 11 fF is about 3 fF, or 10 ps of delay for a
# small driver at SS; a hold buffer's net is a few um long, where the same spread is under 3 ps. These margins are
# chosen from that spread, not yet measured on a routed second round.
set eco_setup_margin 10.0
set eco_hold_margin 5.0
# The kept nets' slews are extracted and do not move; a net that the round splits or resizes is estimated. 20% covers
# a growth of 1.25 times the estimate.
set eco_slew_margin 20
# The kept clock wires do not move either, so a port register is moved only beyond this distance from its clock's
# mean, in ps, against sign-off's 50.85 ps (the first round: 35 ps)
set eco_port_window 45.0
# A clock net is split only over this clock-pin slew at the typical corner, in ps, against sign-off's 60 ps: the
# kept clock wires do not move after this round (the first round: 50 ps), and a split rules out the round of
# threshold swaps alone, whose routing keeps every wire
set eco_clock_slew_target 56.0
