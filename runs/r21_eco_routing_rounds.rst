R21: the second ECO round's routing, checked, in rounds
=======================================================

RTL 3562b96 (the freeze). R21 is not a clean run and has no sign-off. It starts from run R20's databases up to the
second ECO round's repair (``6_2_eco2.odb``: R17's routing after its first ECO round, then the second round of flow
cc3d1ce, ``runs/r19_second_eco_round.rst``) and runs the second round's detailed routing again with the flow as it
was changed on 27 December 2026 (commits b693e69 to 2140854), in a clone of the flow at each commit. Its build
folder held R20's databases with hard links, and the content stamps were written anew from the clone's scripts, so
make began at ``flow/eco2_route.tcl``.

Cause of R20's misses
---------------------

R20's router reported no marker, yet sign-off found a short, 9 DRC markers and 4 failed routing items, all between
the 27 nets that the round routed and kept nets. Three findings, from probes on R20's routed database:

- **The router reads the design once in a session.** ``drt::check_drc`` on a database to which one net's wire had
  been added found that net's shorts only when it was the session's first check; after a first check it reported
  none (``flow/eco_route_check_bad.tcl``). The same holds for ``detailed_route``: R20's stage logged ``Reading
  design`` once, before its first pass, and not before its second. So the kept shapes that the second pass loaded
  around the slew net's detour, where its first-pass wire had left the loaded area, never reached the router, and
  the short on ``net10021`` stood.
- **Routed wires leave the loaded area.** Kept shapes are loaded as special wiring in bins of 1 um within 1 um of
  the global routes of the nets to route. The router left that area with 24 shapes in R21's first round and 33 in
  its second, near kept shapes that it never saw.
- **Kept shapes loaded as special wiring are not checked for every rule.** Most of R20's misses are corner spacing
  and end-of-line keep-outs between a routed wire and a kept shape that lay inside the loaded area from the start.
  Which of the router's checks leaves out special wiring, and how, was not traced in its source.

The check
---------

b693e69, 2afb46e and c14c67c add a check after the routing (``flow/eco_route_check.tcl``): with every kept wire
attached again as the ordinary wire that it is, the router's own rule check (``drt::check_drc``) runs on 10 um tiles
that the routed nets' shapes reach within 1 um, in four sessions of their own side by side, each on the database as
written for it. A marker with two sources or more, one of them a routed net, is a miss; a marker of one source, or of
kept nets only, is listed and not acted on.

On R20's routed database (26 routed nets, 53 tiles, 11 minutes in one session at 4 threads) it gave 400 markers: 28
between a routed and another net, at every place of sign-off's routing list (the short, the V2 cut short, 18 corner
spacings and the end-of-line keep-outs), 322 of one net on the lines of the 0.57 um grid of its tiles' cells, and
50 between two kept nets, none of which sign-off's routing check reported. Its failing case (``make
eco-route-check-bad``, an own check): the check passes the final database's first net as routed, and finds 153
markers after another net's wire is added to it (run on R20's final database: 0, then 153).

From that check's session (``flow/eco_route_check_run.tcl`` on R20's ``6_2_eco2_route.odb``, the 26 nets that the
round rewired) and the misses it gave, among them::

    time_step: check_drc_r20_53 12.8 s, 2.9 GiB now, 3.2 GiB peak
    eco_route_check_run: 400 markers in the tiles around 26 routed nets
    Short M2 net:_021081_ net:net10021 102.9910 133.4880 103.4870 133.5060
    Short M2 net:net10021 {net:u_core.g_operand\[1\].beam_a\[9\]} 104.6110 134.1360 104.9270 134.1540
    Cut Short V2 net:net10021 {net:u_core.g_operand\[1\].beam_a\[9\]} 104.6160 134.1360 104.6340 134.1540
    misses 28 others 372

and from its failing case on R20's ``final.odb``::

    eco_route_check_bad: _000000_ checked, then shorted with _000116_
    eco_route_check_bad: 0 markers between _000000_ and other sources as routed
    eco_route_check_bad: 153 markers between _000000_ and other sources with _000116_'s wire added
    eco_route_check_bad: the check found the short, as it must

Rounds
------

2140854 makes the routing rounds, each in a session of its own (``flow/eco_route.tcl`` runs them,
``flow/eco_route_round.tcl`` is one): hold the kept nets, route once, attach the kept wires, check; the nets at each
miss, routed and kept alike, lose their wires and are routed in the next round, up to four. Two earlier forms failed
on the way and are not in the flow: a second pass in the same session (R20's, blind as above), and kept nets given
back for routing in the same session, which stopped the router on ``DRT-0218`` (guide not connected to design),
since its design still had them as special nets without pins.

R21's rounds (stage log, 6 router threads, the check in four sessions of 2 threads)::

    eco_route: round 1, 137516 nets held, 179210 of their shapes in 1623 bins of 1.0 um loaded as special wiring, 27 nets to route
    time_step: detailed_route_1 408.5 s, 14.0 GiB now, 17.4 GiB peak
    eco_route: round 1 left 0 router markers
    eco_route: round 1 routed 24 shapes within 1.0 um of kept shapes that were not loaded
    time_step: check_1 215.6 s, 13.8 GiB now, 17.4 GiB peak
    eco_route: round 1 check found 26 markers between routed and other nets, 372 others
    eco_route: round 1, 30 nets at the misses lose their wires for the next round
    eco_route: round 2, 137513 nets held, 270173 of their shapes in 2145 bins of 1.0 um loaded as special wiring, 30 nets to route
    time_step: detailed_route_2 538.2 s, 12.9 GiB now, 17.9 GiB peak
    eco_route: round 2 left 0 router markers
    eco_route: round 2 routed 33 shapes within 1.0 um of kept shapes that were not loaded
    eco_route: round 2 check found 26 markers between routed and other nets, 388 others
    eco_route: round 2, 30 nets at the misses lose their wires for the next round

    eco_route: round 3, 137513 nets held, 325167 of their shapes in 2710 bins of 1.0 um loaded as special wiring, 30 nets to route
    time_step: detailed_route_3 877.7 s, 13.0 GiB now, 24.3 GiB peak
    eco_route: round 3 left 0 router markers
    eco_route: round 3 routed 60 shapes within 1.0 um of kept shapes that were not loaded
    eco_route: round 3 check found 43 markers between routed and other nets, 440 others
    eco_route: round 3, 48 nets at the misses lose their wires for the next round

Round 4 (48 nets to route, 464,794 kept shapes loaded) was stopped by hand 4 minutes into its routing, at 40% of the
router's first iteration and 30.5 GB, to free the machine for the trial below; the stage has no routed database.

+----------------------------------+---------+---------+---------+
| Round                            | 1       | 2       | 3       |
+==================================+=========+=========+=========+
| nets routed                      | 27      | 30      | 30      |
+----------------------------------+---------+---------+---------+
| kept shapes loaded               | 179,210 | 270,173 | 325,167 |
+----------------------------------+---------+---------+---------+
| router markers                   | 0       | 0       | 0       |
+----------------------------------+---------+---------+---------+
| routed shapes beside unloaded    | 24      | 33      | 60      |
+----------------------------------+---------+---------+---------+
| check: corner spacing            | 17      | 14      | 29      |
+----------------------------------+---------+---------+---------+
| check: end-of-line               | 4       | 4       | 6       |
+----------------------------------+---------+---------+---------+
| check: short or cut short        | 5       | 8       | 6       |
+----------------------------------+---------+---------+---------+
| check: cut spacing               | 0       | 0       | 2       |
+----------------------------------+---------+---------+---------+
| misses in all                    | 26      | 26      | 43      |
+----------------------------------+---------+---------+---------+
| round's wall time (min)          | 13.1    | 16.7    | 22.6 *  |
+----------------------------------+---------+---------+---------+

(* beside the single-step trial below.)

The misses move and do not fall: round 2's lie beside the nets that round 1 gave back (``_043703_`` shorts four kept
nets on M2 and M3 near (89, 110) um, off its global route), and each round's router reports none of them. Routing a
net again beside fixed kept wires makes about as many new misses as it mends. Since c98e60b the flow therefore drops
the second ECO round when misses remain after its last routing round, and keeps the first round's clean routing.

Trials beside the run
---------------------

- Kept wires held as ordinary wires of fixed wire type, their global routes taken off and their pins left connected
  (a copy of the round script, on R20's ``6_2_eco2.odb``): the router raised no guide error, but its pin access took
  11 minutes at 6 threads for every pin of the block, and its first iteration had reached 26.7 GB at 10% of the die
  after 4 minutes, as when every net is routed again (R16's trial). Stopped; not a way on this machine.
- The router's single-step mode (``detailed_route -single_step_dr``) on R20's routed database, meant to repair only
  at markers: its set-up took 18 minutes at 4 threads (pin access for every pin, and track assignment of 1.08
  million wires for every net), and the step itself did not run (the trial script named it wrongly). Not pursued,
  since the set-up alone costs what a round does.
- Held segments drawn longer at their ends (20 nm on M2 and M3, 40 nm on M4 to M7, along their length), so that the
  router keeps its wires out of the held line ends' keep-outs and off their corners, with kept shapes loaded within
  3 um of the global routes (a copy of the flow, round 1 on R20's ``6_2_eco2.odb``): the router now saw 258 markers
  after its first iteration (none before) and came down to 3 shorts with kept nets on M2 and M3 by its seventh, then
  held at 3 for six more iterations of about 2.5 minutes each; stopped after 30 minutes, before its check. Run again
  with the router's iterations capped at 12 (beside a CI rehearsal), its check then found 27 misses (20 corner
  spacings, 4 end-of-line, 2 shorts, 1 metal spacing), as many as without the longer ends. Not taken.
- A threshold swap of the slew net's driver, which needs no routing, in the flow's timing of R17's extracted routing
  at slow: ``wire16734/A`` 340.6 ps with the LVT ``BUFx3``, 328.0 ps with SLVT, 363.5 ps with RVT, against 320 ps.

What went unchecked
-------------------

- Which rules the router leaves out against special wiring was found by its results only, not in its source.
- The check runs the router's own rule engine, as sign-off's routing check does; it is not the DRC deck, and its
  tiles report markers of their own on their cells' grid lines, which the check lists and does not act on. A real
  miss of one net alone, or between two kept nets, would pass it.
