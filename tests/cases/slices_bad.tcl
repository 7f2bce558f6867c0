# Slice placement with one lane register moved

source flow/config.tcl
read_db $build_dir/4_4_detail_place.odb
set block [ord::get_db_block]

# Move one lane register 3 um east of its map position
set name {u_core.u_compute.u_lanes.g_lane[1].u_lane.acc0_re[17]_reg}
set moved 0
foreach inst [$block getInsts] {
  if {[string map {\\ ""} [$inst getName]] ne $name} continue
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + [ord::microns_to_dbu 3.0]}] $y
  puts "slices_bad: $name moved 3 um east"
  incr moved
}
if {!$moved} { error "slices_bad: no register $name" }
write_db $build_dir/slices_bad.odb
