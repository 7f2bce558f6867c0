R15: the tree study's clock tree and hold cells, the router on jemalloc, and where global routing loses hold
=============================================================================================================

RTL 3562b96 (the freeze), flow e5ccaf5. One call of ``make signoff SIGNOFF_ARGS=--record`` from a clean clone into an
empty build folder, started on 25 December 2026 at 18:52 UTC. The machine had 32 GB of swap files added by hand, as a
guard; the memory log (``free`` every 30 s) shows how much was used. It routed with no marker and was stopped in its
ECO stage, so it has no final database and no sign-off result.

What changed against R14
------------------------

- The clock tree of the tree study (``runs/cts_hold_study.rst``): macros clocked about 45 ps ahead of the registers
  that launch into them, the ungated register tree centred on the mean, leaf nets later than 25 ps climbed one level.
- The repair after the tree may use the kit's hold cells (HB1xp67 to HB4xp67).
- Detailed routing and the ECO's routing run on jemalloc (``LD_PRELOAD``), since the router's memory in R14 followed
  its progress.
- ``make signoff`` also builds the hand-off views and runs their checks.

Synthesis through detailed placement ran the same scripts as R14, and every figure that their logs print equals
R14's: 117,996 cells synthesized, 1,618 slew misses and 3,532 buffers in global placement, setup +53.3 ps after the
placement repair and +47.2 ps after detailed placement, 470 widened slice registers freed, no SLVT cell, and the
slice check passing with 4,658 registers within 1 um.

Clock tree and its repair
-------------------------

From the stage logs::

    cts: 25 port registers moved to leaves nearer the mean arrival
    cts: worst port register +42.7 ps from the mean
    cts: 45 leaf nets later than 25.0 ps
    cts_before_repair core_clk setup WNS -141.3 ps TNS -211.3 ps over 4 endpoints
    [INFO RSZ-0046] Found 4024 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2318 hold buffers.
    cts_repair core_clk setup WNS 11.7 ps TNS 0.0 ps over 0 endpoints
    worst slack min 4.9

The repair after the tree inserted 2,318 hold cells, against 9,158 in R14 and 11,369 in R13, which meets the aim of
a few thousand.

Global routing: the incremental routing re-routes clock nets around the others
---------------------------------------------------------------------------------

From the stage log::

    global_route_before_repair core_clk setup WNS -34.2 ps TNS -1060.2 ps over 113 endpoints
    [INFO RSZ-0038] Inserted 733 buffers in 711 nets.
    [INFO RSZ-0032] Inserted 553 hold buffers.
    global_route core_clk setup WNS 9.6 ps TNS 0.0 ps over 0 endpoints
    worst slack max 9.6
    worst slack min -60.7

No overflow, 28.86% of the capacity used. Setup no longer drifts at this stage (R14: +50.9 after repair, -61.7 after
the incremental routing); hold does.

``scripts/route_drift.tcl`` repeats the stage on a copy of its input, at 4 threads, and times the design after each
step. It gave the stage's own figures to the tenth of a picosecond:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - first global routing
     - -34.2
     - -40.6
   * - repair (setup margin 50, hold margin 10)
     - +6.7
     - +10.0
   * - legalization (moved 3,839 of 136,693 cells; 17 of the 17,932 cells on clock nets, by at most 1.62 um)
     - +6.7
     - +10.0
   * - incremental global routing of the nets that moved
     - +9.6
     - -60.7

The hold misses after it are scan-in hops inside the guard accumulator's ``g_rmw[1]`` (``old2[56]_reg`` to
``address1[6]_reg``, -60.7 ps at FF). Their capture clock runs through ``clknet_3_3_0_u_core.guard_clk``, a net of
the tree with eight loads over 201 um of half-perimeter. On the placement's estimate its leaf ``clkbuf_leaf_20``
switched 51.3 ps after its branch buffer; on the global routing, 144.8 ps, with about 250 ps of slew at its input.
The net's global route reaches its west loads by a detour: from the branch buffer at (111, 49) east to (119, 64),
north to y = 85, west along y = 85 to 95 to x = 71, and down again to the loads at y = 39 to 65, where the direct way
is about 50 um shorter. Its wire capacitance read 58.2 fF against 38.3 fF on the placement's estimate, while the
clock nets as a whole read within 1% of it (median ratio 0.998 over 1,331 nets, 10th to 90th percentile 0.91 to 1.14).

The net was routed again because one of its pins moved in the legalization, and an incremental routing routes such
nets after every other net has its capacity. R14's setup miss at this stage (launch clock 541.9 ps against a capture
at 372.4 ps, and 530.3 against 356.4 ps once extracted) fits the same mechanism on another branch, and shows that the
detailed router follows such a detour, so that the ECO repairs its hold or setup with buffers; R14's databases are
lost, so this was not traced there. In R15, 28 clock nets had a cell that the legalization moved: registers, tree
buffers and the tree's dummy loads (``clkload17``, on the net above, by 0.81 um).

Commit cbab492 holds every placed cell on a clock net (13,266 cells) for the stage's legalization, so that no clock
net is routed again. The same probe with that hold (``DRIFT_HOLD_CLOCK=1``) on the same input:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - legalization (moved 3,825 cells, none on a clock net)
     - +6.7
     - +10.0
   * - incremental global routing
     - +3.9
     - -0.1

The legalization placed every new cell with the clock cells held (the placement check passed). The worst hold
endpoint after it is another scan-in hop in the guard accumulator (``g_rmw[1].term2[6]_reg``, -0.1 ps), and the
worst setup path runs from the fold unit's ``read_part[4]_reg`` into a guard accumulator register file (+3.9 ps).
This was judged at global routing only; R15 itself ran without it.

Detailed routing
----------------

At 12 threads on jemalloc, from the stage log (markers after each pass, the pass's wall time, and the router's own
memory figures)::

    markers after each pass: 49,349, 9,200, 7,684, 497, 41, 15, 9, 9, 0
    [INFO DRT-0267] cpu time = 26:30:20, elapsed time = 02:25:52, memory = 6946.63 (MB), peak = 40747.24 (MB)
    Total wire length = 1224001 um.
    Total number of vias = 1522928.
    [INFO ANT-0002] Found 0 net violations.
    detail_route: 9244.07 s wall, 41725172 kB peak

The router's peak within a pass stays high, but between passes it fell back to under 4 GB, where R14's process kept
its memory: the first pass reported 13.8 GB at 10% of the die, 25.1 GB at 20%, 8.6 GB at 30%, 23.0 GB at 40% and
32.7 GB at 50%, so the peak comes from the batches of a few regions of the die, not from an accumulation. The
machine's memory log read at most 45,195 MiB in use, with the global routing probes and a CI rehearsal beside the
router, and no swap used. The passes took longer than R14's (37 and 50 minutes for the first two, against 68.6 minutes
for R14's whole routing); the probes and the CI rehearsal shared the 15 cores with the router's 12 threads, so these
times are not the router's alone.

Layout
------

``runs/r15_layout.png``: the detailed-routing database written to DEF by ``write_def`` and drawn by
``scripts/layout_map_png.py`` (19,674 of 129,643 cells named by unit, 107,020 attributed over up to 9 net hops, 2,949
left as clock tree, scan enable tree or unattributed).

The ECO
-------

The ECO stage timed the extracted first routing, moved 25 port registers, and was stopped in its repair. Its first
lines::

    eco_before core_clk setup WNS -18.9 ps TNS -30.1 ps over 2 endpoints
    worst slack min -47.6
    eco: 25 port registers beyond 35.0 ps of the mean

Against -142.4 ps over 200 endpoints on R13 and -106.1 ps over 59 on R14, setup on the extracted routing missed by
18.9 ps on 2 endpoints (the solve engine's ``shared_addr_2[3]_reg`` to ``u_rf.shared_read_data[38]_reg``). The worst
hold, -47.6 ps, is the guard accumulator's ``g_rmw[1].old2[56]_reg`` to ``address1[6]_reg`` scan-in hop behind the
detoured clock net above: the detailed router kept the detour, as expected.

Stage times and memory
----------------------

From ``scripts/stage_times.py`` on the run's ``.time`` files:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall (min)
     - Peak (GB)
   * - synth
     - 9.6
     - 0.8
   * - scan
     - 0.4
     - 0.7
   * - floorplan
     - 0.3
     - 0.5
   * - macros
     - 0.3
     - 0.5
   * - pdn
     - 0.3
     - 0.6
   * - pins
     - 0.4
     - 0.7
   * - slices
     - 0.3
     - 0.6
   * - global_place
     - 36.0
     - 1.1
   * - scan_chains
     - 1.4
     - 0.6
   * - repair
     - 38.8
     - 1.1
   * - detail_place
     - 1.1
     - 1.3
   * - cts
     - 12.3
     - 1.8
   * - cts_repair
     - 11.7
     - 2.5
   * - global_route
     - 50.7
     - 4.1
   * - detail_route
     - 154.1
     - 39.8
   * - eco (not ended)
     - 
     - 

Peak is GiB (kB / 1,048,576). Fifteen stages ended in 317.5 minutes, synthesis to detailed routing; the ECO (``eco``)
was stopped. Placement and its repair ran beside a CI rehearsal, and global routing and detailed routing beside the
probes of this record and a second CI rehearsal.

Open after R15
--------------

- A routed run with the clock cells held at global routing (cbab492), through the ECO and sign-off.
- The ECO's routing of the changed nets alone, on jemalloc: ``scripts/eco_route_incremental.tcl`` is written for that
  trial on an ECO database and has not run yet, since R15 stopped before its ECO.
- The skew and the hold cells of R15's tree on the routed design (the clock report runs on the final database).
- Run time: the chain to the end of detailed routing took over five hours here, with other jobs beside it.
