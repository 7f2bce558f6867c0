# Detailed routing after the timing ECO

source flow/common.tcl
source flow/settings/route.tcl
open_stage $build_dir/6_2_eco.odb

# Keep every wire that the ECO left. The router routes each net that has a global route, so only the changed nets,
# which lost their wires in the ECO, keep theirs; with every net's global route left in, run R10's router routed all
# nets again over their old wires (2,195,464 markers in its first pass).
set kept 0
set changed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[$net getWire] ne "NULL"} {
    $net clearGuides
    incr kept
  } else {
    incr changed
  }
}
puts "eco_route: $kept nets keep their wires, $changed nets to route"

set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_clock_min_layer-$route_max_layer
detailed_route -output_drc $report_dir/eco_route_drc.rpt -droute_end_iter $route_end_iteration \
  -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $report_dir/eco_route_antennas.rpt

write_checkpoint $build_dir/6_2_eco_route.odb
