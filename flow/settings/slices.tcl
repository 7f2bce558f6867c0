# Slice settings

# Slices: bands of the part north of the macros, from north to south, as shares of its height. The lanes and the
# broadcast register get rows of bit-ordered registers; bit i of every register of a lane shares one x position.
set slice_bands {
  bcast  0.10
  lane0  0.20
  lane1  0.20
  solve  0.22
  lane2  0.20
  weight 0.08
}

# Register names
set slice_lane_path {u_core.u_compute.u_lanes.g_lane[%d].u_lane}
set slice_lane_registers {op_a_re op_a_im op_b_re op_b_im u_cmul.prod_* acc*_re acc*_im}
set slice_bcast_register u_core.u_front.bcast_data

# Pass-through registers: register, port and edge column. Bit i goes to the row nearest its pin, one bit a row.
set slice_passthru {
  u_passthru.in_stage dl_in west
  u_passthru.out_stage dl_out east
}

# Spacing: bits closer than the minimum pitch go to interleaved rows
set slice_margin 6.0
set slice_lane_columns 62
set slice_min_pitch 2.16

# Map and placement status
set slice_map flow/slice_map.tsv
set slice_status FIRM
