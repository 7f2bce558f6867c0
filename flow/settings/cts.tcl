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

# Macros are clocked this far ahead of the registers that launch into them at SS, in ps. The fakeram models need
# 50 ps of hold at every corner. Clocked with those registers, R13's macro inputs missed hold by a median 19 ps at FF,
# where latencies are 0.62 of SS, so 45 ps at SS (28 ps at FF) clears them with the repair's 10 ps margin.
set cts_macro_lead 45.0
# A macro within this of its lead stays, in ps; one further behind climbs up to so many levels
set cts_macro_window 10.0
set cts_macro_climb_levels 4

# Leaf nets later than this after the mean arrival, in ps, climb one level. R13's latest leaves were 45 to 52 ps late
# at SS, at the far ends of wires of 50 to 95 um from their branch buffer.
set cts_leaf_late_window 25.0
