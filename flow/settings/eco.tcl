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
