# Filler cells

source flow/common.tcl
source flow/settings/fill.tcl
open_stage $build_dir/6_2_eco2_route.odb

filler_placement $fill_cells
check_placement -verbose
global_connect

write_checkpoint $build_dir/6_3_fill.odb
