# Detailed routing after the timing ECO, in rounds: each round (flow/eco_route_round.tcl) runs in a session of its
# own, since the router reads the design once in a session, routes the nets without wires beside the kept wires, and
# checks the result; the nets at a miss lose their wires and are routed in the next round, up to
# eco_route_check_rounds. The last round's database is the stage's. When misses remain after the last round of the
# second ECO round's routing, that round is dropped: its input, the first round's clean routing, stands as the
# stage's database, and its timing misses are left for sign-off to report (run R21: the misses did not fall).

source flow/common.tcl
source flow/settings/eco_route.tcl
source flow/eco_round.tcl

set input $build_dir/$eco_output.odb
set done 0
for {set round 1} {$round <= $eco_route_check_rounds} {incr round} {
  set output $build_dir/${eco_prefix}_route_round_$round.odb
  set status_file $build_dir/${eco_prefix}_route_round_$round.status
  file delete $output $status_file
  set ::env(ECO_ROUTE_IN) $input
  set ::env(ECO_ROUTE_OUT) $output
  set ::env(ECO_ROUTE_STATUS) $status_file
  set ::env(ECO_ROUTE_ROUND) $round
  set ::env(ECO_ROUND) $eco_round
  set start [clock milliseconds]
  # at the stage's threads: a change routed beside the kept wires sets eco_route_threads itself, a larger one is
  # routed whole at the stage's count
  exec openroad -threads [ord::thread_count] -exit -no_init flow/eco_route_round.tcl >@ stdout 2>@ stderr
  report_step_time route_round_$round $start
  if {![file exists $status_file] || ![file exists $output]} {
    error "eco_route: round $round wrote no status or no database"
  }
  set stream [open $status_file]
  lassign [string trim [read $stream]] status routed released
  close $stream
  puts "eco_route: round $round $status, $routed nets routed, $released nets to route again"
  if {$round > 1} { file delete $input }
  set input $output
  if {$status eq "done"} {
    set done 1
    break
  }
  if {$status ne "again"} {
    puts "eco_route: round $round failed: $routed misses and $released router markers left"
    break
  }
}
if {$done} {
  file rename -force $input $build_dir/$eco_routed.odb
} elseif {$eco_round == 2} {
  puts "eco_route: misses remain after the routing rounds; the second ECO round is dropped, and its input\
    $eco_input.odb stands"
  if {$input ne "$build_dir/$eco_output.odb"} { file delete $input }
  file copy -force $build_dir/$eco_input.odb $build_dir/$eco_routed.odb
} else {
  error "eco_route: misses remain after the routing rounds"
}
puts "checkpoint $build_dir/$eco_routed.odb"
