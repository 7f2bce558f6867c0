# Stage names of the timing ECO's two rounds. The first repairs the detailed routing, and a change of more than
# eco_route_changed_limit nets without wires is then routed whole (flow/eco_route.tcl). The second repairs the first
# round's routing with the margins of flow/settings/eco2.tcl, and its nets are routed beside the kept wires when the
# change is that small. flow/eco2.tcl, flow/eco2_swaps.tcl and flow/eco2_route.tcl set eco_round to 2 and source the
# first round's scripts.
if {![info exists eco_round]} { set eco_round 1 }
switch -- $eco_round {
  1 { lassign {6_2_detail_route 6_2_eco 6_2_eco_route eco} eco_input eco_output eco_routed eco_prefix }
  2 { lassign {6_2_eco_route 6_2_eco2 6_2_eco2_route eco2} eco_input eco_output eco_routed eco_prefix }
  default { error "eco_round: no round $eco_round" }
}
puts "eco_round: round $eco_round, from $eco_input.odb to $eco_output.odb, routed into $eco_routed.odb"
