R22: the RTL after its six mends, laid out from the start
=========================================================

RTL 8345f0c, flow 6905a1e (unchanged since R21). Six defects found at the ports changed the RTL after the freeze at
3562b96: a stream hang on a one-beat estimate set ended by a data beat, data combined with weight words that no solve
since reset had written, the pivot unit's reciprocal (design review case SR-3), SOLVE_CYCLES leaving out the time
that the last estimate beat waits in the input buffer, the status crossing under the AHB reset, and ``smp_ready`` at
the edge at which the core's reset acts (commits e5848ae and 8345f0c, tests ff2a3d0 and efaf626). The netlist changes
in the front end, the weight store, the data engine, the status crossing and the pivot unit, so R22 is a clean
``make signoff SIGNOFF_ARGS=--record`` from an empty build folder, in a clone of the checkout, at 8 threads a stage
and 12 for the router. No stage script or setting changed.

The RTL at the ports
--------------------

Before the layout, on the same tree (``signoff run --only lock,design,bench,coverage,mutants``): every item passes,
the bench's twelve runs take 10.6 s together, lines 99.60% and branches 98.92% are covered, and 29 of 30 mutants are
caught (control 20 of 20, after efaf626). The figures of the bench are unchanged: ``re_cycles`` 10.995,
``solve_cycles`` 57,146, ``passthru_latency`` 2. The pivot loop check reads 16 cycles for every loop (13 for the last
pivot of an RB), as before. The model's self-test passes its 13 checks, among them the new reciprocal (within one unit
of round(2^45 / n) for every n) and the weak-interferer slots (3.12e-4 rms, 21.3 LSB worst against the
floating-point MMSE-IRC, no clamp).

Stages
------

From the stage logs (``build/irc/logs``)::

    synth: 269.67 s wall, 859500 kB peak
    global_place: 177.46 s wall, 1198300 kB peak
    scan_chains: 43.54 s wall, 653736 kB peak
    repair: 1661.41 s wall, 1043236 kB peak
    repair core_clk setup WNS 59.5 ps TNS 0.0 ps over 0 endpoints
    Design area 29348 um^2 54% utilization.
    detail_place: 31.92 s wall, 1395792 kB peak
    detail_place core_clk setup WNS 53.4 ps TNS 0.0 ps over 0 endpoints
    check_slices: PASS, 4658 registers within 1 um of their map positions
    cts: 311.73 s wall, 1871856 kB peak
    cts core_clk setup WNS -47.0 ps TNS -103.2 ps over 4 endpoints
    [INFO RSZ-0032] Inserted 2664 hold buffers.
    cts_repair core_clk setup WNS 6.4 ps TNS 0.0 ps over 0 endpoints
    cts_repair: 287.41 s wall, 2607068 kB peak
    Total          7163718       2066923           28.85%             0 /  0 /  0
    global_route_before_repair core_clk setup WNS -37.2 ps TNS -60.5 ps over 3 endpoints
    [INFO RSZ-0038] Inserted 722 buffers in 698 nets.
    [INFO RSZ-0032] Inserted 338 hold buffers.
    global_route core_clk setup WNS 21.0 ps TNS 0.0 ps over 0 endpoints
    global_route ahb_clk setup WNS 696.2 ps TNS 0.0 ps over 0 endpoints
    global_route: 1543.83 s wall, 4224000 kB peak

Synthesis gives 118,902 cells, the scan stitching 16 chains (flow/scan_chains.tsv, rewritten by the stage), and the
detailed placement 121,732 core cells with no SLVT cell. Of the placement's repair, 1,566 s are its rebuffering pass.
The tree's hold repair inserts 2,664 cells (R16: 2,318). Global routing has no overflow and uses 28.85% of the
capacity (1,428,925 um). Its repair leaves +21.0 ps of setup (R16: +3.9 ps).

.. image:: r22_global_route.png

The globally routed design by unit (``scripts/layout_map_png.py`` on a DEF written from ``6_1_global_route.odb``).
The floorplan is the frozen one of the earlier runs, and the units lie where they lay in R20.

Detailed routing
----------------

``flow/detail_route.tcl`` at 12 threads on jemalloc, alone on the machine but for the CI rehearsals of f3453fa and
f01aae9 (from the stage log)::

    markers after each pass: 49,488, 10,121, 8,388, 719, 127, 37, 4, 1, 1, 0
    [INFO DRT-0267] cpu time = 12:06:07, elapsed time = 01:07:39, memory = 5942.55 (MB), peak = 40787.91 (MB)
    Total wire length = 1218440 um.
    Total number of vias = 1523835.
    [INFO ANT-0002] Found 0 net violations.
    time_step: detailed_route 4251.9 s, 5.9 GiB now, 39.8 GiB peak

The first pass took 16.3 minutes, the whole stage 71 minutes (R17's whole routing after its ECO: 164 minutes at the
same threads). The machine's memory log (``free`` every 30 s) read at most 41,336 MiB in use, at 21:28:58 UTC in
the second pass.

The first ECO round
-------------------

``flow/eco.tcl`` on the extracted routing (433 s wall, 5.7 GB peak)::

    eco_before core_clk setup WNS -19.7 ps TNS -60.5 ps over 4 endpoints
    eco: hold -9.3 ps, 217 slew and 0 capacitance misses, worst port register 92.6 ps from the mean
    eco: 35 port registers moved to leaves nearer the mean arrival
    [INFO RSZ-0034] Found 115 slew violations.
    [INFO RSZ-0038] Inserted 112 buffers in 111 nets.
    [INFO RSZ-0046] Found 5963 endpoints with hold violations.
    eco: 6002 cells added, 11853 nets touched
    eco_after core_clk setup WNS 27.7 ps TNS 0.0 ps over 0 endpoints
    worst slack min 18.0
    eco: wires of 5851 changed nets taken off

As on R17, the hold repair at the ECO's 18 ps margin adds most of the cells, and the change leaves 11,899 nets
without wires, so the ECO's routing takes every wire up and routes every net again (R17: 172 minutes, 41.9 GB). That
routing was started and stopped at once, so that the machine's memory could serve the sign-off of the routing as it
came from the router (below); ``6_2_eco.odb`` is kept for it.

The routing without an ECO
--------------------------

To judge the routed layout of the new RTL before the ECO, the build folder was copied with hard links
(``/var/cache/irc-build/r22s``), ``6_2_detail_route.odb`` copied to the second ECO round's output, and make run for
``final.gds`` with that file assumed old (``make -o build/irc/6_2_eco2_route.odb``), so fill, the final report and
the GDS ran on the router's database. The final report on the extracted routing (fill 19 s, final report 210 s)::

    corner check     wns_ps       tns_ps    failing
    slow   setup      -19.7        -60.5          4
    slow   hold        15.7          0.0          0
    fast   setup      243.2          0.0          0
    fast   hold        -9.3       -389.8         67

    max slew
    _144378_/A2                           320.00  515.75 -195.75 (VIOLATED)

The figures equal the ECO's own before its repair. The worst slew pins are the 28 loads of ``net13175``, driven by
the placement repair's ``place13465`` (BUFx5) at x 80.9 um, while its loads in lane 1 lie at x 132 to 148 um, so
one buffer drives about 60 um of wire to 27 gates; the ECO's repair_design takes that class.

Sign-off of that routing, in part (``signoff run signoff/irc.toml -D build=build/irc --out build/irc/signoff_part
--only slack,electrical,parasitics,corners,drc,lvs,crossings,rtl -j 8``, 1,588 s), from its log::

    PASS  crossings    8 of 8 items passed, 168 s
    FAIL  lvs          7 of 8 items passed, 440 s
            fail pending/*: nothing fails under the pending row irc:lvs: remove the row
    FAIL  electrical   7 of 13 items passed, 889 s
            fail slew/func/SS: 168 pins over; worst _144378_/A2 0.4959 ns (at most 0.32), _144422_/A2 0.4958 ns (at most 0.32)
            fail slew/func/FF: 214 pins over; worst _144378_/A2 0.5158 ns (at most 0.32), _144422_/A2 0.5157 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed, 891 s
    FAIL  slack        33 of 36 items passed, 894 s
            fail setup/func/SS: -0.019677 ns (at least 0), u_core.u_compute.u_lanes.g_lane[2].u_lane.shift_4[1]_reg/QN to u_core.u_compute.u_lanes.g_lane[2].u_lane.acc0_re[11]_reg/D; 4 of 33398 endpoints miss, by 0.06047 ns in all
            fail hold/func/FF: -0.009305 ns (at least 0), u_core.u_guard_acc.g_rmw[2].sum3[11]_reg/QN to u_core.u_guard_acc.g_rmw[2].u_regfile.u_regfile/wdata_in[11]; 66 of 33389 endpoints miss, by 0.3894 ns in all
    PASS  corners      11 of 11 items passed, 894 s
    FAIL  drc          3 of 4 items passed, 1051 s
            fail pending/*: nothing fails under the pending row irc:drc: remove the row
    PASS  rtl          7 of 7 items passed, 1588 s
    SIGNOFF FAIL irc (not signed off): 4 passed; failed: drc, lvs, slack, electrical; not run: lock, design, ...

The layout of the new RTL is clean in drc and lvs: each fails only on the pending row of R20's misses, which the
sign-off configuration still held, so the rows are removed. Its crossings pass with the status crossing's new
synchronizer, and the final netlist matches the RTL of 8345f0c. Setup, hold and slew miss as the ECO's figures
before its repair said. Routing, clocks, power, ir, rebuilt and the other checks were not run. The run's figures are
not recorded in ``runs/signoff.csv``, which keeps R19's.

The ECO's routing
-----------------

The ECO's routing of every net was started again at 22:48 UTC from ``6_2_eco.odb``, with the rest of
``make signoff`` behind it (``flow/eco_route.tcl``, 12 threads; a CI rehearsal of 74940a6 shared the machine in its
first 27 minutes)::

    eco_route: 11899 nets without wires, 125935 nets with wires
    eco_route: more than 200 nets without wires: every net is routed again
    markers after each pass: 50,738, 10,521, 8,789, 487, 70, 9, 8, 8, 0
    [INFO DRT-0267] cpu time = 12:24:10, elapsed time = 01:10:41, memory = 8093.25 (MB), peak = 41816.80 (MB)
    [INFO ANT-0002] Found 0 net violations.
    checkpoint build/irc/eco_route_round_1.odb
    Error: eco_route_round.tcl, 97 invoked "return" outside of a proc.

The round wrote its database and its status (``done 0 0``) and then stopped on a top-level ``return``, which
OpenROAD refuses outside a procedure, so the driver failed the stage. None of the round's three ends had run before
(R21's rounds never finished clean). 74ab4ca ends the session with ``exit 0`` there. R22 went on from the round's
database by hand: it was renamed to ``6_2_eco_route.odb``, as the driver does, the stamp of the round's script was
written from its new content, and make was started again at 00:07 UTC, at the second ECO round.

The second ECO round
--------------------

On the first round's routing the second round found every target met (``flow/eco2.tcl``)::

    eco2_before core_clk setup WNS 9.5 ps TNS 0.0 ps over 0 endpoints
    eco: 0 port registers beyond 45.0 ps of the mean
    eco: hold 5.6 ps, 0 slew and 0 capacitance misses, worst port register 41.7 ps from the mean
    [ERROR RSZ-0089] Could not find a resistance value for any corner. Cannot evaluate max wire length for buffer. Check over your `set_wire_rc` configuration

Setup lay below the round's 10 ps margin, so it took the light path of threshold swaps alone, which stopped on the
resizer's missing wire RC. 53be409 sets the wire RC first on that path; R22's stamp of ``flow/eco.tcl`` was written
from the new content by hand, since the first round, which does not take that path, is unchanged. Run again::

    eco: after threshold swaps, setup 9.5 ps and hold 5.6 ps
    eco: threshold swaps alone: no port register moved, no cell added
    eco: 0 threshold swaps written to build/irc/eco2_swaps.tsv for flow/eco_swaps.tcl
    eco_route: every net has its wires, the routing is kept
    eco_route: round 1 done, 0 nets routed, 0 nets to route again

The round changed nothing, so the final database is the first round's routing.

The final database
------------------

Fill (22 s) and the final report on the extracted routing (311 s, ``flow/final_report.tcl``)::

    corner check     wns_ps       tns_ps    failing
    slow   setup        9.5          0.0          0
    slow   hold        19.5          0.0          0
    fast   setup      232.3          0.0          0
    fast   hold         5.6          0.0          0

The report lists no slew, capacitance or fanout pin over its limit. Setup lost 18.2 ps from the ECO's +27.7 ps in
the whole re-route (R17: 26.8 ps, over its 25 ps margin), hold 12.4 ps from +18.0 ps.

.. image:: r22_layout.png

The final layout by unit (``scripts/layout_map_png.py`` on ``final.def``).

The hand-off views and ``make signoff``'s sign-off followed, at 00:46 UTC. Since ``views/`` still held R19's models,
the sign-off was stopped as it started, ``make views`` copied R22's views into the run's checkout, and
``make signoff SIGNOFF_ARGS=--record`` was started again at 00:46:55 UTC. It ended at 02:44 UTC. From its log::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 98 s
    PASS  placement    4 of 4 items passed, 178 s
    PASS  grid         7 of 7 items passed, 356 s
    PASS  lvs          7 of 7 items passed, 546 s
    PASS  crossings    8 of 8 items passed, 1043 s
    PASS  gatesim      24 of 24 items passed, 1118 s
    PASS  mutants      2 of 2 items passed, 1238 s
    PASS  drc          3 of 3 items passed, 1528 s
    PASS  rtl          7 of 7 items passed, 2235 s
    PASS  electrical   13 of 13 items passed, 2424 s
    PASS  slack        36 of 36 items passed, 2426 s
    PASS  corners      11 of 11 items passed, 2426 s
    PASS  macros       15 of 15 items passed, 2427 s
    FAIL  clocks       14 of 16 items passed, 4478 s
            fail slew/func/TT: 80.969 ps (at most 60), u_core.u_front.head_data[206]_reg/CLK; 22 of 16279 pins over
            fail slew/shift/TT: 80.969 ps (at most 60), u_core.u_front.head_data[206]_reg/CLK; 22 of 16279 pins over
    PASS  sdc          23 of 23 items passed, 4480 s
    PASS  power        4 of 4 items passed, 4643 s
    PASS  ir           2 of 2 items passed, 5094 s
    PASS  routing      6 of 6 items passed, 5571 s
    SIGNOFF FAIL irc (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

(lock, design, bench, size, structure, coverage, parasitics, exceptions and constrained pass as well; frozen and
antenna are not applicable.) Setup, hold and slew pass at every corner in both modes, and drc and lvs are clean on
the final layout. The clocks check fails on the clock-pin slew at TT: 22 clock pins, the worst on the front end's
head register, which the gated head clock drives, are over 60 ps there. Its cause was not traced in this run, and the
sign-off cannot pass until it is fixed. (Run R23 traced it and remade the layout from the ECO on:
:doc:`r23_clock_slew`.)
