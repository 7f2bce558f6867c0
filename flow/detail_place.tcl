# Detailed placement

source flow/common.tcl
source flow/settings/place.tcl
source flow/settings/slices.tcl
open_stage $build_dir/4_3_repair.odb
read_flow_sdc
set_wire_parasitics

# Free the slice registers that the repair widened. A slice register is FIRM, which the detailed placer never moves,
# and in run R14 a widened one (SDFHx1 to SDFHx2) overlapped a tap cell (DPL-0033). They are PLACED for the
# legalization and FIRM again after it; the slice check below measures how far they went.
set slice_width [[[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] getWidth]
set freed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getWidth] > $slice_width} {
    $inst setPlacementStatus PLACED
    lappend freed $inst
  }
}
puts "place: [llength $freed] widened slice registers free to move"

detailed_placement
foreach inst $freed { $inst setPlacementStatus FIRM }
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement

# Connect the supplies of the cells that this stage added
global_connect

report_stage_timing detail_place

# Count the threshold flavours
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
puts [format "place: %d core cells, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

# Hold every slice register to its map position
source scripts/check_slices.tcl

write_checkpoint $build_dir/4_4_detail_place.odb
