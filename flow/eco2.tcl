# Second round of the timing ECO, on the first round's routing, with the margins of its own settings
set eco_round 2
set eco_round_settings flow/settings/eco2.tcl
source flow/eco.tcl
