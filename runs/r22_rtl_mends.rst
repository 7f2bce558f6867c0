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
