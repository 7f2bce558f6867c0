# Timing repair after the clock tree

source flow/common.tcl
source flow/corners.tcl
source flow/settings/place.tcl
source flow/settings/cts_repair.tcl
open_stage_corners $build_dir/5_1_cts.odb
unset_dont_use [get_lib_cells $cts_hold_buffers]
set ::clock_tree_built 1
read_flow_sdc
set_wire_parasitics
estimate_parasitics -placement
report_stage_timing cts_before_repair

# Repair setup at the slow corner, then hold at both
timed repair_design {
  repair_design_margins
}
timed repair_timing_setup {
  repair_timing -setup -setup_margin $cts_setup_margin -skip_last_gasp
}
timed repair_timing_hold {
  repair_timing -hold -hold_margin $cts_hold_margin
}

# Legalize
timed detailed_placement {
  detailed_placement
}
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage_timing cts_repair
report_worst_slack -min -digits 1
write_checkpoint $build_dir/5_2_cts_repair.odb
