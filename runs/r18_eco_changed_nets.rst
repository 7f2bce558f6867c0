R18: a second ECO round on R17's routing, and the routing of the changed nets beside the kept wires
==================================================================================================

RTL 3562b96 (the freeze). R18 is not a clean run and did not reach a routed database: its ECO ran, and the routing of
its changed nets beside the kept wires was stopped five times on the machine's memory. It was made on 26 December 2026 with
``make final`` in a clone of the flow at commit 7b4de30 (its working tree equal to that commit), whose build folder held
R17's databases up to global routing and, in place of the detailed routing, R17's final routed database before fill
(``6_2_eco_route.odb``, itself R16's routing with R17's ECO and whole re-route; ``runs/r17_eco_signoff.rst``). The
content stamps were written anew from the clone's scripts, so make began at the ECO: the ECO below is a second ECO
round on an ECO'd routing. The ECO stage ran at 16:25 UTC from the commit's ``flow/eco.tcl``, while the ECO's
settings file still held the routing settings that 7b4de30 moved to a file of their own (values that the ECO does not
read); the stage's stamps were then dated so that make kept its database while the routing was tried again.

Flow change that R18 tried
--------------------------

7b4de30: the ECO's routing (``flow/eco_route.tcl``) routes only the nets that the ECO changed, beside the kept wires,
in place of taking every wire up. For the router, each kept net's wire is detached, its shapes near the nets to
route are loaded as special wiring (fixed shapes of that net that the router never routes), its global route is set
aside and its cells' pins are disconnected from it; after the routing the special wiring is removed, the pins
connected, the global route made again and the same wire attached. Kept wires that cross a cell that the ECO added,
resized or moved on M1, V1 or M2 are taken off and routed too. A routed wire outside the loaded area, or a marker at a
kept net, starts another pass (up to three).

Attempts, on R17's routing with 51 nets' wires taken off by hand (the trial) or on R18's ECO:

- kept nets as special wiring with their pins connected (trial, 68 nets to route): routed to no marker in 18 minutes
  at 6 threads (20.8 GB), after which the router stopped on writing its pin access back (DRT-0300, preferred access
  point not found), before writing any wire;
- the same after a separate ``pin_access`` and with ``detailed_route -no_pin_access`` (trial): the first pass grew to
  40.8 GB at 20% of the die at 8 threads and was stopped;
- kept wires given a stand-in of fixed wire type, which the router's reader marks as fixed (R18): its track
  assignment took every net (624,871 vertical wires against 20,163 for the nets to route), and the first pass grew as
  a whole routing and was stopped;
- kept nets as special wiring with their pins disconnected (R18, 643 nets without wires, 1,181 kept nets crossing a
  changed cell, 1,824 to route): with every kept shape loaded, the first pass reached 44 GB of machine memory at 12
  threads and at 8, between 50% and 70% of the die, and a memory guard stopped it; with kept shapes loaded only within
  5 um of the global routes of the nets to route, 84% of the die was still loaded; within 1 um, 51% (2,180,990 of
  2,752,302 shapes), and the pass was stopped again at 8 threads (18:37) and at 6 (19:02, 43.8 GB);
- the last, the same at 6 threads with the guard lowered to 400 MiB: pin access 13.2 minutes, the first pass 24.7
  minutes to 9,150 markers (router peak 45.8 GB, machine at most 46,521 MiB, no swap), the second pass at 90% of the
  die with 4,026 markers when a CI rehearsal started beside it; the machine reached 48,054 MiB and the guard stopped
  the routing at 20:18.

From the last attempt's stage log (``flow/eco_route.tcl`` of 7b4de30, launched at 19:10 UTC; the earlier attempts'
logs were overwritten by the later ones, so their figures above are as read while they ran)::

    eco_route: 643 nets without wires, 137198 nets with wires
    eco_route: 302 cells added, resized or moved by the ECO
    eco_route: 1181 kept nets cross a changed cell on M1, V1, M2 and are routed again
    eco_route: 136017 nets held, 2180990 of their shapes in 28775 bins of 1.0 um loaded as special wiring, 1824 nets to route
    [INFO DRT-0199]   Number of violations = 9150.
    [INFO DRT-0267] cpu time = 02:20:57, elapsed time = 00:24:44, memory = 12903.40 (MB), peak = 45816.06 (MB)
        Completing 90% with 4026 violations.
        elapsed time = 00:24:58, memory = 35115.96 (MB).
    make: *** [Makefile:164: build/irc/6_2_eco_route.odb] Terminated

The memory guard's log (a script outside the repository that stops the stage when the machine's available memory
falls below its threshold, 2,500 MiB and from 19:10 400 MiB)::

    17:38:01 killed eco_route at 2435 MiB available
    18:02:17 killed eco_route at 2371 MiB available
    18:37:30 killed eco_route at 1875 MiB available
    19:02:12 killed eco_route at 2255 MiB available
    20:18:00 killed eco_route at 354 MiB available

The first trial's stop and the fixed-type attempt's track assignment read, as seen in their logs::

    [ERROR DRT-0300] Preferred access point is not found
    [INFO DRT-0184] Done with 624871 vertical wires in 11 frboxes and 458033 horizontal wires in 7 frboxes.

So the method routes, but its first passes' memory follows the die as a whole routing does, and R18 has no routed
database. Since the commit after 7b4de30 the stage routes beside the held wires only a change of at most 200 nets
without wires, at 6 threads, and routes a larger change whole as R17 did, at 12 threads.

The ECO
-------

From the stage log (``flow/eco.tcl``, 691 s wall, 5.8 GB peak)::

    eco_before core_clk setup WNS -2.0 ps TNS -2.0 ps over 1 endpoints
    worst slack min 2.1
    eco: hold 2.1 ps, 1 slew and 0 capacitance misses, worst port register 35.7 ps from the mean
    eco: the full repair follows
    eco: 3 port registers moved to leaves nearer the mean arrival
    [INFO RSZ-0034] Found 38 slew violations.
    [INFO RSZ-0038] Inserted 27 buffers in 38 nets.
    [INFO RSZ-0051] Resized 5 instances: 0 up, 0 up match, 0 down, 5 VT
    [INFO RSZ-0046] Found 275 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 49 hold buffers.
    eco: 302 cells added, 603 nets touched
    eco_after core_clk setup WNS 27.0 ps TNS 0.0 ps over 0 endpoints
    worst slack min 18.0
    eco: wires of 301 changed nets taken off

The figures before the repair equal R17's sign-off (setup -2.0 ps at SS, hold +2.1 ps at FF, one slew pin). The
round of threshold swaps alone did not apply, since the slew miss stood. Of the 302 new cells, 275 are hold buffers
(the tool's message counts 49) and 27 slew buffers; setup was repaired by five threshold swaps.

The trial of d1a7134's script
-----------------------------

On R17's routing with the wires of 51 nets taken off by hand (``net10021``, the slew net, and every 2,700th signal net)
and two cells listed as changed (``place10311``, ``wire16734``), ``flow/eco_route.tcl`` of d1a7134 (launched at 12
threads as the Makefile does; the script sets 6) took 2,537 s wall at a 21.8 GB peak, with a CI rehearsal beside it::

    eco_route: 51 nets without wires, 137489 nets with wires
    eco_route: 17 kept nets cross a changed cell on M1, V1, M2 and are routed again
    eco_route: 137472 nets held, 366952 of their shapes in 3665 bins of 1.0 um loaded as special wiring, 68 nets to route
    time_step: detailed_route_1 1128.0 s, 12.4 GiB now, 20.8 GiB peak
    eco_route: pass 1 left 0 markers
    eco_route: pass 1 routed 1 shapes outside the loaded area
    time_step: detailed_route_2 1140.9 s, 11.3 GiB now, 20.8 GiB peak
    eco_route: pass 2 left 0 markers
    eco_route: pass 2 routed 0 shapes outside the loaded area
    eco_route: 137472 nets kept their wires, 68 routed, 0 without wires
    [INFO ANT-0002] Found 0 net violations.

The first pass's markers after each iteration were 221, 44, 14, 4, 4 and 0; its one routed shape outside the
loaded area started the second pass, which ended with no marker. A dump of every net's wire (op count, length,
guides) before and after gave the 137,472 held nets identical, the 51 nets routed and 15 of the 17 cleared nets
routed anew. Each pass took about 19 minutes, most of it the router's pin access and its first two iterations over
the whole die (5.7 and 7.0 minutes), however few nets it routes. No sign-off check ran on the trial's database, which is
not a design state of the flow; the trial is evidence for the routing method only.

