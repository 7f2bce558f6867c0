# Threshold swaps of the second round of the timing ECO (flow/eco_swaps.tcl)
set eco_round 2
source flow/eco_swaps.tcl
