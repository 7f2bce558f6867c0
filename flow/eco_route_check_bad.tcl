# The check after the ECO's routing (flow/eco_route_check.tcl) on a bad input: on a routed database
# (ECO_CHECK_ODB), the first routed signal net by name is checked as if routed; it must pass. Then the wire of
# another routed net on one of its cells is appended to its own, which shorts the two, and the check, in a session of
# its own as after the routing, must find markers between them.
source flow/common.tcl
source flow/settings/eco_route.tcl
source flow/eco_route_check.tcl
set report_dir $build_dir/eco_route_check_bad
file mkdir $report_dir
set eco_prefix bad
set build_dir $report_dir
read_db $::env(ECO_CHECK_ODB)
set block [ord::get_db_block]

set names [lsort [lmap net [$block getNets] {
  expr {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" ? [$net getName] : [continue]}
}]]
if {![llength $names]} { error "eco_route_check_bad: no routed signal net in $::env(ECO_CHECK_ODB)" }
set victim [$block findNet [lindex $names 0]]
set other ""
foreach iterm [$victim getITerms] {
  foreach pin [[$iterm getInst] getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || $net eq $victim || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    set other $net
    break
  }
  if {$other ne ""} break
}
if {$other eq ""} { error "eco_route_check_bad: no routed net on the cells of [$victim getName]" }
puts "eco_route_check_bad: [$victim getName] checked, then shorted with [$other getName]"

proc misses {found net} {
  set count 0
  foreach marker $found {
    set srcs [lindex $marker 2]
    if {[llength $srcs] >= 2 && "net:[$net getName]" in $srcs} { incr count }
  }
  return $count
}
set good [misses [check_routing_apart [dict create [$victim getName] $victim] good] $victim]
puts "eco_route_check_bad: $good markers between [$victim getName] and other sources as routed"
[$victim getWire] append [$other getWire]
set found [check_routing_apart [dict create [$victim getName] $victim] bad]
set bad [misses $found $victim]
set shown 0
foreach marker $found {
  if {[incr shown] > 10} break
  puts "eco_route_check_bad: marker [join $marker {; }]"
}
puts "eco_route_check_bad: $bad markers between [$victim getName] and other sources with [$other getName]'s wire added"
if {$good} {
  puts "eco_route_check_bad: FAIL, the check found markers on the routed database as it stands"
  exit 1
}
if {!$bad} {
  puts "eco_route_check_bad: FAIL, the check found no marker on the short"
  exit 1
}
puts "eco_route_check_bad: the check found the short, as it must"
