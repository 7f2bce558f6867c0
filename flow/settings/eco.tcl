# Timing ECO settings

# Margins of the repair on the extracted routed design, in ps
set eco_hold_margin 5.0
set eco_setup_margin 0.0
