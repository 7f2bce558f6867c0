R12: the ECO routes every net globally again, least slack first
==================================================================

The build folder of R10 and R11 (RTL 3562b96, synthesis of 9f51aa0), whose stages up to the first detailed routing
were kept; ``make eco`` and ``make final`` at commit 3424655 reran the ECO, the routing after it, fill and the final
views. The ECO's repair is R11's (calibrated estimates on the changed nets, 10% slew margin, 10 ps setup and hold
margins) and gave the same netlist; what changed is its last step (see run R11 for the cause). In place of
``global_route -end_incremental`` for the changed nets, the ECO takes every signal and clock wire off (137,298 nets)
and routes all nets globally with ``-critical_nets_percentage 5`` and ``-resistance_aware``, with the core clock's
setup uncertainty raised by 100 ps for that step, since the router counts a net as missing only on negative slack.

From the ECO's log::

    eco_before core_clk setup WNS -116.3 ps TNS -6834.3 ps over 248 endpoints
    eco: 41 port registers moved to leaves nearer the mean arrival
    [INFO RSZ-0038] Inserted 194 buffers in 207 nets.
    [INFO RSZ-0051] Resized 150 instances: 27 up, 0 up match, 0 down, 123 VT
    eco: 720 cells added, 1563 nets touched
    eco_after core_clk setup WNS 10.2 ps TNS 0.0 ps over 0 endpoints
    worst slack min 10.0
    eco: wires of 137298 nets taken off
    [INFO GRT-0018] Total wirelength: 1494124 um
    [INFO GRT-0014] Routed nets: 138018
    [INFO GRT-0303] Global routing runtime = 00:11:21

Global routing: no overflow; use by layer M2 45.2%, M3 33.5%, M4 41.6%, M5 14.5%, M6 38.5%, M7 6.9% (R10's first
global routing: 46.1, 34.2, 42.7, 16.9, 34.0 and 4.0%). The routing after it, at 12 threads, beside the CI rehearsal
for its first 35 minutes: 49,200 markers after the first pass, then 10,591, 8,907, 542, 85, 47, 10, 10 and none, in 83
minutes with a peak of 47.8 GB; 1,250,971 um of wire and 1,585,289 vias.

Extracted with OpenRCX, at the flow's constraints (``make final``)::

    final_report: slow   setup      -13.2        -43.5          6
    final_report: slow   hold       -14.5        -20.9          4
    final_report: fast   setup      221.5          0.0          0
    final_report: fast   hold        -5.2         -9.1          5

against R10's -91.7 ps over 113 endpoints and R11's -250.1 ps over 229. The solve register file's read paths, the
worst of R10 and R11, no longer miss. The setup misses are all one path shape, from a lane's ``shift_4[1]_reg`` to
its accumulators' top bits (``acc1_im[49]``, ``acc1_im[50]``, ``acc0_im[50]`` of lanes 0 to 2), -13.2 to -2.2 ps. The
hold misses end on the pass-through's port registers (``u_passthru.out_stage[0]_reg`` -14.5 ps at SS and -5.2 ps at
FF, from the guard accumulator's ``count[7][7]_reg``; ``in_stage[0]_reg`` -5.8 ps), one lane accumulator and, at FF,
two write-address pins of a covariance store macro (-0.1 ps). The final report lists 98 slew misses over 320 ps,
worst 532.6 ps (R11: 290; R10: 173 at sign-off).

Layout picture: ``runs/r12_routed.png``.

Sign-off's slack, electrical, clocks and routing checks on R12 (``signoff run --only``, its own output folder); the
other checks last ran on R10 and were not run on R12:

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 98 pins over; worst _153123_/A 0.5326 ns (at most 0.32)
            fail slew/func/TT: 47 pins over; worst _180899_/A1 0.4461 ns (at most 0.32)
            fail slew/func/FF: 45 pins over; worst _180899_/A1 0.4599 ns (at most 0.32)
            (the same in shift)
    OPEN  slack        29 of 36 items passed
            fail setup/func/SS: -0.013208 ns (at least 0), g_lane[0].u_lane.shift_4[1]_reg/QN to acc1_im[49]_reg/D;
                 6 of 33335 endpoints miss, by 0.04354 ns in all
            fail hold/func/SS: -0.01451 ns, u_core.u_guard_acc.count[7][7]_reg/QN to u_passthru.out_stage[0]_reg/SI;
                 4 of 33327 endpoints miss
            fail hold/func/TT: -0.009574 ns; 2 endpoints      fail hold/func/FF: -0.005249 ns; 5 endpoints
            (hold the same in shift; setup in shift met)
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    figures: wire_length_um=1.251e+06 period_ns=1.017 setup_slack_ns=-0.013208 hold_slack_ns=-0.01451
    SIGNOFF PARTIAL irc (not signed off): 2 passed; open: slack, electrical; not run: (the other 28 checks)

The run took 56 minutes at 12 cores; it judged the misses against R10's pending rows, which were then rewritten
with R12's figures.
