# Clock tree settings

# Clock gates
set cts_gate_cell ICGx2_ASAP7_75t_L

# Buffers: the root and trunk get the strongest, leaves the medium sizes
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_leaf_buffer BUFx8_ASAP7_75t_L

# Leaf nets whose registers span more than this, in x plus y, are split
set cts_leaf_max_span 40.0
set cts_sink_cluster_size 16
set cts_sink_cluster_diameter 20

# Macro clock pins, which join the register tree after it is built
set cts_macro_clock_pins {clk rclk wclk}
set cts_macro_buffer BUFx12f_ASAP7_75t_L
set cts_macro_buffer_offset 1.2

# Port registers further than this from the mean arrival, in ps, move to a leaf within the radius, in um
set cts_port_window 35.0
set cts_port_radius 40.0

# Clock gates whose registers' mean arrival is later than this, in ps, climb up to so many buffers
set cts_gate_centre_window 8.0
set cts_gate_climb_levels 3
