# The check after the ECO's routing (flow/eco_route_check.tcl) in a session of its own: the database ECO_CHECK_ODB,
# the boxes listed in ECO_CHECK_BOXES (in database units), reports in ECO_CHECK_REPORTS named by ECO_CHECK_PREFIX and
# ECO_CHECK_NAME, and the markers written to ECO_CHECK_RESULT as a list
source flow/common.tcl
source flow/settings/eco_route.tcl
source flow/eco_route_check.tcl
set eco_prefix $::env(ECO_CHECK_PREFIX)
set report_dir $::env(ECO_CHECK_REPORTS)
file mkdir $report_dir
read_db $::env(ECO_CHECK_ODB)
set stream [open $::env(ECO_CHECK_BOXES)]
set boxes [read $stream]
close $stream
set found [check_boxes $boxes $::env(ECO_CHECK_NAME)]
set stream [open $::env(ECO_CHECK_RESULT) w]
puts $stream $found
close $stream
puts "eco_route_check_run: [llength $found] markers in [llength $boxes] boxes"
