# Fill settings

# Filler cells of every threshold flavour, since a gap takes the implant of its neighbours. Decap cells carry M1
# shapes inside, which can break spacing to the wires that the router has already drawn beside them.
set fill_cells {
  FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
}
