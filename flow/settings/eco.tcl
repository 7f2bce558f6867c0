# Timing ECO settings

# Margins of the repair on the extracted routed design, in ps. Every net is routed again after the ECO, which moves
# slack by a few ps either way.
set eco_hold_margin 10.0
set eco_setup_margin 10.0

# Port registers further than this from their clock's mean arrival at the slow corner, in ps, move to a leaf net
# whose driver lies within the radius, in um. The limit is 5% of the core clock's period, 50.85 ps.
set eco_port_window 35.0
set eco_port_radius 50.0
# A leaf net takes at most so many moved registers
set eco_port_leaf_cap 4
# Port registers still beyond the window get a leaf buffer of their own, up to so many levels up their branch, if
# that brings them nearer the mean by at least the gain, in ps
set eco_port_buffer BUFx4_ASAP7_75t_L
set eco_port_levels 4
set eco_port_gain 5.0

# Wire RC of the nets that the ECO changes, per um, in the platform's units (kohm and fF). On the 400 longest signal
# nets of run R10, extraction gave 1.43 times the capacitance and 0.68 times the resistance of a Steiner estimate on
# M3 (medians; scripts/wire_rc_calibration.tcl and .py); these are M3's figures so scaled.
set eco_wire_res 0.0247
set eco_wire_cap 0.220
# Slew margin of the ECO's repair_design, in percent of the limit. The capacitance of single nets lay within 0.71 to
# 1.29 times the median ratio above (10th to 90th percentile); the margin covers part of that spread.
set eco_slew_margin 10

# Global routing after the ECO: the share of nets, by least slack, that go first through the congestion iterations
# (the cones of the 229 failing endpoints of run R11 hold a few thousand of its 138,000 nets), and the setup margin,
# in ps, within which a net counts as missing and is routed on low-resistance layers. Between the ECO's estimate and
# the routed extraction, setup moved by 102 ps in run R10 and by 260 ps in run R11. The core clock's setup
# uncertainty of the flow's constraints is restated here, since the margin is added to it for that step alone.
set eco_critical_nets_percentage 5
set eco_route_slack_margin 100.0
set eco_route_setup_uncertainty 30.0
