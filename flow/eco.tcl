# Timing ECO on the routed design

source flow/common.tcl
source flow/corners.tcl
source flow/settings/route.tcl
source flow/settings/finish.tcl
source flow/settings/eco.tcl
open_stage_corners $build_dir/6_2_detail_route.odb
set block [ord::get_db_block]

# Extract the routed wires and read them at each corner
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $finish_rcx_rules
set spef $build_dir/eco_extracted.spef
write_spef $spef
foreach corner [dict keys $signoff_corners] {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_flow_sdc
report_stage_timing eco_before
report_worst_slack -min -digits 1

# Note each cell's master and place. A change of threshold flavour keeps the footprint and the pins, so it is noted
# as no change.
proc cell_state {inst} {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} base
  return [list $base {*}[$inst getLocation] [$inst getOrient]]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# Repair hold, then setup, with moves that keep every old cell's pins on their nets
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap -skip_buffer_removal
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffer_removal -skip_last_gasp
detailed_placement
check_placement -verbose

# Take the wires off every net of a new, resized or moved cell, and route those nets again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $touched] nets touched, $destroyed wires taken off"
global_route -end_incremental
global_connect
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_clock_min_layer-$route_max_layer
detailed_route -output_drc $report_dir/eco_route_drc.rpt -droute_end_iter $route_end_iteration \
  -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $report_dir/eco_antennas.rpt
file delete $spef

write_checkpoint $build_dir/6_2_eco.odb
