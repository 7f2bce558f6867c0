R23: R22 from its detailed routing on, with the clock nets split for the clock-pin slew at TT
=============================================================================================

RTL 8345f0c, flow e83136f. R22's sign-off failed one check, clocks: 22 register clock pins over the 60 ps clock-pin
slew limit at TT, all on one leaf net of the front end's gated head clock (worst 80.969 ps at
``u_core.u_front.head_data[206]_reg/CLK``). R23 finds the cause, adds a step to the timing ECO that splits such nets
on the extracted routing, and remakes every stage from the ECO's first round on. Its build folder is a copy of R22's
(``rsync -a``, without R22's sign-off and hand-off folders) in a clone of the flow at e83136f; the content stamps
showed ``flow/eco.tcl`` and ``flow/settings/eco.tcl`` changed and nothing else, so ``make final`` began at
``flow/eco_extract.tcl`` and R22's databases up to its detailed routing (``6_2_detail_route.odb``) stand unchanged.
No stage was continued by hand.

Cause
-----

The typical corner, at which sign-off judges clock-pin slew, is timed by no stage of the flow. A probe at TT on
R22's final database with sign-off's own TT parasitics (OpenROAD, the TT libraries, ``get_property slew_max`` on
every register clock pin) gave the same 80.969 ps, and:

- the 22 pins lie on ``clknet_leaf_10_u_core.u_front.head_clk_part1``: 34 sinks along one row (x 228 to 278 um,
  y 190 um), driven by a BUFx8 at x 268 um, 40 um from the farthest register. The slew is 34.7 ps at the buffer's
  output and grows along the wire to 81 ps at the far end. The buffer's own input reads 69 ps: its net, the head
  clock's root net, runs from one BUFx12f at x 145 um to leaf buffers at x 21 to 268 um;
- a second leaf of the same clock, ``clknet_leaf_2_u_core.u_front.head_clk_part1``, read 59.1 ps;
- the tree stage had moved the far registers there. Its log: ``port register u_core.u_front.head_data\[206\]_reg
  at +36.0 ps from the mean moved to clknet_leaf_10_u_core.u_front.head_clk_part1`` (also 208, 209 and 211). The
  port-register moves accept any leaf whose buffer lies within ``cts_port_radius`` (40 um), after the split that
  keeps a leaf's registers within 40 um of one another, and they do not check the span that the leaf then has.
- Two clock gates' clock pins of the core clock also read over 60 ps (``u_core.u_gate_data/CLK`` 64.5 ps,
  ``u_core.u_gate_guard/CLK`` 60.5 ps). Sign-off's count (16,279 pins) leaves clock gates out and did not report
  them; they are listed as a weakness.

The mend
--------

e83136f adds ``flow/eco_clock_slew.tcl``, a session at the typical corner alone on the extraction of the ECO's input,
which lists each clock net with a register clock pin over ``eco_clock_slew_target`` (50 ps in the first round, 56 ps
in the second, where the kept wires do not move). ``flow/eco.tcl`` splits the listed nets after the port registers'
moves and before its estimate: the sinks are cut along the longer side of their span into parts of at most 20 um
(``eco_clock_split_span``), the driver moves to the first part's centre, and each other part gets a buffer of the
driver's kind at its centre, driven from the driver's input net. The split nets and their drivers' input nets are
timed on the estimate, not on the extracted wires that reached their old pins: ``flow/spef_drop_nets.py`` copies the
extraction without them (on R22's final extraction it left out the two nets named, 4 s; given a name that is not in
the file it stops with ``spef_drop_nets: no *D_NET section for no_such_net``, exit 1). A split rules out the round of
threshold swaps alone.

A first trial split the nets before the port registers' moves. The new leaves had no wires yet, read 45 ps early,
and the moves hung registers back on the split nets (``u_core.u_front.head_data\[240\]_reg at -45.3 ps from the mean
moved to clknet_leaf_10_u_core.u_front.head_clk_part1``); it was stopped during the ECO's repair, and the split now
follows the moves.

Stages
------

From the stage logs (``build/irc/logs``) and ``make final``'s output::

    eco_clock_slew: clknet_leaf_10_u_core.u_front.head_clk_part1, 73.7 ps at u_core.u_front.head_data[206]_reg/CLK
    eco_clock_slew: clknet_leaf_2_u_core.u_front.head_clk_part1, 54.9 ps at u_core.u_front.head_data[74]_reg/CLK
    eco_clock_slew: 32 of 16287 register clock pins over 50.0 ps at the typical corner (worst 73.7 ps), on 2 clock nets
    eco: hold -9.3 ps, 217 slew and 0 capacitance misses, worst port register 92.6 ps from the mean
    eco: clock net clknet_leaf_10_u_core.u_front.head_clk_part1 (34 sinks over 50.8 um) split into 3 parts
    eco: clock net clknet_leaf_2_u_core.u_front.head_clk_part1 (29 sinks over 48.2 um) split into 3 parts
    eco: 2 of 2 clock nets over the typical clock-pin slew target split, 4 buffers added
    spef_drop_nets: 3 nets left out of build/irc/eco_extracted_kept.spef
    eco_after core_clk setup WNS 27.7 ps TNS 0.0 ps over 0 endpoints
    eco: 6683 cells added, 12787 nets touched
    eco: wires of 6104 changed nets taken off
    eco: 437.32 s wall, 5663836 kB peak
    eco_route: wires of 125683 nets taken off
    [INFO DRT-0267] cpu time = 14:12:58, elapsed time = 01:20:41, memory = 6284.47 (MB), peak = 41896.86 (MB)
    eco_route: round 1 done, 0 nets routed, 0 nets to route again
    eco_clock_slew: 0 of 16287 register clock pins over 56.0 ps at the typical corner (worst 46.6 ps), on 0 clock nets
    eco: hold 6.0 ps, 0 slew and 0 capacitance misses, worst port register 41.8 ps from the mean
    eco: after threshold swaps, setup 9.7 ps and hold 6.0 ps
    eco: threshold swaps alone: no port register moved, no cell added
    eco_route: every net has its wires, the routing is kept
    final_report: slow   setup        9.7          0.0          0
    final_report: slow   hold        19.6          0.0          0
    final_report: fast   setup      232.5          0.0          0
    final_report: fast   hold         6.0          0.0          0
    Design area 30842 um^2 57% utilization.
    gds: PASS (23.8 s)

The second ``eco_clock_slew`` line is the second round's. The first round's figures before
its repair equal R22's, since its input is R22's routing. It added 6,683 cells (R22: 6,002), and its whole re-route
ended with no marker after 81 minutes at 12 threads (R22: 71). The second round found every target met and, with
setup under its 10 ps margin, took the threshold swaps alone, which changed nothing; the final database is the first
round's routing, as in R22. Against R22's final timing: setup +9.7 ps at slow (+9.5), hold +6.0 ps at fast (+5.6),
30,842 um2 (30,792).

Clock-pin slew at TT on the final database, by the same probe on the flow's extraction (``final_slow.spef``; the kit
has one set of extraction rules): the worst register clock pin reads 46.6 ps, on
``clknet_leaf_11_u_core.u_front.skid_clk``, and the split head-clock leaves read under 40 ps (four nets reach
40 ps or more: two skid-register leaves, one leaf of the head clock, one of the core clock). Pins by slew::

    ps      5    10     15    20   25  30  35  40  45
    pins   59   581  10704  4538  251  67  67  12   8

The final layout by unit (``make picture``, ``scripts/layout_map_png.py`` on ``final.def``):

.. image:: r23_layout.png

Hand-off views: ``make views`` wrote ``views/irc_ss.lib`` and ``views/irc_ff.lib`` from R23's final database (each
corner in a session of its own); the abstract ``views/irc.lef`` came out unchanged.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` in the clone, started 05:31 UTC after the views (the hand-off views first;
the sign-off command from 05:40 UTC), ended at 07:25 UTC. From its log::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 50 s
    PASS  bench        16 of 16 items passed, 53 s
    PASS  structure    7 of 7 items passed, 57 s
    PASS  coverage     3 of 3 items passed, 72 s
    PASS  equiv        6 of 6 items passed, 91 s
    PASS  mutants      2 of 2 items passed, 371 s
    PASS  lvs          7 of 7 items passed, 588 s
    PASS  placement    4 of 4 items passed, 1031 s
    PASS  crossings    8 of 8 items passed, 1089 s
    PASS  gatesim      24 of 24 items passed, 1200 s
    PASS  grid         7 of 7 items passed, 1267 s
    PASS  drc          3 of 3 items passed, 1752 s
    PASS  rtl          7 of 7 items passed, 2299 s
    PASS  power        4 of 4 items passed, 2703 s
    PASS  parasitics   3 of 3 items passed, 3274 s
    PASS  electrical   13 of 13 items passed, 3274 s
    PASS  slack        36 of 36 items passed, 3278 s
    PASS  corners      11 of 11 items passed, 3278 s
    PASS  macros       15 of 15 items passed, 3278 s
    PASS  ir           2 of 2 items passed, 3451 s
    PASS  exceptions   3 of 3 items passed, 5850 s
    FAIL  clocks       16 of 17 items passed, 5851 s
            fail pending/*: nothing fails under the pending row irc:clocks: remove the row
    PASS  constrained  19 of 19 items passed, 5851 s
    PASS  sdc          23 of 23 items passed, 5853 s
    PASS  routing      6 of 6 items passed, 6300 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF FAIL irc (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

Every item of every check passes; the clocks check fails only on its pending row, R22's, which the run's checkout
still held. The own checks beside it passed. Items from ``build/irc/signoff/report.json``:

- clocks: ``slew/func/TT`` and ``slew/shift/TT`` 46.59 ps (at most 60) at ``u_core.u_front.skid_data[156]_reg/CLK``,
  0 of 16,279 pins over (R22: 80.969 ps, 22 over); port skew at SS 38.2 ps (at most 50.85) at
  ``u_core.u_front.skid_data[131]_reg/CLK``, 0 of 1,242 port registers over;
- slack: setup +9.653 ps at SS in ``func`` (``g_lane[1].u_lane.shift_4[0]_reg`` to ``res_im[51]_reg``), hold
  +5.486 ps at FF in both modes (``smp_data[156]`` to ``u_core.u_front.skid_data[156]_reg/D``), output hold +31.4 ps;
- electrical: no slew pin over 320 ps at any corner, the worst 307.5 ps at SS;
- power 97 mW at TT over the workload; static IR drop 0.86% on VDD and 0.88% on VSS (at most 2%);
- routing: no open among 138,539 signal nets, no short, no rule violation; drc 3 of 3 and lvs 7 of 7;
- figures written to ``runs/signoff.csv``: setup slack 0.009653 ns, hold slack 0.005486 ns, cell area 18,606.5 um2,
  wire length 1,223,696 um, 118,894 synthesized cells.

ce8e091 empties ``signoff/pending``, and the sign-off command was run again on the same build folder, without the
own checks, which had passed: ``signoff run signoff/irc.toml -D build=build/irc --out build/irc/signoff -j 12
--record`` from 07:37 UTC.

The second sign-off ended at 09:30 UTC (6,775 s, 16.0 GB peak)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 69 s
    PASS  bench        16 of 16 items passed, 78 s
    PASS  structure    7 of 7 items passed, 92 s
    PASS  coverage     3 of 3 items passed, 127 s
    PASS  equiv        6 of 6 items passed, 294 s
    PASS  mutants      2 of 2 items passed, 358 s
    PASS  lvs          7 of 7 items passed, 794 s
    PASS  crossings    8 of 8 items passed, 924 s
    PASS  gatesim      24 of 24 items passed, 1071 s
    PASS  placement    4 of 4 items passed, 1270 s
    PASS  drc          3 of 3 items passed, 1555 s
    PASS  rtl          7 of 7 items passed, 2305 s
    PASS  grid         7 of 7 items passed, 2332 s
    PASS  electrical   13 of 13 items passed, 3097 s
    PASS  parasitics   3 of 3 items passed, 3101 s
    PASS  slack        36 of 36 items passed, 3105 s
    PASS  corners      11 of 11 items passed, 3105 s
    PASS  power        4 of 4 items passed, 3259 s
    PASS  macros       15 of 15 items passed, 4760 s
    PASS  exceptions   3 of 3 items passed, 5725 s
    PASS  clocks       16 of 16 items passed, 5726 s
    PASS  constrained  19 of 19 items passed, 5726 s
    PASS  sdc          23 of 23 items passed, 5727 s
    PASS  ir           2 of 2 items passed, 5897 s
    PASS  routing      6 of 6 items passed, 6743 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS irc: 29 passed; not applicable: frozen, antenna, levels, faults, record

The 16 figures that it wrote to ``runs/signoff.csv`` equal the first sign-off's. The own checks were not run again
beside it; they had passed beside the first, on the same build folder. R23 is made from R22's databases, so it is not
the clean ``make signoff`` that a release needs.
