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

# Registers that only capture from inputs are clocked this far ahead of the mean arrival, in ps. Their ports' minimum
# delay of 0 counts from the mean; 27 ps leaves 24 ps to the port-register limit of 50.85 ps for the leaf's own spread.
set cts_port_capture_lead 27.0
# A clock gate or leaf net leads if this share of its registers only capture from inputs
set cts_port_capture_share 0.9
# A leaf of such registers within this of the lead stays, in ps; one further off climbs up to so many levels
set cts_port_capture_window 8.0
set cts_port_capture_levels 3
# Such registers further ahead of the lead than this move to a leaf nearer it, in ps: 27 + 20 stays inside 50.85
set cts_port_capture_band 20.0

# Macros are clocked this far ahead of the registers that launch into them at SS, in ps. The fakeram models need
# 50 ps of hold at every corner, and FF latencies are 0.62 of SS; R13's macro inputs, clocked with their launching
# registers, missed hold by a median 17 ps, which 45 ps at SS (28 ps at FF) covers with the margin.
set cts_macro_lead 45.0
set cts_macro_window 10.0
set cts_macro_climb_levels 4

# Leaf nets later than this after the mean arrival, in ps, climb one level
set cts_leaf_late_window 25.0
