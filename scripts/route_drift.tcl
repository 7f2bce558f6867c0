# Where the setup of the global routing stage drifts: runs the stage's steps as flow/global_route.tcl does, on a
# copy of its input, and reports the slack and the worst path's clock arrivals after each step (after the repair,
# after the legalization, after the incremental routing), with how far the legalization moved clock-tree cells and
# registers. Writes no checkpoint.
#
#   DRIFT_ODB=build/irc/5_2_cts_repair.odb DRIFT_OUT=DIR openroad -threads 4 -exit -no_init scripts/route_drift.tcl

source flow/common.tcl
source flow/corners.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
foreach name {DRIFT_ODB DRIFT_OUT} {
  if {![info exists ::env($name)]} { error "route_drift: $name is not set" }
}
set report_dir $::env(DRIFT_OUT)
file mkdir $report_dir
open_stage_corners $::env(DRIFT_ODB)
set ::clock_tree_built 1
read_flow_sdc
set_wire_parasitics

# Clock arrival at the clock pin of each end of the worst setup path, and the path's slack
proc worst_path_clocks {step} {
  global report_dir
  set file $report_dir/$step.worst.txt
  report_checks -path_delay max -path_group core_clk -sort_by_slack -format full_clock_expanded -digits 1 > $file
  set text [read [set channel [open $file]]]
  close $channel
  if {![regexp {Startpoint: (\S+)} $text -> from] || ![regexp {Endpoint: (\S+)} $text -> to]
      || ![regexp {\n\s*(-?[0-9.]+)\s+slack} $text -> slack]} {
    error "route_drift: no setup path read at $step"
  }
  puts [format "route_drift: %s worst %.1f ps from %s to %s" $step $slack $from $to]
  return [list $from $to]
}

proc clock_cells {} {
  set cells {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      dict set cells [[$iterm getInst] getName] 1
    }
  }
  return [dict keys $cells]
}

proc positions {names} {
  set block [ord::get_db_block]
  set result {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    dict set result $name [$inst getLocation]
  }
  return $result
}

proc report_moves {label before} {
  set block [ord::get_db_block]
  set moved 0
  set total 0.0
  set worst 0.0
  set worst_name ""
  dict for {name location} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign $location x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]
    if {$distance > 0} {
      incr moved
      set total [expr {$total + $distance}]
      if {$distance > $worst} { set worst $distance; set worst_name $name }
    }
  }
  puts [format "route_drift: legalization moved %d of %d %s, %.1f um in all, worst %.2f um (%s)" \
    $moved [dict size $before] $label $total $worst $worst_name]
}

set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_clock_min_layer-$route_max_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route_congestion_iterations -verbose

estimate_parasitics -global_routing
report_stage_timing drift_routed
set first [worst_path_clocks routed]

global_route -start_incremental
repair_design_margins
repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $route_hold_margin
estimate_parasitics -global_routing
report_stage_timing drift_repaired
worst_path_clocks repaired

set clock_before [positions [clock_cells]]
set all_before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set all_before [$inst getName] [$inst getLocation]
}
# DRIFT_HOLD_CLOCK=1 holds every placed cell on a clock net (tree buffers, gates and registers) in place for the
# legalization, so that no clock net's pin moves and the incremental routing leaves the tree's routes alone
set held {}
if {[info exists ::env(DRIFT_HOLD_CLOCK)] && $::env(DRIFT_HOLD_CLOCK)} {
  set block [ord::get_db_block]
  foreach name [dict keys $clock_before] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  puts "route_drift: [llength $held] cells on clock nets held for the legalization"
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose
report_moves "cells on clock nets" $clock_before
report_moves "cells" $all_before
estimate_parasitics -global_routing
report_stage_timing drift_legalized
worst_path_clocks legalized

global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing drift_rerouted
set last [worst_path_clocks rerouted]

# The first and the last worst paths, timed on the final estimate
foreach pair [list $first $last] {
  lassign $pair from to
  if {[catch {report_checks -path_delay max -from $from -to $to \
      -format full_clock_expanded -digits 1 >> $report_dir/pairs.txt} message]} {
    puts "route_drift: pair $from to $to not reported: $message"
  }
}
puts "route_drift: done"
