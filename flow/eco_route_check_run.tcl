# The check after the ECO's routing (flow/eco_route_check.tcl) in a session of its own: the database ECO_CHECK_ODB,
# the routed nets named in ECO_CHECK_NETS, reports in ECO_CHECK_REPORTS named by ECO_CHECK_PREFIX and ECO_CHECK_ROUND,
# and the markers written to ECO_CHECK_RESULT as a list
source flow/common.tcl
source flow/settings/eco_route.tcl
source flow/eco_route_check.tcl
set eco_prefix $::env(ECO_CHECK_PREFIX)
set report_dir $::env(ECO_CHECK_REPORTS)
file mkdir $report_dir
read_db $::env(ECO_CHECK_ODB)
set block [ord::get_db_block]
set stream [open $::env(ECO_CHECK_NETS)]
set to_route {}
foreach name [split [read $stream] \n] {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco_route_check_run: net $name is not in $::env(ECO_CHECK_ODB)" }
  dict set to_route $name $net
}
close $stream
if {![dict size $to_route]} { error "eco_route_check_run: no routed net named in $::env(ECO_CHECK_NETS)" }
set found [check_routing $to_route $::env(ECO_CHECK_ROUND)]
set stream [open $::env(ECO_CHECK_RESULT) w]
puts $stream $found
close $stream
puts "eco_route_check_run: [llength $found] markers in the tiles around [dict size $to_route] routed nets"
