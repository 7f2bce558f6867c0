# Floorplan and macro settings

# Outline
set floorplan_utilization 0.52
set floorplan_aspect 1.5

# Rows and routing
set floorplan_site asap7sc7p5t
set floorplan_core_margin 2.16
set floorplan_row_height 0.27
set floorplan_site_width 0.054
set floorplan_min_layer M2
set floorplan_max_layer M7

# Macros, south band from west to east: master, orientation and how many stack in the column. The pins lie on the
# west edge in R0 and on the east edge in MY, and a pin channel opens wherever pins face a neighbour. The two weight
# macros beside the central channel face it, since the data engine that reads all three sits there (run R6: facing
# away, their read data crossed the macros on M6 and global routing overflowed). The third weight macro is the only
# one west of them, and both covariance copies go east, facing each other across one pin channel: with the
# covariance copy and the regfiles' logic also west, 984 nets crossed the inner west weight macro on M6, the only
# horizontal layer over it, against about 1,000 free tracks (run R8).
set macro_columns {
  {fakeregfile_128x64 MY 2}
  {fakeram7_256x256 MY 1}
  {fakeram7_256x256 MY 1}
  central
  {fakeram7_256x256 R0 1}
  {fakeram_256x128 MY 1}
  {fakeram_256x128 R0 1}
  {fakeregfile_128x64 MY 1}
}

# Macro spacing: pin channels hold the interface registers and the hold buffers of the macro inputs
set macro_halo 1.08
set macro_edge_column 8.0
set macro_pin_channel 12.0
set macro_back_gap 2.16
set macro_stack_gap 2.16
set macro_central_min 20.0
