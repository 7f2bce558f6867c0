# Scan shift with the scan enable free

set irc_mode shift
source [file join [file dirname [info script]] irc_common.tcl]

# Release the scan enable, which the shift mode holds at 1. OpenSTA passes no clock edge through a clock gate whose
# test enable is constant 1, so the shift paths of the registers behind the gates are timed only while it is free. It
# keeps the input delays of the shift mode (the scan budget on both clocks).
unset_case_analysis [get_ports test_se]

# Time the scan enable at each domain's registers against that domain's clock only. Its input delay on the other clock
# would otherwise meet the crossing bound of 1000 ps, which is meant for paths between the domains' registers.
set_false_path -from [get_clocks ahb_clk] -through [get_ports test_se] -to [get_clocks core_clk]
set_false_path -from [get_clocks core_clk] -through [get_ports test_se] -to [get_clocks ahb_clk]
