# Repair settings after the clock tree

# Margins, in ps
set cts_setup_margin 10.0
set cts_hold_margin 10.0

# Hold cells, freed for this stage alone. The flow's dont-use list bars them with every other xp67 cell. On one
# tree (hold study H2) the repair took 3,973 HB4xp67 (405 um2) where it took 7,755 BUFx2 (565 um2).
set cts_hold_buffers {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
