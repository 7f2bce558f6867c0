# Routing settings

# Layers: signals and clocks from M2 to M7, the top routing layer of the specification
set route_min_layer M2
set route_max_layer M7
set route_clock_min_layer M4

# Global routing capacity left to the detailed router, by layer
set route_layer_adjustments {
  M2 0.50
  M3 0.35
  M4 0.25
  M5 0.25
  M6 0.20
  M7 0.20
}
set route_congestion_iterations 50

# Repair at global routing
set route_setup_margin 5.0
set route_hold_margin 10.0

# Detailed routing
set route_end_iteration 64

# Fill
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
