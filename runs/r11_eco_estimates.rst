R11: the ECO with estimated wires on the nets that it changes
==============================================================

The build folder of R10 (RTL 3562b96, synthesis of 9f51aa0), whose stages up to the first detailed routing were
kept; ``make eco`` and ``make final`` at commit ed053c0 reran the ECO, the routing after it, fill and the final
views. No sign-off run was made on R11; its figures come from the flow's own final report.

What changed against R10. R10's ECO timed every net that its repair made or changed with no wire at all: the resizer
warned ``EST-0027 no estimated parasitics. Using wire load models`` and no wire load is set, so R10's record, which
says the changed nets were timed with estimates, is wrong on that point. In R11 every net is first estimated from its
Steiner tree with a wire RC calibrated on R10's extracted nets, the extracted SPEF then replaces the estimates, and
only the nets that the repair changes are estimated again; ``repair_design`` runs with a 10% slew margin. The
calibration (``make wire-rc-calibration`` on R10's final database, the 400 signal nets of widest span)::

    400 nets
    capacitance extracted/estimate M2: median 1.20, 10% 0.85, 90% 1.55
    capacitance extracted/estimate M3: median 1.43, 10% 1.01, 90% 1.86
    capacitance extracted/estimate M4: median 1.17, 10% 0.82, 90% 1.51
    resistance extracted/estimate M3: median 0.68, 10% 0.42, 90% 1.04

so the changed nets take M3's RC scaled to 0.68 times the resistance and 1.43 times the capacitance (0.0247 kohm and
0.220 fF a micron). The estimates had to come after the port registers' moves: before them the resizer stopped with
``EST-0104 inconsistent parasitics state`` on the moved leaf nets.

The ECO, from its log::

    eco_before core_clk setup WNS -116.3 ps TNS -6834.3 ps over 248 endpoints
    eco: 41 port registers moved to leaves nearer the mean arrival
    eco_moved core_clk setup WNS -116.3 ps TNS -6834.3 ps over 248 endpoints
    [INFO RSZ-0034] Found 208 slew violations.
    [INFO RSZ-0038] Inserted 194 buffers in 207 nets.
    [INFO RSZ-0051] Resized 150 instances: 27 up, 0 up match, 0 down, 123 VT
    [INFO RSZ-0046] Found 504 endpoints with hold violations.
    eco: 720 cells added, 1563 nets touched, 843 wires taken off
    eco_after core_clk setup WNS 10.2 ps TNS 0.0 ps over 0 endpoints

``eco_moved`` equals ``eco_before``, which shows that the extracted wires did replace the estimates. The routing after
it, at 12 threads, ended with no marker in 82 minutes (peak 46.0 GB): 1,270,580 um of wire and 1,583,767 vias.
Extracted with OpenRCX (``make final``)::

    final_report: slow   setup     -250.1     -15746.4        229
    final_report: slow   hold        13.0          0.0          0
    final_report: fast   setup      122.3          0.0          0
    final_report: fast   hold        -1.9         -1.9          1

and 290 slew misses in the final report's list, worst 710.7 ps (R10: 173 at sign-off, worst 552 ps). R11 is worse
than R10 on setup and slew, and better by 2 ps on hold.

Why. The worst path is R10's: from the solve engine's ``shared_addr_2[4]_reg`` through a long-wire buffer that the
ECO's ``repair_design`` added (``wire27186``, BUFx16f) to ``place8357`` and the solve register file's read logic.
That buffer's net, ``net26896`` (7 pins, 114 um half-perimeter), was routed over 294 um with 226 vias, and its stage
takes 341 ps. The other nets of the three worst paths: ``net26758`` (2 pins, 73 um apart) over 166 um with 125 vias,
and ``net4699`` (2 pins, 78 um) over 126 um. Across the design (``final.def``, nets over 50 um of half-perimeter,
6,756 of them) the routed length is 1.02 times the half-perimeter at the median, 1.34 at the 90th percentile and 2.08
at the 99th; two-pin nets take 13.8 vias per 100 um at the median. The critical nets are among the worst 1% of
detours. The ECO's new nets are routed globally last, by ``global_route -end_incremental``, into the congestion of
every old route, and take the capacity that is left; the ECO's estimate, which assumes a Steiner route, cannot see
that. R10's global routing left M7 4% used and M5 17% (M2 46%).

What follows (run R12): the ECO routes every net globally again, with the nets of least slack first through the
congestion iterations and resistance-aware layer assignment for those within a margin of missing.
