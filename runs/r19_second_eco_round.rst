R19: the second ECO round, routed beside the kept wires, and its sign-off
========================================================================

RTL 3562b96 (the freeze). R19 is not a clean run: it starts from R17's routing after the first ECO round and its
whole re-route (``6_2_eco_route.odb``, R16's routing with the ECO of flow 7db0da6; ``runs/r17_eco_signoff.rst``). It
was made on 27 December 2026 with ``make final`` and then ``make signoff SIGNOFF_ARGS=--record`` in a clone of the
flow whose tree equals commit 69bb94b. Its build folder held R17's databases up to ``6_2_eco_route.odb``, and the
content stamps were written anew from the clone's scripts, so make began at the second ECO round.

Cause
-----

R17 missed setup by 2.0 ps at SS on one endpoint and the slew limit on one pin (``wire16734/A``, 340.6 ps at SS).
Both come from the drift of a whole re-route after the ECO: the first round's margins cover it (setup 27 ps, hold 18
ps, slew 30%), and R18 showed that a second round with those margins adds 302 cells, too large a change to route
beside the kept wires on this machine. The slew pin has a cause of its own: its net (``net10021``, a BUFx3 driving 62
um west to a BUFx10) is routed along a detour 35 um north and back (34.1 fF of wire), which ``repair_design`` does
not see, since it buffers a net by its pins' Steiner estimate.

Fix
---

- 5664fcf: a second ECO round (``flow/eco2.tcl``, ``flow/eco2_route.tcl``) repairs the first round's routing with
  margins for a change routed beside the kept wires (``flow/settings/eco2.tcl``: setup 10 ps, hold 5 ps, slew 20%,
  port window 45 ps). The kept wires come back unchanged, so only the nets that the round changes drift.
- 5dcfa7d: the drivers of nets that are still over the slew limit after ``repair_design`` go up in drive strength,
  one step at a time, until the extracted slew at the missing pins is within the margin or the largest drive is
  reached. The larger footprint takes the net's wire off, so the net is routed again.

The round
---------

From the stage logs (``flow/eco2.tcl``, 800 s wall, 5.8 GB peak)::

    eco2_before core_clk setup WNS -2.0 ps TNS -2.0 ps over 1 endpoints
    eco: 0 port registers beyond 45.0 ps of the mean
    eco: hold 2.1 ps, 1 slew and 0 capacitance misses, worst port register 35.7 ps from the mean
    [INFO RSZ-0034] Found 5 slew violations.
    eco: slew driver place10311 (BUFx24_ASAP7_75t_L) is at its largest drive, 20.6 ps over
    eco: slew driver place10311 sized from BUFx3_ASAP7_75t_L to BUFx24_ASAP7_75t_L
    eco: 1 slew misses after repair_design, 1 of their 1 drivers sized up, 0 left
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    [INFO RSZ-0032] Inserted 3 hold buffers.
    eco: 4 cells added, resized or moved, listed in build/irc/eco2_cells.txt
    eco2_after core_clk setup WNS 11.5 ps TNS 0.0 ps over 0 endpoints

and ``flow/eco2_route.tcl`` (1,272 s wall, 16.7 GB peak, at 6 threads)::

    eco_route: 10 nets without wires, 137533 nets with wires
    eco_route: 17 kept nets cross a changed cell on M1, V1, M2 and are routed again
    eco_route: 137516 nets held, 181702 of their shapes in 1623 bins of 1.0 um loaded as special wiring, 27 nets to route
    time_step: detailed_route_1 529.1 s, 12.1 GiB now, 16.0 GiB peak
    eco_route: pass 1 left 0 markers
    eco_route: pass 1 routed 1 shapes outside the loaded area
    time_step: detailed_route_2 491.3 s, 10.8 GiB now, 16.0 GiB peak
    eco_route: pass 2 left 0 markers
    eco_route: 137516 nets kept their wires, 27 routed, 0 without wires

``repair_design`` found five nets over the 20% margin and changed none of them. Four lie between 256 and 320 ps on
their extracted wires, which the round keeps. The fifth is ``net10021``: its driver went from BUFx3 to BUFx24, the
largest buffer of the kit, which still leaves its extracted slew 20.6 ps over the margin's 256 ps, because most of
that slew is the wire's own RC. Routed again, the net carries 35.0 fF (34.1 fF on R17), so its new wire took about
the same detour. A routed shape outside the loaded area started the second pass, which changed nothing more.

Trials before it
----------------

Two earlier runs of the same round, in the same build folder, led to 5dcfa7d:

- without the sizing (flow of 5664fcf before its last edit): one threshold swap and three hold buffers, 14 nets
  routed in 375 s at 11.4 GB, no marker; final timing +17.5 ps setup at slow and +4.7 ps hold at fast, and the slew
  pin still over;
- with the driver sized one step only (BUFx3 to BUFx4): 21 nets routed in 982 s at 14.6 GB, no marker; the net,
  routed again, took the same detour (34.9 fF against 34.1) and read 347.8 ps at slow in the final timing.

Results
-------

The flow's final timing (``flow/final_report.tcl``, slow and fast corners, before sign-off)::

    final_report: slow   setup       17.5          0.0          0
    final_report: slow   hold        26.2          0.0          0
    final_report: fast   setup      245.6          0.0          0
    final_report: fast   hold         4.7          0.0          0

with ``reports/final.drv.txt`` listing no slew, capacitance or fanout miss.

Sign-off (``make signoff SIGNOFF_ARGS=--record``, from 01:39 UTC), each check's line as it printed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 2 s
    FAIL  lvs          5 of 7 items passed, 873 s
    FAIL  drc          2 of 9 items passed, 2494 s
    PASS  rtl          7 of 7 items passed, 3802 s
    PASS  electrical   13 of 13 items passed, 4716 s
    PASS  parasitics   3 of 3 items passed, 4726 s
    PASS  slack        36 of 36 items passed, 4732 s
    PASS  corners      11 of 11 items passed, 4732 s
    PASS  clocks       16 of 16 items passed, 8945 s
    PASS  ir           2 of 2 items passed, 9159 s

with design, bench, size, structure, coverage, equiv, crossings, mutants, gatesim, grid, placement, power, macros,
exceptions, constrained and sdc passing as well. Its routing check failed last, on the same re-encoded wires, and the run ended at 04:47 UTC after 201 minutes with
the views::

    FAIL  routing      4 of 25 items passed, 11232 s
            fail rules/Corner_Spacing/M3: 12138 in .../routing/violations.txt: _000016_ and _000359_ at 173.007 10.467 um, ...
    SIGNOFF FAIL irc (not signed off): 26 passed; failed: routing, drc, lvs; not applicable: frozen, antenna, levels, faults, record

The worst slacks from its timing reports (ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +17.5
     - +177.0
     - +245.3
     - +26.2
     - +17.9
     - +4.7
   * - shift
     - +805.0
     - +865.8
     - +899.3
     - +26.2
     - +17.9
     - +4.8

Before and after the round, at sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - R17
     - R19
   * - Setup at SS, ``func``
     - -2.0 ps (1 endpoint)
     - +17.5 ps
   * - Hold at FF
     - +2.1 ps
     - +4.7 ps
   * - Slew pins over 320 ps at SS
     - 1 (``wire16734/A``, 340.6 ps)
     - 0 (same pin 302.7 ps)
   * - drc, lvs
     - pass
     - fail (re-encoded kept wires, below)

Every own check passed beside it, with each failing case rejected, the timing models' check among them
(``check_liberty: PASS ss``, ``check_liberty: PASS ff``).

Kept wires re-encoded by the extraction
---------------------------------------

Sign-off's drc and lvs failed on R19's GDS, where R17's passed::

    FAIL  lvs          5 of 7 items passed, 873 s
            fail gds/wires: 16 wires, vias or pins of the database are missing from the GDS: on M2 at 122.556 11.925 um, ...
            fail shorts: 1 shorts: _021081_ to net10021 to u_core.g_operand[1].beam_a[9]
    FAIL  drc          2 of 9 items passed, 2494 s
            fail rule/M2.S.6: 635 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
            fail rule/M3.S.6: 3916 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
            fail rule/V1.M2.EN.2: 37257 of 'enclosure of V1 by M2 on one side : 5nm' ...

and the GDS stream-out warned 16 times (R17: none)::

    Warning: Joining path (or parts of it) because of short-edged begin or end segments (layer M2 (20/0), ...

The markers lie all over the die, not at the 27 routed nets. The kept wires had changed in the ECO's session, not in
its routing: net ``_011224_`` had 140 wire opcodes on R17's routing, with its patches written as rectangles, and 60
on R19's ``6_2_eco2.odb``, as joined paths without patches. A session that only opened R17's routing and ran
``extract_parasitics`` gave the same 60. OpenRCX orders every wire it reads again and leaves the new encoding in the
database, which the first round never showed, since its whole re-route replaces every wire. Since 8c9064f the ECO
extracts in a session of its own (``flow/eco_extract.tcl``) whose database is not saved. Run R20 repeats R19 with it.

Run R20
-------

R20 repeats R19 in a build folder of its own, from the same databases, with the flow of cc3d1ce (the extraction in
its own session). Its ECO and routing came out as R19's (one threshold swap, three hold buffers, the slew driver to
BUFx24, 27 nets routed in two passes, no marker), and so did the flow's final timing (+17.5 ps setup at slow, +4.7 ps
hold at fast, no slew miss). The GDS stream-out gave no warning, and the GDS grew from 226.6 to 243.3 MB with the
patches back. R20 ran sign-off's drc, lvs, slack, electrical, parasitics, routing and corners checks only
(``signoff run --only``, no sign-off)::

    FAIL  drc          3 of 6 items passed, 2575 s
            fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (111.80, 30.18) in irc
            fail rule/M3.S.6: 6 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (83.55, 112.11) in irc, (131.32, 99.70) in irc, (132.87, 102.43) in irc and 3 more
            fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (141.72, 100.67) in irc, (141.76, 100.67) in irc
    FAIL  lvs          6 of 7 items passed, 3291 s
            fail shorts: 1 shorts: _021081_ to net10021 to u_core.g_operand[1].beam_a[9]

The electrical, parasitics, slack and corners checks passed. Its routing check failed too (4 of 13 items, 5,693 s for the whole run)::

    FAIL  routing      4 of 13 items passed, 5693 s
            fail rules/Corner_Spacing/M2: 3 ...: _004849_ and net10021 at 121.458 138.609 um, _045318_ and _045868_ at 129.757 103.581 um, _106163_ and net15927 at 111.804 30.177 um
            fail rules/Corner_Spacing/M3: 14 ...: _020864_ and net10021 at 114.327 139.949 um, _037367_ and net10021 at 126.819 114.042 um, ...
            fail rules/Cut_Short/V2: 1 ...: net10021 and u_core.g_operand[1].beam_a[9] at 104.625 134.145 um
            fail rules/Lef58EolKeepOut/M2: 3 ...: _021076_ and net10021 at 104.652 133.488 um, ...

Most of its violations pair ``net10021`` with a kept net, or lie beside the resized driver at (128.8, 103.1) um.

The routing check's own tile report (``routing/tile17-1.rpt``) places the short on the slew net's detour::

    violation type: Short
        srcs: net:_021081_ net:net10021
        bbox = (102.9910, 133.4880) - (103.4870, 133.5060) on Layer M2
    violation type: Short
        srcs: net:net10021 net:u_core.g_operand\[1\].beam_a\[9\]
        bbox = (104.6110, 134.1360) - (104.9270, 134.1540) on Layer M2

So the router, which left no marker, did not see those kept shapes. The slew net's first-pass wire left the loaded
area, and the second pass loaded the kept shapes around it and routed again to no marker; either the shapes at the
short were still not loaded, or the router does not check a routed wire that it keeps against special wiring loaded
after it. The DRC markers lie in the same part of the die (x 83 to 185 um, y 99 to 113 um) and at one place near the
guard-period accumulators (111.8, 30.2); which nets they touch was not traced. Neither was fixed in this run.
Run R21 (``runs/r21_eco_routing_rounds.rst``) traced both: the router reads the design once in a session, so the
second pass never saw the kept shapes that it loaded, and it does not check every rule against kept wires held as
special wiring; every marker pairs a routed net with a kept one.

What went unchecked
-------------------

- R19 and R20 are not one call of ``make signoff`` from a clean checkout. Its first ECO round is R17's, run by the flow of
  7db0da6, whose ECO had a 25 ps setup margin and moved three port registers; the flow of 69bb94b would run the first
  round with a 27 ps margin.
- The second round's margins were chosen from the calibration's spread and are measured only by this run: setup moved
  from +11.5 ps after the repair to +17.5 ps routed, and hold at fast from the 5 ps margin to +4.7 ps.
- ``net10021`` passes on a BUFx24 whose drive cannot shorten its detoured wire. A buffer on the detour, or a global
  route without it, is the fix at its cause; neither was tried.
