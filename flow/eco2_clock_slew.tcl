# Clock-pin slew at the typical corner for the second round of the timing ECO (flow/eco_clock_slew.tcl)
set eco_round 2
set eco_round_settings flow/settings/eco2.tcl
source flow/eco_clock_slew.tcl
