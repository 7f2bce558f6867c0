R13: the whole chain from a clean checkout into an empty build folder, and every sign-off check
==================================================================================================

RTL 3562b96 (the freeze). A clean clone of the repository built every stage into an empty build folder through the
Makefile, in three calls of ``make`` whose stage scripts were the same in content up to global routing:

- at commit 621bbeb, ``make route``: synthesis through global routing in two hours (detailed routing was stopped to
  leave the machine's memory to run R12);
- at commit d607749 (the clone fast-forwarded, with no local change), ``make route`` again: the content stamps of
  every earlier stage matched, so only detailed routing ran; then ``make signoff``, which stopped in the ECO (below);
- at commit 21687ac, ``make signoff SIGNOFF_ARGS=--record``: the ECO, its routing, fill, the final views, the GDS,
  the project's own checks and every check of the sign-off command, in ``func`` and ``shift``, at SS, TT and FF.

The chain has therefore not yet run as one call of ``make signoff``; each stage ran once, from the checkout's own files,
into the one build folder. The synthesized netlist and the checkpoints through the tree (``5_1_cts.odb``) equal R10's
byte for byte. From the tree's repair on they differ: its detailed placer mirrored 52,323 cells against R10's 52,320
on the same input, so the runs part there (OpenROAD's history has a change titled "dpl: make optimize_mirroring
deterministic"; whether the installed build holds it was not checked).

From the stage logs::

    cts_repair: Inserted 11369 hold buffers, worst hold slack +6.4 ps
    global_route_before_repair core_clk setup WNS -249.1 ps TNS -19769.1 ps over 467 endpoints
    [INFO RSZ-0032] Inserted 35 hold buffers.
    global_route core_clk setup WNS -48.4 ps TNS -208.5 ps over 18 endpoints
    worst slack min -27.8

Global routing: no overflow, 29.7% of the capacity used. Detailed routing at 12 threads: 51,569 markers after the first
pass, then 10,415, 8,580, 427, 45, 25, 19, 10, 10 and none, in 74 minutes with a peak of 47.7 GB: 1,262,885 um of wire
and 1,569,644 vias.

The ECO stopped at its first call on the placement check after its legalization (DPL-0033): the repair had widened a
slice-placed scan flop (``g_lane[1].u_lane.u_cmul.prod_pre_k1[7]_reg``, SDFHx1 to SDFHx2), which is FIRM, so the
detailed placer moved neither it nor its held neighbour, and the two overlapped. R12's repair on R10's routing had
widened no such flop. Commit 21687ac frees the slice-placed registers that the repair changed for the legalization and
makes them FIRM again after it; two were freed, and the slice check on the routed design measures where they went.

The ECO (R12's settings) on the extracted first routing::

    eco_before core_clk setup WNS -142.4 ps TNS -5835.6 ps over 200 endpoints
    worst slack min -28.3
    eco: 41 port registers moved to leaves nearer the mean arrival
    [INFO RSZ-0038] Inserted 197 buffers in 204 nets.
    [INFO RSZ-0051] Resized 165 instances: 30 up, 0 up match, 0 down, 135 VT
    [INFO RSZ-0032] Inserted 82 hold buffers.
    eco: 2 resized slice-placed registers free to move
    eco: 868 cells added, 1858 nets touched
    eco_after core_clk setup WNS 7.9 ps TNS 0.0 ps over 0 endpoints
    worst slack min 10.0
    eco: wires of 136739 nets taken off

Its global routing of every net: no overflow, 30.1% of the capacity used (M7 6.0%), 1,498,499 um, 13 minutes. The
routing after it, at 12 threads: 48,853 markers after the first pass, then 10,597, 8,602, 508, 83, 28, 24, 24 and
none, in 92 minutes with a peak of 47.6 GB: 1,253,776 um of wire and 1,585,988 vias.

Extracted with OpenRCX, at the flow's constraints (the flow's final report)::

    final_report: slow   setup      -15.4        -24.5          4
    final_report: slow   hold        -8.2         -8.2          1
    final_report: fast   setup      224.2          0.0          0
    final_report: fast   hold        -1.6         -3.1          3

and 148 pins over the 320 ps slew limit at SS (worst 459.6 ps). R12, the same ECO on R10's first routing, read
-13.2 ps over 6 endpoints, hold -14.5 ps at SS and -5.2 ps at FF, and 98 slew misses: the two routings differ, and
each whole re-route after the ECO moves slack by some 20 ps either way.

Layout picture: ``runs/r13_routed.png``.

Sign-off (``make signoff SIGNOFF_ARGS=--record``, both modes, SS, TT and FF; 79 minutes at 8 cores), from its log::

    PASS  lock, design, size, bench, structure, coverage, equiv, placement, grid, mutants, gatesim, rtl, crossings,
          power, drc, macros, lvs, parasitics, corners, ir, exceptions, constrained, clocks, sdc, routing, goals
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 148 pins over; worst _184991_/C 0.4596 ns (at most 0.32)
            fail slew/func/TT: 70 pins over; worst _184991_/C 0.4467 ns
            fail slew/func/FF: 57 pins over; worst _184991_/C 0.4462 ns
            (the same in shift)
    OPEN  slack        29 of 36 items passed
            fail setup/func/SS: -0.015429 ns, g_lane[1].u_lane.shift_4[1]_reg/QN to acc0_im[50]_reg/D;
                 4 of 33335 endpoints miss, by 0.02452 ns in all
            fail hold/func/SS: -0.00824 ns, u_core.u_guard_acc.count[7][7]_reg/QN to u_passthru.out_stage[0]_reg/SI;
                 1 of 33327 endpoints miss
            fail hold/func/TT: -0.005148 ns; 1 endpoint   fail hold/func/FF: -0.001616 ns; 3 endpoints, 0.00314 ns in all
            (hold the same in shift; setup in shift, and at TT and FF, met)
    N/A   frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN irc (not signed off): 26 passed; open: slack, electrical

Setup by corner and mode from sign-off's timing reports (core clock, worst path; ns): ``func`` SS -0.0154, TT
+0.1486, FF +0.2244; ``shift`` SS +5.5878, TT +5.6797, FF +5.7336. The AHB clock: +0.7318 at SS in ``func``. Other
figures of the run: IR drop 0.86% on VDD and 0.85% on VSS; power 96.09 mW at TT over the workload; DRC clean on the
116 of 580 windows that the deck ran on; LVS traced clean (0 opens of 137,628 nets, 0 shorts); cell area 17,990 um2,
136,010 placed cells; coverage 99.55% of lines and 98.83% of branches; mutants 29 of 30 (20 of 20 in control, the
survivor as on R10); the rtl check rests 34 of 51,400 compare points on random cycles.

The own checks, beside it: the four-state reset simulation of the RTL and of the netlist, the pivot loop (1,096 loops,
13 to 16 cycles), the SLVT share (0.34%, 467 of 136,010), the slice check (all 4,658 registers within 1 um), the clock
report and the scan shift through all 16 chains (16,248 flops) passed, and each failed on its bad case. The gated
shift timing failed: one scan-in endpoint misses hold by 8.2 ps at SS and two by up to 1.6 ps at FF, the endpoint of
sign-off's hold miss (``u_passthru.out_stage[0]_reg/SI``). ``make signoff`` therefore ended with an error after the
sign-off run.

The clock report (``make clock-report``, ``func``; ps):

    ======  ========  =========  =====  =====  =====  =====  =============  ===============
    Corner  Clock     Registers  Min    Max    Mean   Skew   Port register  Clock-pin slew
    ======  ========  =========  =====  =====  =====  =====  =============  ===============
    TT      core_clk  16,082     239.0  338.4  285.9  99.4   32.2           41.4
    SS      core_clk  16,082     318.4  447.9  380.8  129.5  39.3           51.5
    FF      core_clk  16,082     195.4  277.2  233.3  81.9   27.7           37.5
    TT      ahb_clk   166        69.2   72.9   71.7   3.7    2.4            13.6
    SS      ahb_clk   166        98.4   101.9  100.7  3.5    2.3            18.4
    FF      ahb_clk   166        53.1   57.0   55.7   3.9    2.6            11.5
    ======  ========  =========  =====  =====  =====  =====  =============  ===============

Slew misses at SS, read from the routed database and sign-off's SS parasitics with a short OpenROAD script that was
not committed: the 148 pins lie on 54 nets, 32 of them driven by buffers that the placement's repair inserted
(``place*``); their spans run from 51 to 133 um (median 111 um), and their extracted wire capacitance is a median
0.34 fF per um of span, where the placement's repair used M3's 0.154 fF/um. R12's 98 misses had the same shape.

What it decided: the whole chain builds from the repository's own files into an empty folder, every check of the
sign-off command runs on the result in both modes, and the misses are the same three as on R12 (setup on the lane
accumulators' top bits by some 15 ps, hold on one scan-in pin, slew on nets that the placement's repair sized on
estimated wires). Closing them needs the repair before routing to see wire capacitance near the extracted one, or an
ECO whose routing keeps the other nets' wires; neither has been run.
