# Detailed routing after the timing ECO. Every signal and clock net is routed again from its global route. Routing the
# changed nets alone beside the old wires failed twice in run R10: with the global routes of every net left in the
# database, the router routed every net again over its old wires (2,195,464 violations in its first pass); with the
# kept nets' global routes cleared, it routed only the changed nets but needed 45 GB at a fifth of its first pass,
# against 27 GB for a whole routing, and ran out of memory. A whole routing from the global routes ends clean.

source flow/common.tcl
source flow/settings/route.tcl
open_stage $build_dir/6_2_eco.odb

set destroyed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco_route: wires of $destroyed nets taken off"

set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_clock_min_layer-$route_max_layer
detailed_route -output_drc $report_dir/eco_route_drc.rpt -droute_end_iter $route_end_iteration \
  -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $report_dir/eco_route_antennas.rpt

write_checkpoint $build_dir/6_2_eco_route.odb
