# Global routing

source flow/common.tcl
source flow/corners.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
open_stage_corners $build_dir/5_2_cts_repair.odb
set ::clock_tree_built 1
read_flow_sdc
set_wire_parasitics

# Route
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_clock_min_layer-$route_max_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
timed global_route {
  global_route -congestion_iterations $route_congestion_iterations \
    -congestion_report_file $report_dir/congestion.rpt -verbose
}

# Repair with the routed parasitics, and route again what moved
estimate_parasitics -global_routing
report_stage_timing global_route_before_repair
global_route -start_incremental

# Note the masters on clock nets, since a register that the repair resizes must move to be legal
set clock_masters {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    dict set clock_masters [$inst getName] [[$inst getMaster] getName]
  }
}
timed repair_design {
  repair_design_margins
}
timed repair_timing_setup {
  repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp
}
timed repair_timing_hold {
  repair_timing -hold -hold_margin $route_hold_margin
}

# Legalize with every placed cell on a clock net held that the repair left at its size: tree buffers, gates, the
# tree's dummy loads and registers. A clock net with a moved pin is routed again after every other net has taken its
# capacity: in run R15 a dummy load moved by 0.81 um, and its branch net then reached its west loads by a detour that
# made one leaf 94 ps later at FF and broke hold by 60.7 ps (runs/r15_tree_and_router_memory.rst). A resized register
# is left free, because held it overlapped its neighbours in run R24.
set held {}
set resized 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![dict exists $clock_masters $name] || [dict get $clock_masters $name] ne [[$inst getMaster] getName]} {
      incr resized
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
}
puts "global_route: [llength $held] cells on clock nets held for the legalization, $resized resized or new left free"
timed detailed_placement {
  detailed_placement
}
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose
timed global_route_incremental {
  global_route -end_incremental -congestion_report_file $report_dir/congestion_post_repair.rpt
}
global_connect

estimate_parasitics -global_routing
report_stage_timing global_route
report_worst_slack -min -digits 1
write_checkpoint $build_dir/6_1_global_route.odb
