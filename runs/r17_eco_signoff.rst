R17: the ECO on R16's routing, its whole re-route, and sign-off
===============================================================

RTL 3562b96 (the freeze). R17 is not a clean run. It was started on 26 December 2026 at 08:43 UTC as ``make final`` in
a clean clone of commit 7db0da6 whose build folder held a copy of R16's databases up to its detailed routing (flow
a9417a5, itself restarted at global routing from R15's databases; ``runs/r16_routed_hold_and_runtime.rst``). The copy's
content stamps were written anew from the clone's scripts, so make began at the ECO: every database before it is R16's,
byte for byte, though the clone's global placement script (36ca0cf) and the step timers of f5c6758 differ from the ones
that made them. The ECO, its routing, fill, the final views and the GDS are the clone's. Sign-off ran from a clean
clone of 9e46f46 on the same build folder, in which make found every stage up to date.

Flow changes that R17 is the first run of
-----------------------------------------

- 7db0da6: the ECO's slew margin is 30% of the 320 ps limit in place of 20%. Every net is routed again after the
  ECO, and single nets' extracted capacitance lay within 0.71 to 1.29 times the median ratio to the estimate (10th to
  90th percentile, run R10's calibration); at 20% a net below the margin may still grow past the limit on the second
  routing. 30% covers a growth of 1.43 times.
- 337e425: the seven RTL registers that synthesis merged are listed under ``[[retimed]]`` in the sign-off
  configuration (``own_reg_4[0..2]`` of the solve engine into ``cov_reg_4``, which the RTL loads from the same bits on
  the same clock; each lane's ``u_cmul.prod_im_y[0]`` into ``prod_re_y[0]``, which take the same value; the data clock
  gate's latch, mapped into its ICG cell). The rtl check alone (``signoff run --only rtl``) on R16's netlist then
  passed its ports, outputs, registers, clocks, resets, macros and random items (16,901 of 16,936 next states proved,
  35 of 51,400 compare points on 64 random runs of 20,000 cycles) and failed only on the pending row irc:rtl, which
  that commit removes. R13's sign-off had passed the rtl check with the same synthesis script and RTL; why R16's did not was
  not traced.

The ECO
-------

From the stage log (``flow/eco.tcl`` of 7db0da6, 1,326 s wall, 5.8 GB peak)::

    eco_before core_clk setup WNS -55.8 ps TNS -140.0 ps over 12 endpoints
    worst slack min -11.4
    eco: hold -11.4 ps, 295 slew and 0 capacitance misses, worst port register 107.5 ps from the mean
    eco: the full repair follows
    eco: 59 port registers moved to leaves nearer the mean arrival
    [INFO RSZ-0034] Found 158 slew violations.
    [INFO RSZ-0038] Inserted 138 buffers in 150 nets.
    [INFO RSZ-0051] Resized 73 instances: 6 up, 0 up match, 0 down, 67 VT
    [INFO RSZ-0046] Found 6248 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 306 hold buffers.
    eco: 6377 cells added, 12738 nets touched
    eco_after core_clk setup WNS 24.8 ps TNS 0.0 ps over 0 endpoints
    worst slack min 18.0
    eco: wires of 6361 changed nets taken off

The figures before the repair equal sign-off's on R16's routing to the tenth of a picosecond. With the 30% margin the
slew repair took 158 nets (R16's ECO at 20%: 57 nets, 49 buffers). Of the 6,377 new cells, 6,239 are BUFx2 of the
hold repair (its message counts 306), which the 18 ps hold margin asks of 6,248 endpoints; the rest are the slew
repair's buffers. The swap-only round (f5b1691) did not apply: hold was below its floor, 295 slew misses stood and
the worst port register was 107.5 ps from the mean.

Routing after the ECO
---------------------

``flow/eco_route.tcl`` took every wire up and routed every net again inside its global route, at 12 threads on
jemalloc, with nothing else on the machine but the rtl check's run on R16's netlist (above) in its first 13 minutes. From the stage log::

    markers after each pass: 50,949, 9,703, 7,837, 378, 36, 21, 16, 16, 0
    [INFO DRT-0267] cpu time = 28:53:13, elapsed time = 02:44:06, memory = 8444.47 (MB), peak = 41926.83 (MB)
    Total wire length = 1228985 um.
    Total number of vias = 1554044.
    [INFO ANT-0002] Found 0 net violations.
    eco_route: 10306.11 s wall, 42933072 kB peak

The passes took 40.1, 51.8, 31.7, 17.5, 3.8, 3.6, 2.9, 2.3 and 10.3 minutes. The machine's memory log (``free``
every 30 s) read at most 42,432 MiB in use, at 10:20:38 UTC in the first pass, and no swap was used.

The final stage's timing on the extracted routing (``flow/final_report.tcl``)::

    corner check     wns_ps       tns_ps    failing
    slow   setup       -2.0         -2.0          1
    slow   hold        26.7          0.0          0
    fast   setup      245.7          0.0          0
    fast   hold         2.1          0.0          0

    max slew
    wire16734/A                           320.00  340.64  -20.64 (VIOLATED)

The whole re-route moved setup by 26.8 ps, from the ECO's +24.8 ps to -2.0 ps, 1.8 ps more than the ECO's setup margin
of 25 ps, which came from R13's drift of 23 ps. The failing path runs from the weight store's
``read_select[0]_reg`` (clocked 530.1 ps after the source, 189 ps after the capturing register) through the read
multiplexer to ``u_rf.lane_read_data[4]_reg``. Hold lost 15.9 ps at FF (+18.0 ps at the ECO, +2.1 ps after).

The one slew miss is net ``net10021``, from ``place10311`` (BUFx3, a buffer of the placement's repair, at x 128.8 um)
to ``wire16734`` (BUFx10, of global routing's repair, at x 67.2 um) on the same row: 62 um apart, with 34.1 fF of wire.
Its global route, the same 205 boxes in R16's and R17's databases, climbs 39 um north of both pins into the lanes and
comes back. The ECO, at its 30% margin, did not take it, so on R16's routing of the same guide its slew lay below
224 ps; R17's routing along the guide made it 340.6 ps. In a probe on R17's routed database (the ECO's extraction and
corners, ``replace_cell`` on the driver), an SLVT driver brings it to 328.0 ps, still over; a larger buffer has a wider
footprint, so it needs routing.

A second ECO round on R17's routing (``flow/eco.tcl`` on a copy of the routed database, stopped in its hold repair)
read the same figures (setup -2.0 ps, hold +2.1 ps, 1 slew miss, 3 port registers beyond 35 ps and the worst at
35.7 ps). The slew miss bars the round of threshold swaps alone, so the round went on to the full repair (38 nets for
slew at the 30% margin, then setup and hold with their margins), which would take every wire up again.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of 9e46f46 on R17's build folder (make found every stage up to
date and built the hand-off views first), started at 12:11 UTC. From its log::

    PASS  rtl          7 of 7 items passed, 2654 s
    OPEN  electrical   11 of 13 items passed, 3355 s
    OPEN  slack        35 of 36 items passed, 3370 s
    PASS  drc          3 of 3 items passed, 4245 s
    PASS  ir           2 of 2 items passed, 5413 s
    FAIL  clocks       16 of 17 items passed, 7213 s
            fail pending/*: nothing fails under the pending row irc:clocks: remove the row
    PASS  lvs          7 of 7 items passed, 7475 s
    PASS  routing      6 of 6 items passed, 8828 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL irc (not signed off): 26 passed; failed: clocks; open: slack, electrical; not applicable: frozen, antenna, levels, faults, record
    signoff: 8860.75 s wall, 15461224 kB peak

.. list-table:: R16 without an ECO against R17 after it (sign-off figures)
   :header-rows: 1

   * - Figure
     - R16 (no ECO)
     - R17
   * - Setup at SS, ``func``
     - -55.8 ps, 12 endpoints
     - -2.0 ps, 1 endpoint
   * - Hold, worst corner
     - -11.4 ps at FF, 64 endpoints
     - met at every corner
   * - Slew pins over 320 ps at SS / TT / FF
     - 220 / 204 / 283
     - 1 / 0 / 0
   * - Port registers beyond 50.85 ps of the mean (SS)
     - 36 of 1,220, worst 103.2 ps
     - none, worst 33.1 ps (own clock report)
   * - Clock skew at SS (own clock report)
     - not measured
     - 153.3 ps, insertion 343.3 to 496.6 ps
   * - rtl check
     - fail (7 merged registers unpaired)
     - pass

The clocks check failed on its pending row alone: the ECO brought the port registers within the window, so the row
that R16's figures had written (irc:clocks) stood over a check that passed. The row is removed after the run; a sign-off run with the row removed has not been made. Slack and
electrical stay open on their pending rows, with R17's figures.

The own checks ran beside the sign-off run. Every one passed, and each was rejected on its bad case, except the
timing models' check (``make handoff-liberty``), which fails on hold at the 446 output ports at SS and at FF, as since
R13 (worst +254.5 ps at SS on ``ahb_hrdata``). The gated shift timing, which failed on R13's hold endpoint, passes.

Not done: a second ECO round (it would route every net again for one slew pin and 2.0 ps of setup), and the clean
one-call ``make signoff`` that closes the milestone. R17's stage times from the ECO on: ECO 1,326 s, its routing
10,306 s (42.9 GB peak), fill 26 s, final report 285 s, GDS 39 s, hand-off views 326 s at 4 jobs, sign-off 8,861 s (15.5 GB peak).
