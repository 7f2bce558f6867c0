# Detailed routing after the second round of the timing ECO (flow/eco_route.tcl)
set eco_round 2
source flow/eco_route.tcl
