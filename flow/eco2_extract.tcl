# Extraction for the second round of the timing ECO (flow/eco_extract.tcl)
set eco_round 2
source flow/eco_extract.tcl
