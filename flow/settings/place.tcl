# Placement settings

# Global placement. The timing-driven mode stays off: at its first checkpoint it rebuffers every one of the 110,000
# drivers in a single thread, some 20 minutes at this size, against three minutes for the whole placement without it.
# The repair stage that follows does that rebuffering once, outside the part of the flow that CI runs.
set place_density 0.62
set place_timing_driven 0
set place_timing_overflows {64 20}
# Overflow at which placement stops once for design repair
set place_repair_overflow 0.3
# Routability-driven placement stays off until the flow has a global-routing stage to judge congestion by
set place_routability_driven 0
set place_wire_rc_layer_clock M5

# Signal wire RC of the estimates, per um (kohm, fF). Against the extraction of run R10's 400 widest signal nets, M3's
# figures gave 1.43 times too little capacitance and 0.68 times too much resistance (medians), and run R13's slew
# misses came on buffer nets whose repair had estimated them with M3. These are M3's figures so scaled.
set place_wire_res 0.0247
set place_wire_cap 0.220

# Slew and capacitance margins of every repair_design, in percent. The calibration's 90th percentile of capacitance
# lies 1.30 times above its median, and R13's slew nets extracted at 0.34 fF per um of span, 1.55 times the estimate.
set place_slew_margin 20
set place_cap_margin 20

# Longest wire that repair_design leaves unbuffered, in um. A BUFx2 at SS gives 5.8 ps of slew per fF; on a wire of
# 0.34 fF and 0.0247 kohm per um with four loads, its far-end slew reaches 256 ps, the slew limit less the margin,
# at 85 um.
set place_max_wire_length 85

# Repair, with a setup margin that legalization uses up
set place_setup_margin 20.0
