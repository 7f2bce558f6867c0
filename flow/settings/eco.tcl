# Timing ECO settings

# Margins of the repair on the extracted routed design, in ps, as large as the drift after it: routed again, run
# R13 moved setup by 23 ps and hold by 18 ps from the ECO's figures, and run R17 setup by 26.8 ps (+24.8 to -2.0) and
# hold by 15.9 ps (+18.0 to +2.1).
set eco_hold_margin 18.0
set eco_setup_margin 27.0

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
# 1.29 times the median ratio above (10th to 90th percentile). Every net is routed again after the ECO, so a net's
# wire can move across that spread: at 20% (run R16's ECO) a net that stays below the margin on the first routing may
# grow 1.25 times on the second, less than the 90th percentile; run R13 with 10% came out with 148 pins over at SS.
# 30% covers a growth of 1.43 times, beyond the 90th percentile over the median.
set eco_slew_margin 30

# Global routing capacity kept back, by layer, while the ECO's changed nets are routed beside the old wires. The
# flow's reserve is for the detailed router's access to every pin of the block; held against a few thousand new
# nets routed last, it sent run R11's critical nets on detours of 1.6 to 2.3 times their half-perimeter.
set eco_route_layer_adjustments {
  M2 0.0
  M3 0.0
  M4 0.0
  M5 0.0
  M6 0.0
  M7 0.0
}

# The round of threshold swaps alone (flow/eco.tcl): it is tried when the extracted routing's worst hold slack is at
# least the floor, in ps, and every port register lies within the limit of its clock's mean, in ps, below sign-off's
# 50.85 ps; its setup margin, in ps, is small, since no wire changes after it.
set eco_light_hold_floor 0.0
set eco_light_port_limit 45.0
set eco_light_setup_margin 2.0

# Clock-pin slew at the typical corner (flow/eco_clock_slew.tcl, flow/eco.tcl). A clock net with a register clock pin
# over the target, in ps, against sign-off's 60 ps, is split into parts whose registers span at most the given
# distance, in um, in x plus y, each driven by a buffer of the net's driver's kind at its registers' centre. The
# target leaves 10 ps for the change of every clock wire when the design is routed again after the ECO. Run R22's
# worst net (34 registers over 50 um, the buffer 40 um from the farthest) gave 81 ps at its far end and 35 ps at the
# buffer; a part of 20 um puts every register within about 10 um of its buffer.
set eco_clock_slew_target 50.0
set eco_clock_split_span 20.0
