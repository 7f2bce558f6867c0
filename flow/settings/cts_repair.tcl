# Repair settings after the clock tree

# Margins, in ps
set cts_setup_margin 10.0
set cts_hold_margin 10.0

# Hold buffers
set cts_hold_buffers {BUFx2_ASAP7_75t_L}
