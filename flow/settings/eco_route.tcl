# Settings of the routing after the timing ECO (flow/eco_route.tcl)

# Routing after the ECO (flow/eco_route_round.tcl): a kept wire with a shape on these layers within the halo, in um,
# of a cell that the ECO added, resized or moved is taken off and its net routed again, since it may cover the cell's
# pins or their access.
set eco_route_clear_layers {M1 V1 M2}
set eco_route_halo 0.1
# Kept shapes within the margin, in um, of the global routes of the nets to route are loaded into the router, by bins
# of the given size, in um; the router's guides keep its wires inside them. With 5 um and 5 um, run R18's 1,824 nets
# to route marked 84% of the die.
set eco_route_bin 1.0
set eco_route_margin 1.0
# At most so many nets without wires are routed beside the held wires, at so many threads; a larger change is routed
# whole (flow/eco_route_round.tcl gives the runs behind the limit)
set eco_route_changed_limit 200
set eco_route_threads 6
# The check after each round of routing (flow/eco_route_check.tcl): tiles of this size, in um, around the routed
# nets' shapes within the margin, in um; the nets at a miss are routed in another round, up to so many rounds. A
# tile of 10 um took 7 to 17 s and under 3 GB at 4 threads on run R20's routing; one box of 110 x 46 um took 170 s and
# 27 GB.
set eco_route_check_box 10.0
set eco_route_check_margin 1.0
set eco_route_check_rounds 4
# The check's tiles are shared out among so many sessions side by side, of so many threads each
set eco_route_check_jobs 4
set eco_route_check_threads 2
