R10: the synthesis of 9f51aa0, routed, with the timing ECO in the chain
=======================================================================

RTL 3562b96 (the freeze). The stages from synthesis to global routing ran in a work tree whose stage scripts were
the same in content as those of commit 575cd68 (synthesis of commit 9f51aa0, the detailed router's options of
6c71e52); detailed routing ran by ``make route`` from the main checkout, and the ECO, its routing, fill, the final
views, the own checks and the sign-off run by ``make eco`` and ``make signoff`` at commit 575cd68, all in one build
folder, whose content stamps matched at every step, so that no stage was rebuilt. The synthesis keeps register names
and unmerged flops (no FSM recoding, no read-port registers, don't-cares kept in the fine steps), and the tree stage's
branch-register lift covers the builder's repeaters.

From the stage logs::

    synth: 117,996 cells, 16,248 flops (15,190 um2)
    detail_place core_clk setup WNS 58.9 ps TNS 0.0 ps over 0 endpoints
    place: 117584 core cells, 0 SLVT (0.0%)
    cts: clock gate u_core.u_front.u_gate_bcast from +29.6 to -2.0 ps off the mean
    cts: clock gate u_core.u_front.u_gate_skid from +23.6 to -0.6 ps off the mean
    cts: clock gates climbed 10 buffer levels
    cts: 18 port registers moved to leaves nearer the mean arrival
    [INFO RSZ-0032] Inserted 11369 hold buffers.
    cts_repair core_clk setup WNS 15.1 ps TNS 0.0 ps over 0 endpoints
    global_route_before_repair core_clk setup WNS -196.8 ps TNS -25382.1 ps over 528 endpoints
    [INFO RSZ-0032] Inserted 69 hold buffers.
    global_route core_clk setup WNS -57.1 ps TNS -402.2 ps over 22 endpoints
    worst slack min -53.2

Global routing: no overflow on any layer (29.8% of the capacity used, 1,474,012 um). Detailed routing at 12 threads:
51,534 markers after the first pass, then 10,257, 8,247, 351, 45, 7, 3, 3 and none, in 87 minutes, with 1,264,722 um
of wire and 1,571,227 vias. Setup read -196.8 ps on the global routes before repair, against +15.1 ps after the tree on
estimated wires: the routed clock wires move the tree's arrivals, and the repair at global routing could not follow
them (hold repair stopped after 69 buffers with RSZ-0064).

The ECO (``flow/eco.tcl``) on the extracted routed design, first with margins of 0 and 5 ps::

    eco_before core_clk setup WNS -116.3 ps TNS -6834.3 ps over 248 endpoints
    worst slack min -41.2
    eco: 1377 registers on port paths
    eco: 41 port registers beyond 35.0 ps of the mean
    eco: port register u_passthru.in_stage\[13\]_reg at +69.6 ps from the mean moved to clknet_leaf_4_clk_regs (leaf at 9.8 ps)
    eco: port register u_core.u_front.in_tag\[0\]_reg at +56.5 ps from the mean moved to clknet_leaf_39_clk_regs (leaf at 6.8 ps)
    eco: 41 port registers moved to leaves nearer the mean arrival
    [INFO RSZ-0038] Inserted 67 buffers in 109 nets.
    [INFO RSZ-0051] Resized 193 instances: 55 up, 0 up match, 0 down, 138 VT
    [INFO RSZ-0032] Inserted 162 hold buffers.
    eco: 229 cells added, 562 nets touched, 333 wires taken off
    eco_after core_clk setup WNS 0.2 ps TNS 0.0 ps over 0 endpoints
    worst slack min 5.1

Its routing of the 562 changed nets beside the old wires went wrong: the router's first pass stood at no marker at 20%
of the die and at 2,195,464 at 30%, with 56 GB in use (8 GB of it swapped), and was stopped. The ECO's routing stage
now takes every wire off and routes all nets from the global routes, so the ECO was run again with margins of 10 ps::

    eco: 670 cells added, 1507 nets touched, 837 wires taken off
    [INFO RSZ-0051] Resized 297 instances: 80 up, 0 up match, 0 down, 217 VT
    [INFO RSZ-0032] Inserted 601 hold buffers.
    eco_after core_clk setup WNS 10.2 ps TNS 0.0 ps over 0 endpoints
    worst slack min 10.0

The slack after the ECO is timed with the extracted wires of the untouched nets and estimates for the rest.

The routing after the ECO, at 12 threads, took every signal and clock wire off (136,051 nets) and went from 52,525
markers after the first pass to 10,670, 8,575, 514, 59, 16, 7, 4, 4 and none, in 83 minutes with a peak of 47.7 GB:
1,264,989 um of wire and 1,577,036 vias.

Extracted with OpenRCX, at the flow's constraints (``make final``)::

    final_report: slow   setup      -91.7      -3633.8        113
    final_report: slow   hold        10.9          0.0          0
    final_report: fast   setup      200.6          0.0          0
    final_report: fast   hold        -3.9         -3.9          1

The routing after the ECO moved setup back near where it stood before the ECO. The worst path, from the solve engine's
``shared_addr_2[4]_reg`` to the solve register file's ``shared_read_data[15]_reg``, has a 42 fF net whose next stage
takes 214 ps, and launches at 420.1 ps against a capture at 363.7 ps (37.3 ps of it given back as common path). On
the first routing the ECO's worst paths launched at 513 ps and captured at 366 ps. The hold miss is one scan-in pin,
``g_lane[0].u_lane.acc0_im[10]_reg/SI``.

Sign-off (``make signoff``, both modes, SS, TT and FF), from its log::

    PASS  lock, design, bench, size, structure, coverage, equiv, grid, placement, gatesim, mutants, drc, lvs,
          macros, crossings, parasitics, corners, exceptions, constrained, sdc, ir, power, routing, goals
    FAIL  rtl          7 of 8 items passed
            fail pending/*: nothing fails under the pending row irc:rtl: remove the row
            note: not a full proof: 35 of 51400 compare points rest on 20000 random cycles
    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row irc:clocks: remove the row
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 173 pins over; worst _188384_/A 0.5522 ns (at most 0.32)
    OPEN  slack        33 of 36 items passed
            fail setup/func/SS: -0.091727 ns (at least 0); 113 of 33335 endpoints miss, by 3.634 ns in all
            fail hold/func/FF: -0.003907 ns (at least 0); 1 of 33327 endpoints miss
            fail hold/shift/FF: -0.003907 ns (at least 0); 1 of 33316 endpoints miss
    figures: power_mw=96.095 setup_slack_ns=-0.091727 hold_slack_ns=-0.003907 cell_area_um2=17988
    SIGNOFF FAIL irc (not signed off): 24 passed; failed: rtl, clocks; open: slack, electrical

The run's two failures are the pending rows of R9 for rtl and clocks, which nothing fails under any more; they were
removed, and ``signoff run --only design`` accepted the new list. IR drop 0.86% (6.02 mV) on VDD and 0.85% on VSS;
mutants 29 of 30 and 20 of 20; DRC on 116 of the die's 580 windows.

The own checks, beside the sign-off run: xcheck on the RTL and the synthesized netlist, pivot loop (13 to 16 cycles),
SLVT share (0.44%), slices (4,658 within 1 um), clock report, and scan shift through all 16 chains pass, each with its
failing case rejected; the gated shift timing fails on the same scan-in hold (-3.9 ps at FF).
