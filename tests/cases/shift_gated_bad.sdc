# Scan shift with the scan enable free, and a hold uncertainty that the shift paths cannot meet
source constraints/irc_shift_gated.sdc
set_clock_uncertainty -hold 40 [all_clocks]
